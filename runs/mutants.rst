=======
Mutants
=======

The sign-off mutant check draws 30 mutants over all modules (26 must be
caught) and 20 in control logic (14 must be caught). Each mutant is simulated
in a flat netlist that the check makes from the RTL, with the RTL's assertions
removed, so a mutant is caught only when a testbench run fails at the ports of
``mce_top``.

=========================================  =======  ===========  =============
Run                                        Commit   All modules  Control logic
=========================================  =======  ===========  =============
CI, ``--only lock,design,bench,mutants``   e2eef1a  23 of 30     20 of 20
The same checks with four jobs             ad87fa3  23 of 30     20 of 20
Bar                                                 26           14
=========================================  =======  ===========  =============

The second run has the RTL frozen at ``9ab6550`` and the testbench of
``e2eef1a``. It drew the same seven survivors, and the two control draws that
a proof set aside (95 and 100) are again equivalent. A run with coverage on
the tree of the blend retiming (commit ``dd4590a`` with its later edits) drew
the same mutants with the same verdicts, and measured 98.98% of lines and
97.94% of branches.

The first run with a passing testbench caught 22 and 18. Three survivors
then got tests: two packets with a size error now open the forwarding run,
so the next frame on the same set starts two clocks before its packet loads
(draw 5), and in the sizes run a whole frame follows a size error while the
source waits for the status packet two frames back (control draws 92 and
98). Each of these mutants then reports wrong frame cycles.

Survivors
=========

The seven survivors below change no output under the stream rules of the
specification. They stay open, because the check's own proof did not
decide them within its time, and neither the design nor the draw is
changed to remove them. Draw 18 is equivalent outright and no test can
catch it. Of the other six, draws 6, 7, 19 and 23 were applied by hand to
copies of the RTL outside the repository and run through the eight runs of
the testbench (section Measurements).

====  ==========================================  ==========================================
Draw  Mutant                                      Why no legal input reaches an output
====  ==========================================  ==========================================
6     ``~pass1`` stuck at 1 in ``cnt_push``       The level-1 count queue takes W*H/4 extra
      (``mce_pyramid``)                           entries in pass two, a multiple of 4, while
                                                  the level holds ``cnt_ready`` low, so its
                                                  2-bit count wraps back to empty before the
                                                  level returns to idle. The queue is empty
                                                  at least 1,587 clocks before the first
                                                  pass-two entry of every frame
7     ``u_recon.u_m1`` entry bit 46 stuck at 1    Slot 2 never holds a waiting M1 value over
      on clocks without a push                    a clock without a push. Values wait only
                                                  at the end of a row, which always falls on
                                                  slot 7 since ``W/2`` is a multiple of 16,
                                                  and then only in slots 5 to 7
11    bit 1 of ``row_step``'s start value         The divider shifts ``row_step`` 24 times
      (``mce_hist_geometry``, level 2)            before it finishes, so the bit leaves the
                                                  23-bit register before any use
15    ``read_q`` stuck at 1 in the level-0 odd    Every consumer samples ``read_data`` two
      bank wrapper                                clocks after a read, when the register
                                                  holds the read word either way
18    ``shifted[0]`` stuck at 1 in                ``(x | 1) > 63`` equals ``x > 63`` for
      ``shifted > 63`` (``mce_hist_bin``)          every x
19    reset term of the level-2 gate enable       Outside reset the gate only clocks
      inverted (``mce_banks``)                    registers that stay zero while the level
                                                  is idle, and in reset every state with a
                                                  nonzero gated register also enables it.
                                                  This holds from a start of zeros and from
                                                  all ones, where the level state reads
                                                  ``RELEASE``. Only a random power-up state
                                                  reaches it
23    ``~coarse_pop0`` stuck at 1 in ``go0``      ``ready_expand`` is never low in a clock
      (``mce_pyramid``)                           where level 0 pops a coarse pixel, because
                                                  the expand window holds two words and is
                                                  popped at most every second clock
====  ==========================================  ==========================================

With at most 23 draws reachable at the ports, the bar of 26 cannot be met by
tests, and the check stays on the list of open items with this figure.

Checks inside the design
========================

Assertions on internal signals were considered for draws 6, 15, 19 and 23
(the count queue pushed only in pass one, the wrapper's read data loaded only
after a read, every gate enabled in reset, no pop of an empty expand window).
None was added, because none could catch a mutant. The check's netlist is one
module that keeps the RTL's memory and clock gate instances but none of its
signal names, so a testbench check that names an internal signal does not
compile on it, and a check bound to an RTL module binds to nothing there. The function checks also require a testbench that does not
reach inside ``dut``, and the gate-level runs use the same testbench on
netlists without the RTL hierarchy.

Measurements
============

Each mutant was applied in a copy of the RTL and the testbench was built with
the options of the sign-off build. The copies of draws 7, 19 and 23 passed all
eight runs. The copy of draw 6 failed every run on the count queue's own
overflow assertion in the RTL, and passed all eight with the assertions held
off, as the check runs it. The counters below were in a further copy without a
mutant.

====  ==============================================  ======================================
Draw  Measured                                        Result
====  ==============================================  ======================================
6     clocks from the level-1 count queue's last      at least 1,587 in every frame of every
      pass-one pop to level 1's first pass-two band   run, and the queue was empty each time
      value
7     clocks without an M1 push while a value         slots 5, 6 and 7 only (workload: 112,
      waits, by slot                                  224 and 336 clocks), in every run and
                                                      in the full-frame run
23    clocks where level 0 pops a coarse pixel        none in any run, the full-frame run
      while ``ready_expand`` is low                   included
19    reset run from a random power-up state, with    the unmutated RTL passed from 14 random
      assertions held off until the reset ends        starts, and the mutant failed from 2 of
                                                      them
====  ==============================================  ======================================

A first copy of draw 7 that set the bit on every clock without a write of
slot 2 failed every run, so the survivor depends on clocks with no push at
all, as the check's wording says.

From all ones or a random state the RTL's own assertions fire before the
first reset, so the random starts for draw 19 held them off until the reset
ended. The check simulates mutants from all ones. A random start would have to
be set by a simulator option in the run's arguments, and it caught the mutant
from one start in seven, so it was not added to the testbench.

Draws 11, 15 and 18 were not simulated again.
