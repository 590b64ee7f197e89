===============
Design review
===============

The plan of this block was reviewed before any design work by working
concrete cases through it: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every fault below was shown with a failing case, and the
plan was fixed before the RTL was written. R1 to R8 come from that review, and
S1 to S4 from a second reading of the plan. A1 to A3 come from the same kind
of review of the architecture as built (per-bin valid bits, tile rows swept
as soon as counting leaves them, four sweep lanes, the line-memory layout,
the zero fill and the registered input ready), which worked frame pairs,
output stalls and errors through the RTL in simulation. C1 is the fault that
the first routing showed, and C2 to C5 come from a review of the changed
floorplan, made the same way from the requirements and the specification
alone. C6 to C8 come from the same review of the floorplan as changed
again: the L0/L3 channel widened to 53.8 um with the window words and the
``R1`` head words, the sweep lanes in bit slices and the clock tree in
SLVT. The specification and the
interface document carry each fix, and the reference model follows them.
C9 and C10 come from the same review of the sides plan, which stands the
line macros in two stacks on the west and east edges, slices every line word
beside its macro and centres the bank row. C11 and C12 come from its runs on
global routes. The sides plan missed there and was not adopted, so its fixes
are in the flow's settings for that plan and in its run record, not in the
floorplan of the specification. C13 to C15 come from the same review of the
spare pool that release 1.1 adds to the layout of release 1.0, worked from
the requirements and the specification before the pool was built, and from
the first placement with the pool. C16 to C18 come from the paper check of
release 1.2's clamp flag, worked from the specification, the RTL and layout
S7's netlist and placement before the change was wired on the spares. G1
to G4 come from the same kind of review of the plan for speed grade 2
(specification, section Speed grades), worked from the requirements and the
records of the released block. Their fixes are in the plan and the
specification; the covers of G1 to G3 were run on layout S9, and G4's is
the README and the release record. P1 to P4 come from the review of release
1.4's power recovery and stand in their own section at the end.

Runs named ``+test=...`` are runs of the top-level testbench. Every run
compares the output bit for bit with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At W = 1024 an ``M0`` row waits exactly 8 lines, but the planned
       band-delay ring held 7.5 lines (480 words). Row 108 overwrote words 32
       to 63 of row 100 before they were read, so the right half of every
       output line took ``M0`` from 8 lines below. A held output made it
       worse.
     - high
     - The ring is all 512 words of L1 and L2. The skew is held in line-word
       registers with the reader two words ahead of the writer, L0 works the
       same way, and the pass-two front end stalls with the reconstruct.
     - ``+test=backpressure`` on 1024-wide frames, with an assertion that no
       ring or window word is written before its last read, and
       ``make test-fullframe``
   * - R2
     - The clock gates open by phase and the sequencer is idle in reset, so
       the gated units saw no clock edge while the synchronous reset was
       asserted. Stale pyramid pixels were then counted and stale beats
       reached the egress.
     - high
     - Every clock gate is enabled while the synchronized reset is asserted.
     - The four-state reset simulation (no control output unknown after
       reset) and ``+test=reset``
   * - R3
     - The next frame took the pyramid and L3 once the old frame's last band-0
       lines were mapped, while ``R1`` rows ``H/2-3`` to ``H/2-1`` still
       needed the old G1, G2 and level-1 and level-2 mappings. A 128-wide
       next frame starts level-2 counting about 1,300 cycles later, and the
       old tail lasts 8,192.
     - high
     - The drain makes every remaining ``R1`` row before the level-1 stage
       and banks are released, and hand-over is level by level. As built,
       the old frame's ``R1`` lines sit at the top of L3, clear of the next
       frame's windows, and its last three ``R1`` rows move to the top of L0
       when the next frame fits below them (specification, section
       Memories).
     - ``+test=workload`` (1024 x 64 then 128 x 64 with other settings) and
       ``+test=mixed``, with an L3 occupancy assertion
   * - R4
     - The next packet arrives between lines H and H+4, but the old frame
       needs its level-0 settings to H+3, its level-1 and level-2 settings to
       H+8, W and H to H+11, and its tag for the status packet. With one set
       the last lines were wrong when sensors differ, and every status packet
       carried the next frame's tag.
     - medium
     - Two configuration sets, each carried with its frame and released after
       its status packet. A packet is judged inside a frame by the input
       passes alone.
     - ``+test=workload`` (four configurations and tags back to back) and
       ``+test=mixed``
   * - R5
     - The macros take 233.3 um, and five 14 um channels took the row to
       303.3 um of a 320 um core. The L0/L3 channel needs about 1,130 um2 of
       rows for 2,600 flops against 840 um2, and a lane channel about 30 um.
     - high
     - The sweep lanes go south of the level-1 pair. The L0/L3 channel is
       28 um and the other four 14 um, so the row is 317.3 um with halos.
     - The floorplan check script (row width, channel widths, macro
       orientation) and the density map of the first placement
   * - R6
     - Each of the 1,892 macro inputs needs 63 ps of hold at FF (50 ps, 10%
       derate for the typical-only view, 8 ps uncertainty) against 35 to
       48 ps of scan-flop clock to output. About five buffers an input is
       9,500 cells, and the block would end near 60,000 cells.
     - medium
     - The macros' clock pins are on the register tree, 30 to 40 ps ahead
       of their slice registers, and up to 5,000 hold buffers are budgeted
       in the channels.
     - FF hold after the clock tree, with the hold-buffer count and the
       macro clock arrivals in the clock-tree run record
   * - R7
     - ``ceil(8/SWEEP_LANES)`` is 2 for 4 to 7 lanes, so 7 lanes sweep at the
       speed of 4. At 128 x 64 the sweeps are not hidden, and 7 lanes give
       about 7,670 cycles of overhead against 48,000/7 = 6,857. A 1024-wide
       workload cannot show it.
     - medium
     - ``SWEEP_LANES`` is 4 or 8, and the workload includes 128 x 64 frames
       and reports the worst frame.
     - ``+test=workload``, ``FIGURE frame_overhead_cycles`` times
       ``SWEEP_LANES`` against 48,000
   * - R8
     - A level-1 tile of 3,072 pixels in bin 0 with clip factor 3.0 has an
       excess of 2,928. A rounded share of 46 spreads 2,944, leaves -16 and
       gives a top mapping near 4,118, past 12 bits. A magnitude of 16,383
       at bin shift 8 rounds to 64 and wrapped to bin 0.
     - medium
     - The excess is split by a floor division by 64 with the remainder to
       the lowest bins, and the bin index saturates at 63.
     - ``+test=bins`` (one-bin tile, full-scale magnitudes at every bin
       shift)
   * - S1
     - The sink stalls for 20,000 clocks while the next frame streams in.
       The next frame's pass-one band FIFO wrote into L1 and L2 over the
       previous frame's unread output rows.
     - high
     - Every write to L1 and L2 waits until the previous frame has read that
       word. As built, the next frame's band FIFO writes wait until the
       reconstruct has made the old frame's last output pixel, and the next
       frame's pass one stalls with them.
     - ``+test=backpressure`` (20,000-clock stall while the next frame
       streams in)
   * - S2
     - An abandoned frame left bank words valid, and the next frame added
       its counts to them.
     - high
     - The zero fill completes both passes of an abandoned frame, so its
       levels are mapped, released and cleared as for any frame.
     - ``+test=errors``, each malformed input followed by a clean frame
   * - S3
     - The plan did not say whether a configuration packet that interrupts a
       frame is used or discarded, so the model and the RTL could differ.
     - medium
     - The packet abandons the frame and is then taken as the next frame's
       configuration.
     - ``+test=errors``
   * - S4
     - The plan did not say where the output stream ends when a frame is
       abandoned in pass two, so a sink framing by ``tlast`` could lose step.
     - medium
     - The output frame keeps its full size, so framing by ``tlast`` holds.
     - ``+test=errors``
   * - A1
     - A 1024-wide frame followed by a frame wider than 640 pixels (1024 x 64
       after 1024 x 64, 672 x 64 after 1024 x 768). The last three ``R1``
       rows of the old frame (96 words) fit at the top of L0 only when the
       next G0 window is at most 160 words, so they stay in L3 and the next
       frame's level 1 waits for the old output. The overhead over
       ``3*W*H`` was 8,394 and 8,746 cycles, within 12,000 at four sweep
       lanes but over 6,000 at eight, since this wait does not depend on the
       lanes.
     - medium
     - ``SWEEP_LANES`` is 4, and the specification gives the measured worst
       case and its cause.
     - ``+test=workload`` (now with 1024 x 64 after 1024 x 64 and 672 x 64
       after it), ``FIGURE frame_overhead_cycles`` 8,746
   * - A2
     - The workload run reported 5,873 cycles of overhead, against a worst
       case of 8,746 that it did not contain, so the throughput goal was
       judged on an understated figure.
     - medium
     - The workload includes the worst frame pairs of A1.
     - ``+test=workload``
   * - A3
     - The documents still described the plan where the RTL had changed it:
       one valid bit per bank word, the old sweep schedule, the L3 layout,
       and ``s_axis_tready`` falling on the beat that needs it. A testbench
       written from them would expect behaviour the RTL does not have.
     - medium
     - The specification, the interface document and the unit document
       were rewritten from the RTL, with an ordering row for a count update
       that meets the sweep of its macro's row and the four beats that the
       input buffer takes after ``s_axis_tready`` falls.
     - No run; the documents were compared with the RTL
   * - C1
     - Layout S3 sliced every register up to four cells from a macro pin,
       9,514 in all and 5,546 in the L0/L3 channel. Every output of the
       readers and window words left by the channel's 28 um mouth, and
       detailed routing ended with 5,528 violations and 433 shorts there.
     - high
     - Only the word registers on the macro ports are sliced (3,584), and
       the level-1 pair channel is 24 um for the sweep's buses.
     - Runs P11 to P16, layout S5 (no router violation)
   * - C2
     - The requirement places the bank-word and line-word registers by
       script, and the plan's cell budget counts 8,368 line-word bits, of
       which the slices held 2,304.
     - high
     - In part. The window words and the ``R1`` head words (2,746) now
       stand beside their read-data registers in the widened L0/L3
       channel, so the slices hold 5,050 line-word bits. The other 3,318
       stay with their logic. Aprons under the channel mouths left 11 to
       12% of the die over capacity and missed setup by 633 to 792 ps on
       global routes, and every ``R1`` reader word beside its read-data
       register missed by 357 ps. Line macros in stacks on the west and
       east edges, with every line word sliced, left 8.6% and 12.4% over
       and missed by 223 and 696 ps (rows C11 and C12).
     - Runs P17 to P23, and the pending row on line-word slices
   * - C3
     - The L0/L3 mouth carries 1,556 nets against 1,797 vertical tracks on M3,
       M5 and M7 before straps, and the L1/L2 mouth 788 against 897.
     - high
     - None. Global routing of S5 finds 0.6% of the die over what detailed
       routing can fill, and detailed routing ends with no violation.
     - Layout S5, sign-off checks routing, drc and lvs
   * - C4
     - The floorplan table still gave the pre-scan areas of commit 52a6bfd,
       by which the 354.24 x 177.12 um core is 48.4% full, and claimed that
       the row fits a 320 um outline.
     - medium
     - The table gives the areas of the netlist that sized the core, the
       halos are stated, and the outline is derived from the row.
     - Floorplan check (utilization, row width)
   * - C5
     - The sweep's buses were said to come down the level-1 pair channel on
       M6, which runs east to west, and bit ``i`` was said to lie at one
       height in every macro, which holds only within a macro type.
     - low
     - Corrected in the specification. The slot map reads every pin's
       height from the macro's LEF.
     - No run; the specification was corrected
   * - C6
     - The core of 354.24 x 177.12 um is 62,743 um2, 7 um2 under the
       die-area goal of 62,750 um2, and the specification gave no spacing
       between core and die. A spacing of one row (0.27 um) on each side
       makes a die of 63,030 um2, and the next height step one of
       64,283 um2.
     - medium
     - The specification states that the die is the core, with the pins on
       its edge, and that the outline cannot grow.
     - Sign-off goal on the die area, floorplan check
   * - C7
     - The row of 353.12 um fits the 354.24 um core with 0.5 um of halo at
       each end only if back-to-back macros touch. With 0.5 um of halo at
       each of the four back-to-back joints, as the specification read, the
       row would be 356.12 um.
     - low
     - The specification states that back-to-back edges touch and each
       halo lies over the neighbour.
     - Floorplan check (macros inside the core, no overlap)
   * - C8
     - Row C2 still gave 2,304 of the 8,368 line-word bits in the slices.
       The L1 and L2 ring and band readers (2,048 bits) would need ten
       registers a bit, about 26 um of a 14 um channel, and the row has
       0.12 um left.
     - low
     - Row C2 is updated with the new figures. The layout does not change.
     - Pending row on line-word slices
   * - C9
     - The sides plan puts the 18 west pins at 0.384 um pitch centred on
       y = 4.02 um, so they lie at 0.756 + 0.384k um. The macro pins stay
       on M4 tracks (``rd_out[0]`` at 9.18 um on L0 and 93.18 um on L3),
       so the tracks lie at 0.012 + 0.048k um, and every west pin falls
       0.024 um, half a track, between two of them.
     - low
     - The first pin is put on the nearest M4 track, so the pins run from
       0.780 to 7.308 um on every eighth track.
     - Run P23
   * - C10
     - The sides plan puts a word fed from both macros of a stack at the
       macro that holds fewer, yet splits the ``R1`` reader words (seven
       words, 1,792 bits) evenly between L0 and L3. Before them L0 holds 768
       registers at its read pins and L3 1,728, so the rule puts five words
       at L0 and two at L3 (2,048 and 2,240), not the 1,664 and 2,624 from
       which the depth of the west slices was worked.
     - low
     - Registers fed from one macro are counted before those fed from
       both, so the rule evens out the faces. Run P23 put 2,144 registers
       at the read pins of both L0 and L3.
     - Run P23
   * - C11
     - The readers load every word from both macros of a pair. With both
       macros of a stack in one orientation, bit ``i`` of the pair lies
       84 um apart, so each of the 3,328 reader bits pulls a wire along the
       stack. Run P22 put 8.6% of the die over capacity, 142% at the L3
       read pins, and missed setup by 223 ps on paths from one macro's
       read-data register to a reader word at the other.
     - high
     - The lower macro of each stack was mirrored so that the read pins
       meet at the joint. Run P23 then gathered both faces' slices and
       logic into one block and did worse (12.4% over, 183%, -696 ps). The
       sides plan was not adopted.
     - Runs P22 and P23, record "Line macros on the edges"
   * - C12
     - Slicing every line word puts the readers' spare words, their selects
       and the logic behind them against the 37 um of read pins on each
       face. Beside the L3 read pins the global routes of P22 fill 91% of
       M3 and 97% of M4, with 4,428 nets in 26 x 35 um, while the middle of
       the core uses a tenth to a fifth of its tracks.
     - high
     - None that the outline allows. Deeper aprons at half fill and a
       lower placement density (P23) did not relieve the faces. Layout S6
       stays, with the line words of the row ``line_word_slices`` open.
     - Runs P22 and P23, pending row on line-word slices
   * - C13
     - A pool whose every cluster lies within 30 um of every logic cell
       cannot keep out of the slice channels, the macro halos and the sweep
       fence, because logic stands in all three. At the first placement
       with the pool 28,295 logic cells stand north of the macro row's foot
       (up to 102.5 um from the nearest cluster, at the top of the L0/L3
       channel) and 9,103 in the fence (up to 45.2 um). Giving each cell out
       of reach a cluster of its own at the nearest allowed point stacked 18
       clusters along the fence's edges, 1,248 cells in all (1.6%).
     - medium
     - The reach rule applies to every logic cell where a cluster may
       stand, and the cells in the channels, halos and fence are reached
       from the clusters at the channel mouths and around the fence. The
       placement log gives their count and farthest distance (layout S7:
       28,295 cells up to 102.5 um, and 8,498 in the fence up to 35.0 um),
       and a change there pays up to about 100 um of wire.
     - Spare check, record "Spare pool"
   * - C14
     - The spares are made after the power-grid stage has connected the
       supplies, so their supply pins stayed open until the finish stage.
       The placement stage's drop analysis found 780 cells that drew no
       current, and every stage before the finish timed and placed cells
       with open supply pins.
     - medium
     - The spare stage connects the supplies of its cells by the power-grid
       stage's rules as soon as it has made them.
     - Record "Spare pool", placement log of layout S7
   * - C15
     - The tree builder stops on a flop that must not be touched, and a
       spare flop that is not on the tree would need a clock branch drawn
       in metal for a late change, with an insertion delay that nothing has
       timed. The spare flops also carry the scan multiplexer, and a
       chain that took them in would change length and order.
     - medium
     - The spare gates and ties are dont_touch, the spare flops are not.
       Their clock pins hang on ``clk_core`` before the tree, so they become
       leaves like any register, with the insertion that the tree gives
       them. Their scan input and enable are tied low and they stay out of
       the eight chains.
     - Spare check, chain check, record "Spare pool"
   * - C16
     - The flag planned with the pool, one sticky flop cleared at frame
       start, fails with two frames in flight. With the output stalled the
       egress holds frame N's last pixel beat while the reconstruct starts
       frame N+1 and pushes its first two pixels into its output FIFO. The
       start clears the flop, or N+1's clamped first pixels set it, before
       N's status packet reads it.
     - high
     - One flag for each configuration set, kept in the egress on the
       ungated clock. A pushed pixel whose sum lay outside 0 to 16383 sets
       the flag of its frame's set, a set that is not loaded holds its flag
       at 0 (so the reset and the gap before the set's next frame clear it
       with no reset pin, which the spare flop lacks), and the status head
       takes the served set's flag as bit 40. This is the RTL change of
       release 1.2, the specification's new status field, made behind the
       define ``MCE_CLAMP_FLAG`` because the RTL of the base layers is
       frozen.
     - ``+test=clamp_stall`` (a bench variant with one flag for both sets
       failed it), ``+test=clamp_reset``
   * - C17
     - The flag needs the set of the frame whose pixel is pushed, and S7's
       netlist has no such net. Synthesis removed the reconstruct's
       ``frame_set`` register and the set bit of its output FIFO as unread,
       since the egress never reads ``out_set``. The egress's
       ``serve_set`` is one frame behind the reconstruct in C16's case.
     - high
     - The patch rebuilds ``frame_set`` on a spare flop from the nets that
       load the reconstruct's frame sizes: its start (``_0850_``), the
       inverted start set (``u_recon._06641_``), the inverted start
       (``net1336``) and the reset (``net5724``), with the RTL's next state
       (0 in reset, else the start set at a start). The flop is on the
       ungated clock, which is the same function because a reset or a start
       opens the reconstruct's clock gate.
     - Equivalence of layout S8 with the change's reference netlist, which
       keeps ``u_recon.frame_set``, and the clamp runs on the final netlist
   * - C18
     - Bit 40 of the status head is not a net of its own. The beat's bit 40
       (``u_egress._0374_``, one AO332) carries lane pixel 2 bit 8 in pixel
       beats and the dropped count's bit 8 in the tail, and synthesis used
       the idle states as don't-cares, so no net decodes ``STATUS_HEAD``
       alone.
     - medium
     - The patch ORs a head term into the beat's bit 40. A spare AO22 drives
       a new net that takes both loads of ``u_egress._0374_`` (the skid
       register's D and the port register's input gate), with the head
       term made of ``state[2]`` (``u_egress._0208_``), ``state[1:0] ==
       2'b11`` (``u_egress._0210_``) and the served flag, which an AO22
       selects from ``serve_set`` (``u_seq._0465_``) and its inverse
       (``u_egress._0024_``).
     - Equivalence of layout S8, the clamp runs, the slack table of the
       ECO stage at both loads
   * - G1
     - The plan let any path class that three attempts at implementation
       left failing be retimed, and it counted the running tile sum and the
       level-0 update among the classes expected at 870 ps. An update in
       five clocks writes in cycle 4, where the next update reads, so it
       slips to six clocks with two updates in flight. A sum over two clocks
       halves each lane's rate and takes the overhead of a 128 x 64 frame to
       about 11,700 cycles (46,700 of the bound of 48,000) from level 0
       alone.
     - high
     - Both paths close by implementation alone and are never retimed. If
       they cannot close at 870 ps, the grade's period is the one that they
       allow.
     - Done. ``git diff 536623f -- rtl tb`` is empty, so neither path
       changed. On S9 the path classes of the sign-off command's timing
       database at SS give the running tile sums +47.8 ps and the level-0
       update +68.0 ps, and on S8 at 870 ps +6.3 and +18.0 ps (record
       "Speed grade 2")
   * - G2
     - The chip balances its tree against the block's insertion delay, and
       grade 1's port registers sit at a mean of 273.3 ps at SS and
       169.0 ps at FF. A new tree 20 ps later would cost the switch 20 ps of
       its fixed budgets of 400 to 420 ps, while the block's own check,
       which bounds only the spread about the mean, still passed.
     - high
     - The grade's mean at SS stays within 10 ps of grade 1's, and the
       integration notes give both grades' means at SS and FF (section
       Speed grade 2).
     - Done. ``make GRADE=2 check-ports`` on S9: mean 270.5 ps at SS,
       2.8 ps from grade 1's 273.3 ps, and 174.2 ps at FF; ``make
       check-ports-cases`` fails the check against a reference 25 ps later
       (exit 1) and stops on one that is not a number (exit 2)
   * - G3
     - The 95% target allows 344 of the 6,890 sliced registers off their
       slots. Reordering one bank-pair channel leaves 92.6% of them on
       grade 1's map, and reordering the L1/L2 channel 85.1%, so the grade
       would fail its slot check against the kept map.
     - medium
     - The grade writes its own slot map with the same script
       (``flow/slot_map_sg2.txt``), is checked against it and hands it off.
     - Done. ``flow/slot_map_sg2.txt`` is written by the same script and,
       with the channel order unchanged, equals grade 1's map; the slot
       check on S9 places 6,642 of 6,642 sliced registers at their slots
   * - G4
     - A clean clone of release 1.2's commit 536623f lacks
       ``signoff/mce_sg2.limits.toml``, so its sign-off beside the current
       lock folder fails the ``lock`` check.
     - low
     - An earlier release is signed off again beside the lock folder as it
       was at that release, or from the current tree, whose
       ``signoff/mce.toml`` still reads layout S8. The README says which.
     - Done in the documents. The README, section Release 1.3, says that
       releases 1.2, 1.1 and 1.0 are signed off again from the current
       tree, or from a clone of the release commit beside the lock folder
       as it was then; the record "Release 1.3" gives the files that the
       clean clone and the working tree rebuilt byte for byte. Only the
       timing group of grade 1 was run again from the current tree

The review of the architecture as built found sound: the sweep of a tile row
during counting (a row is granted only after the next row's first write, and
at 128 x 64 a level-2 tile row spans about 2,048 clocks against a row sweep of
about 330), the per-bin valid bits, two frames in flight without deadlock or
assertion for 1024, 128, 640 and 672-wide pairs and two 1024 x 768 frames
under output stalls of 20,000 and 90,000 clocks, the zero fill and the
configuration sets under errors while the previous frame drains, and the
four-entry input buffer. The first review also found sound, and the
testbench still covers: 16-bit counts
for the largest tile of 12,288 pixels (``+test=sizes``), the one-deep
forwarding of the four-clock update when every update hits one word
(``+test=forwarding``), and the period of about ``3*W*H + 4*W``
(``+test=workload``). Static IR drop could not be checked from the plan,
which gave no logic power or strap pitch, and is left to the power-grid run.
The review of the changed floorplan found sound: the row of 327.3 um with its
26.9 um of spare core width, the most word registers in one channel row (8
against 15 at 75% fill in the L0/L3 channel) with room for five hold buffers
an input, hold at the macro inputs with the macro clock 30 to 40 ps early, and
the read and update paths from the channels to the logic below. The review
of the floorplan as changed again found sound: the L0/L3 rows facing the
read pins, which carry 25 to 26 registers against 29 at 75% of the usable
52.8 um, and 32.7 um of flops where the specification gives 61%; 3,454
vertical tracks at the widened L0/L3 mouth and 1,541 at the level-1 mouth
against about 660 nets; the sweep fence of 57.44 x 41.92 um with the lane
band of 48 rows, ten flops of 1.35 um to a 14.36 um lane row; about 26 ps
of OCV charge on an unshared SLVT tree of 294 ps; and the SLVT share. It
could not check, from the specification alone, hold at the read-data
registers against the early macro clock, since the specification gives no
macro clock-to-output time.

The review of the sides plan found the following sound. In the west aprons
the L3 rows facing the read pins carry 20.5 registers on average and at most
22, and the L0 rows 13, against 24 at 75% of the usable 44.5 um. The L1 and
L2 rows carry 10 against 17 at 75% of the usable 31.5 um. An 84 um face has
1,750 M4 and 1,312 M6 tracks for the 512 data bits of its macro. The 768
nets that join the two macros of a stack (each read bit to the reader words
at the other macro, and the writer to the other macro's ``wd_in``) have
about 2,860 vertical tracks in a west apron and 2,020 in an east one before
straps. The west pins are eight tracks apart and take 6.5 um of the 8.04 um
of strip below the halo. The first six input pins (x = 23.28 to 32.88 um)
reach their registers in the strip on M5, as the last six output pins (x =
321.36 to 330.96 um) do under the east stack. The longest hop from a slice
to its logic, about 240 to 290 um from the band FIFO reader at L2 to the
level-0 banks, takes at most about 400 ps at the pace of the LVT clock tree
(442 ps across about 320 um), which leaves about 400 ps of the cycle for
logic. Global routes of the sides plan must confirm it. The clock pins of L3
and L1 lie about 321 um from ``clk_core``, where those of L0 and L2 lay in
layout S6, so the reach of the tree does not change, and L0 and L2 come 84
um nearer. The review used the specification's insertion of 227 to 294 ps,
where layout S6's run record gives 260 to 320 ps at SS. At least three M9
straps cross every line macro, and no point of a macro's M4 stripes lies
more than 1.35 um from a macro strap, so a corner macro is fed from above
like any other. The drop itself still needs a logic power that the
specification does not give, and is left to the power-grid run. The bank row
moves about 20 um west as a whole, and its channels, bank-word slices, the
sweep's buses and the fence keep their places relative to the pairs. Outside
the aprons, the fence and the bank channels about 22,900 um2 of rows remain
for about 8,000 um2 of cells (35%), and the core stays 51.9% full. The track
counts above take one cut across an apron, and runs P22 and P23 then found
the faces over capacity (rows C11 and C12).

The review of the spare pool found the following sound. The block's
registers are all ``DFFHQN`` flops swapped for their scan twins, with the
reset taken synchronously through logic, so the spare flop is the scan flop
``SDFHx1`` with no reset pin, and a late register builds its clear from
spare gates as the design's registers do. A cluster holds two flops, three
inverters, two buffers, three NAND2, three NOR2, two each of AOI22, OAI22
and AO22, one XOR2, one XNOR2 and one OR4, 26 cells with its four tie cells,
all regular threshold voltage from the cells that the flow already allows.
One cluster builds the status change that is expected next (a sticky flop,
an OR of four terms, its clear at frame start and a field select of AO22
gates) with cells to spare, so the count is set by reach and not by a share
of the area: 30 clusters put a spare within 30 um of every logic cell where
one may stand, seven of them at the centroids of the ingress decoder, the
sequencer, the egress, the reconstruct and the three blend units, and the
pool comes to 780 cells, about 1% of the 80,423 placed cells of layout S6.
Every input but a flop's clock goes to a ``TIELOx1`` of its cluster, at most
16 pins to a tie, so every output is constant (the inverters, NAND2, NOR2,
AOI22, OAI22 and XNOR2 at 1, the buffers, XOR2, AO22 and OR4 at 0, and each
flop's output after its first clock), and no output drives a net. A metal
change cuts a pin from its tie net without touching the tie. The pool costs
92.3 um2 of cells, which takes the placed utilization from 52.9% to 53.1%,
and about 50 nW of leakage at TT, taken as the mean over the input states in
the kit's libraries. The 60 spare flops add 60 leaves to the tree and their
clock pins to its load, and the tie nets are a few microns long inside each
cluster.

The paper check of the clamp flag found the following sound. The RTL change
adds two flags in the egress, an output of the reconstruct with the clamped
push of each set and bit 40 of the status head (row C16). Without the define
the RTL reads as frozen, and synthesis gives release 1.1's netlist byte for
byte. The reference netlist of the change holds the two flags and the
reconstruct's ``frame_set``. Every other net that the patch needs is a net
of S7's routed netlist:

==========================  ================================================
Net                         Function
==========================  ================================================
``u_recon._05530_``         AND4 of the inverted ``out_sum[17:14]``, so the
                            inverse of the clamp
``u_recon._10550_``         inverse of the output FIFO's push
``_0850_``, ``net1336``     the reconstruct's start and its inverse
``u_recon._06641_``         inverse of the start set
``net5724``                 the internal reset, two buffers from the
                            synchronizer
``u_seq._0020_``,           inverse of ``set_loaded[0]`` and
``u_seq._0021_``            ``set_loaded[1]`` (the flops' outputs)
``u_seq._0465_``,           ``serve_set`` and its inverse
``u_egress._0024_``
``u_egress._0208_``,        ``state[2]``, and ``state[1:0] == 2'b11``
``u_egress._0210_``
``u_egress._0374_``         the beat's bit 40, whose two loads move
==========================  ================================================

The patch takes 14 spares: three ``SDFHx1``, three AO22, three NOR2, two
NAND2, two AOI22 and one inverter, in three groups that each go to the
nearest cluster with the kinds free. The ``frame_set`` flop, its AO22 and
NOR2 go to cluster c15, about 19 um from the mean of their taps. The two
flags, their AOI22 next-state gates, the NAND2 of each set's hit, the NOR2
of the clamped push and the inverter of ``frame_set`` go to c16, about 5 um
from theirs. The flag select, the head term and the bit-40 AO22 go to c21,
about 10 um from the egress's nets. At the rehearsal's rate of about twice
the distance in wire, the taps add about 40, 10 and 20 um, and the three
nets between the groups (``frame_set`` from c15 to c16, the two flags from
c16 to c21) about 75 and twice 35 um, so about 200 um in all.

Every path that the patch adds runs into a flag, into ``frame_set`` or into
the beat's bit 40. The flags' inputs leave ``out_sum`` and ``set_loaded``
through four gates, and ``frame_set``'s leave the reconstruct's start
through two. S7 has 330.2 ps of setup slack at SS at the skid register's
bit 40 and 281.9 ps at the port register's input gate, against about 80 ps
that three gates and 35 um take, and the rehearsal cost at most 77 ps at a
25 um reach. The port register of bit 40 (``m_axis_tdata[40]``) keeps its
place, clock and output wire, so its clock-to-port timing and the port
registers' spread do not change. The new flops' clock pins are leaves of
``clk_core`` beside ``set_loaded`` (the flags share its leaf buffer), so the
shortest new paths, from ``set_loaded`` and from the reset through one gate
each, start and end on the same ungated tree and see its local skew alone.

The three flops join the chain of their nearest chain flop on the same clock
leaf, by metal: the scan input from the chain, the scan enable from that
flop's enable net and their output to the next flop's scan input. Chains 0
and 2 grow by two and one flops, to 2,623 and 2,622 against 2,621 to 2,622,
within the 5% of the scan plan. Afterwards the pool keeps 646 of its 660
logic spares: 57 flops, 57 AO22, 58 AOI22, 87 NOR2, 88 NAND2, 89 inverters
and all 60 buffers, 60 OAI22, 30 XOR2, 30 XNOR2 and 30 OR4.

The review of speed grade 2 found the following sound. The load is 0.989 at
870 ps, and 0.536 for grade 1 at 60 frames/s. A 1024x768 frame has about
4,300 cycles of overhead, so the testbench's worst frame of 8,746 cycles is
conservative. The port budgets at 870 ps (specification, section Speed
grades) and the 43.5 ps that 5% of the period allows at the port registers
were recomputed. Hold, the macros and scan shift, power and static drop
(about 0.76%), the outline, the pins, the room under the SLVT limit and the
grade's locked limits against the plan were also found sound.

Power recovery (release 1.4)
============================

P1 to P4 come from the same kind of review of the plan for release 1.4,
which recovers power in both grades with a clock gate at each SRAM macro
(specification, section Macro clock gates), with the scan chains ordered
again after the clock tree and with a Vt and sizing recovery. The review was
worked from the requirements and the whole plan, and it recomputed the
plan's figures from the kit's fakeram timing views. The fixes are in the plan
and the specification, and the covers are pending.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan allowed a unit to be gated by pass. At W = 1024 frame n's
       pass-two input ends with 12 lines still to leave. The level-1 stage
       puts its last five ``R1`` rows (160 words) in L3 and is released,
       and frame n+1's pass one starts, which stops a reconstruct gated by
       pass with those words unread. Frame n+1's G1 window fills the 96
       free words of L3 after about seven G0 lines, the pyramid's write to
       L3 waits, ``s_axis_tready`` stays low, and pass one never ends, so
       the reconstruct's gate never opens. A histogram gated in pass two
       would also miss the level-1 and level-2 valid-bit clears and count
       frame n+1 on top of frame n's mappings.
     - high
     - No unit is gated by pass. A unit gate's enable is the unit's own
       pending work for any frame, and the valid bits and bank-word
       registers stay off such gates. Release 1.4 adds no unit gate. Its
       macro gates open on the access of the cycle alone, and its blend
       data gates while a request enters or moves down the blend, with the
       blend's valid bits on the level clock.
     - ``+test=workload`` (frames back to back) and the other ten runs pass
       on the RTL with ``MCE_MACRO_CLOCK_GATE`` (``make bench-low-power``),
       and a blend gate that closes with a request in flight fails the
       workload (``make bench-blend-gate-cases``). S10's sign-off run
       passes all 11 runs on its reference and routed netlists (gatesim 22
       of 22), and S12's sign-off run does the same for grade 2 (gatesim 22 of
       22)
   * - P2
     - The plan took 26.4 mW as the macros' share of S8's Liberty power,
       but ten macros at 1.345 pJ on each of two edges a cycle draw
       28.5 mW at 943 ps (30.9 mW at 870 ps), besides 1.29 mW of leakage.
       The power caps of 47.3 and 51.0 mW had been rounded up from 80% of
       the releases' 59.12 and 63.74 mW.
     - low
     - The split between macros and logic is taken from the baseline run,
       and the caps are 47.29 and 50.99 mW. With the plan's duties the
       recomputed saving, about 19 mW in grade 1 and 21 mW in grade 2,
       still covers the 11.8 and 12.7 mW needed.
     - The baseline runs' tables of power by kind, by unit and by
       threshold in the record "Power recovery"
   * - P3
     - ``mce_clock_gate`` takes ``scan_en`` on its test enable, so a macro
       gate built from it opens in shift. The macro is then clocked at
       200 MHz with ``ce_in`` and ``we_in`` driven by shifting registers,
       and since it is outside the chains it is written with whatever they
       present.
     - low
     - The design takes both measures that the plan allowed. The wrapper
       holds ``access``, the gate's enable and ``ce_in``, low while
       ``scan_en`` is high, and the macro gate's test enable is tied low,
       on a tie-low cell of its own beside the gate (specification, section
       Macro clock gates).
     - The shift simulation through every chain fails on any macro read or
       write while ``scan_en`` is high (``scripts/scan_shift.py``). It
       passes on the placed netlists of both grades with no macro clock
       edge in shift, and fails on a copy with one gate's test enable on
       ``scan_en`` and its access forced (``make scan-cases``). The chain
       check fails a macro gate whose test enable is on ``scan_en`` (``make
       scan-macro-gate-cases``). S10's sign-off run meets mode ``shift`` at
       every corner (setup +851.3 ps at SS, hold +9.5 ps at FF), and S12's
       (grade 2) too (setup +757.6 ps at SS, hold +6.7 ps at FF); the
       shift simulation on both layouts of record finds no macro clock
       edge, read or write while ``scan_en`` is high
   * - P4
     - A mutant that forces a macro gate's enable on gives release 1.2's
       clocking with the same ``ce_in``, so no output changes. The locked
       testbench does not observe power and cannot catch it.
     - low
     - No module is kept out of the draw. The sign-off command sets such a
       mutant aside when its analysis finishes. Otherwise it stays a
       survivor under the mutant row and is answered by a unit proof.
     - The mutant check on release 1.4's RTL (``make signoff-ci`` at
       5860c4b) drew the same 30 mutants as release 1.2 and caught the same
       23. None of them touches a macro or blend gate's enable, so no such
       mutant needs a proof in this draw

The review of the power recovery found the following sound. The macro gates
were worked cycle by cycle: the level-0 read on even and write on odd clocks
with forwarding, the pass-two reads of both parity macros, and line-word reads
and writes under output stalls, where ``rd_out`` holds and the read-data
register on the wrapper's clock captures the word a cycle after the macro's
edge. The gated clock gives no delta-cycle race in simulation with the
registers that drive the macro inputs. The clock-gating check at 870 ps keeps
over 300 ps. The 63 ps of hold at the macro inputs is still met with the macro
clock 30 to 40 ps early and 35 to 48 ps of clock to output. Chains ordered by
clock arrival need no hold buffer where a flop shifts into one clocked no
later. The duties on the workload are about 64% for the level-0 banks, 17% for
level 1, 13% for level 2 and at most 25% for the line macros; the workload
measured 33.3% for L0 (record "Power recovery"). The Vt recovery
cannot raise the SLVT share. The static drop, the cell ceiling, the chain
balance and the port registers' arrival were also found sound.
