=========================
Line macros on the edges
=========================

Layout S6 slices 5,050 of the 8,368 line-word bits. Its line macros stand in
the north row with their pin edges facing channels between macros, and a
0.27 um channel row faces about two read pins, so every register that a bit
needs widens the channel, and all channels share the one row of ten macros.
Slicing the rest (the spare words of the ``R1`` readers, the ring and band
readers of L1 and L2, and the ``R1`` writer) needs channels of about 70 and
42 um, which the outline does not have. This fourth attempt moves the line
macros instead, so that each pin edge faces open core and a slice can run as
deep as its registers need.

The sides plan (``macro_plan`` in ``flow/settings.tcl``, or ``make
MACRO_PLAN=sides``) stands L3 over L0 on the west edge and L1 over L2 on the
east edge, each stack flush with the north edge and its short edge, pin
faces toward the core. The bank pairs keep their row and channels, centred
alone in the north row (x = 100.98 to 253.30 um), with the sweep fence and
the lane slices under the level-1 pair as before. A strip of 9.12 um stays
under each stack for the 18 west pins (M4, 0.384 um pitch) and the first
input and last output stream pins. Each stacked macro's slices take the core
rows beside its face (an apron), registers filling from the face outward.
Every line word is sliced: the word registers of S6 and 6,064 line words,
10,208 sliced registers with the banks and the lanes. The paper check of
this arrangement, rows C9 and C10 of the design review, was worked while P22
ran, and its two faults went into P23. The runs below add C11 and C12. Both runs placed the netlist of commit e2eef1a and
were judged on global routes before the tree, against S6's placement.

Run P22
=======

P22 placed the plan as first drawn: both macros of a stack in the same
orientation, aprons of 45 um (west) and 32 um (east) filled to 75% a row,
and a placement density of 0.60 as in S6. Every sliced register landed within
one row of its slot, and placement closed with +28.4 ps, but global routes
put 8.6% of the die over capacity and missed setup by 223 ps::

  [INFO GRT-9011] Tightest area (33.1, 127.7) (35.3, 130.0) um: 142% of what detailed routing can fill; 8.6% of the die is above 100%.
  u_pyramid.g_r1_reader[0].u_reader.read_word[104]$_DFFE_PP_/D  769.5  992.7 -223.2 (VIOLATED)
  u_pyramid.g_r1_reader[2].u_reader.read_word[129]$_DFFE_PP_/D  821.9  979.8 -157.9 (VIOLATED)
  u_pyramid.u_window_g2.cur_word[88]$_DFFE_PP_/D                797.3  942.1 -144.8 (VIOLATED)

All 59 failing endpoints are line words of the pyramid (the ``R1`` readers
and the G1, G2 and expand windows) and two of the ring reader. The worst
paths run from a read-data register of one macro to a reader word at the
other macro of the stack, 84 um away (``u_line3.read_data[129]`` at
y = 111.5 um to ``g_r1_reader[2]`` at y = 27.5 um), or from the readers'
selects in the pyramid logic out to words along the face. The congestion map
(below, middle) shows both faces loaded over the whole height of their
stacks, while the middle of the core uses a tenth to a fifth of its tracks.
Beside the L3 read pins (x = 34 to 60 um, y = 95 to 130 um) the global routes
fill 91% of M3 and 97% of M4, with 4,428 nets in that 26 x 35 um area.

Two causes were read from this. The readers load every word from both
macros of their pair (``R1`` from L0 and L3, the ring from L1 and L2), so
with both macros in one orientation bit ``i`` of a pair lies 84 um apart and
every such word pulls a wire across the stack. Second, the logic behind the
slices packs against the faces, since the faces' read rows hold 13 to 22
registers each with their selects.

Run P23
=======

P23 is the one further run, with every fix that P22 and the paper check
called for:

* the lower macro of each stack mirrored north to south (L0 at R180, L2 at
  MX), so that both macros' read pins meet at the joint and bit ``i`` of a
  pair lies 0.12 + 0.288 i um apart (row C11)
* registers fed from one macro counted before those fed from both, so that
  the split evens out the faces, 2,144 read-side registers at both L0 and L3
  instead of 1,664 and 2,624 (row C10)
* aprons of 55 and 36 um at 50% of a row, and a placement density of 0.50,
  to spread the slices and the logic behind them
* the west pins on the M4 tracks (row C9)

It was worse on every figure. The two read faces of a stack now meet in one
block of 74 um of face height at the joint, and everything that P22 spread
over two blocks of 37 um gathers there::

  [INFO GRT-9011] Tightest area (29.6, 91.2) (31.9, 93.5) um: 183% of what detailed routing can fill; 12.4% of the die is above 100%.
  [WARNING GRT-9012] ... With 60838 tracks over 115% and 5479 gcell edges short of free tracks (2.5 tracks a crowded gcell), it is unlikely to close
  u_pyramid.g_r1_reader[0].u_reader.read_word[107]$_DFFE_PP_/D  819.2 1515.4 -696.2 (VIOLATED)

The worst path starts at ``u_line0.read_data[107]`` and ends 2.7 um away in
the same row, but its nets detour round the joint. The read-data flop drives
49 fF at 579 ps of slew, and the reader's AO32 drives 53 fF. Of the 410
failing endpoints, 392 are in the pyramid's readers and windows, 13 are L3's
read-data registers, four are in the ring reader and one is elsewhere.

The mirrored macros also put every signal pin of L0 and L2 half an M4 track
(0.024 um) off the grid, which the floorplan check does not test. This does
not bear on global routes, but a layout would have needed the lower macros
0.024 um further south before detailed routing.

==================================  ==========  ==========  ==========
Figure                              S6          P22         P23
==================================  ==========  ==========  ==========
Line-word bits sliced               5,050       8,368       8,368
Sliced registers (100% at slots)    6,890       10,208      10,208
Die over capacity, global routes    1.5%        8.6%        12.4%
Tightest area                       120%        142%        183%
Gcell edges short of tracks         --          18          5,479
Tiles over 90% of nominal tracks    0.1%        1.7%        5.8%
Fullest tile, nominal tracks        93%         113%        139%
WNS after placement (ps)            +5.1        +28.4       +25.5
WNS on global routes (ps)           +1.3        -223.2      -696.2
TNS on global routes (ps)           0           -3,373      -48,639
Failing endpoints                   0           59          410
Cells after placement               76,096      79,093      78,348
==================================  ==========  ==========  ==========

Slack is at SS with ideal clocks. The tile figures come from the global
routes' guides, counted per gcell against the nominal tracks of M2 to M7 in
tiles of 2.28 um (``flow/route_heat.py``, ``make route-heat``). They ignore
blockages and straps, so they read lower than the router's own figure.

.. figure:: sides_heat.png
   :width: 500

   Load of the global routes against the nominal tracks, blue empty, yellow
   60% and red 120% and over: S6 (top), P22 (middle) and P23 (bottom).

.. figure:: sides_p22.png
   :width: 600

   Placement of P22. Sliced registers are black, apron rows light yellow.

.. figure:: sides_p23.png
   :width: 600

   Placement of P23, with the lower macros mirrored.

Outcome
=======

The fourth attempt misses on global routes, and since its further run did
worse than its first, it stops there. Release 1.0 (layout S6) stands, and
the row plan stays the default. The sides plan stays selectable with P23's
settings, and the row plan still rebuilds S6's final DEF with the same
SHA-256 (98b429b9...) from the flow of this record.

What limits it is the routing demand at a face, no longer the row length.
The aprons had room for every register, but slicing every line word puts
the readers' spare words, their selects and the logic behind them against
the 37 um of read pins that a macro's pin order gives each face, and the
words that load from both macros need wires between the two faces of a pair.
Facing pairs across a channel, as in S6, keep those wires short but take
their width from the row. Stacking frees the width but either spreads the
pair 84 um apart (P22) or gathers both faces into one block (P23). No run
went past global routes, so the tree, routing and sign-off of the sides
plan were not run.
