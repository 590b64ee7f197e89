=======
Mutants
=======

The sign-off mutant check draws 30 mutants over all modules (26 must be
caught) and 20 in control logic (14 must be caught). CI's run of
``signoff run signoff/mce.toml --only lock,design,bench,mutants`` on commit
``e2eef1a`` gave:

=================  ===============  =====
Draw               Caught           Bar
=================  ===============  =====
All modules        23 of 30         26
Control logic      20 of 20         14
=================  ===============  =====

A run with coverage on the tree of the blend retiming (commit ``dd4590a``
with its later edits) drew the same mutants with the same verdicts, and
measured 98.98% of lines and 97.94% of branches.

The first run with a passing testbench caught 22 and 18. Three survivors
then got tests: two packets with a size error now open the forwarding run,
so the next frame on the same set starts two clocks before its packet loads
(draw 5), and in the sizes run a whole frame follows a size error while the
source waits for the status packet two frames back (control draws 92 and
98). Each of these mutants then reports wrong frame cycles.

The seven survivors below change no output under the stream rules of the
specification. They stay open, because the check's own proof did not
decide them within its time, and neither the design nor the draw is
changed to remove them.

====  ==========================================  ==========================================
Draw  Mutant                                      Why no legal input reaches an output
====  ==========================================  ==========================================
6     ``~pass1`` stuck at 1 in ``cnt_push``       The level-1 count queue takes W*H/4 extra
      (``mce_pyramid``)                           entries in pass two, a multiple of 4, while
                                                  the level holds ``cnt_ready`` low, so its
                                                  2-bit count wraps back to empty before the
                                                  level returns to idle
7     ``u_recon.u_m1`` entry bit 46 stuck at 1    Slot 2 never holds a waiting M1 value over
      on clocks without a push                    a clock without a push: values wait only in
                                                  the last two coarse columns of a row (slots
                                                  4 to 7). Measured over 23 frame sizes and
                                                  all eight runs, not proved
11    bit 1 of ``row_step``'s start value         The divider shifts ``row_step`` 24 times
      (``mce_hist_geometry``, level 2)            before it finishes, so the bit leaves the
                                                  23-bit register before any use
15    ``read_q`` stuck at 1 in the level-0 odd    Every consumer samples ``read_data`` two
      bank wrapper                                clocks after a read, when the register
                                                  holds the read word either way
18    ``shifted[0]`` stuck at 1 in               ``(x | 1) > 63`` equals ``x > 63`` for
      ``shifted > 63`` (``mce_hist_bin``)         every x
19    reset term of the level-2 gate enable      Outside reset the gate only clocks
      inverted (``mce_banks``)                    registers that stay zero while the level
                                                  is idle, and in reset every state with a
                                                  nonzero gated register also enables it
23    ``~coarse_pop0`` stuck at 1 in ``go0``      The expand window holds two words and is
      (``mce_pyramid``)                           popped at most every second clock; its
                                                  longest wait on the L3 arbiter was four
                                                  clocks in every run. Measured, not proved
====  ==========================================  ==========================================

The check stays in ``signoff/pending`` with this figure.
