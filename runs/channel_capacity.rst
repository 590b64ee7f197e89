================
Channel capacity
================

Runs P1 to P5 placed a synthesis of the RTL before its first release, with
every module in ``rtl/`` (66,599 cells, 16,578 registers, 10,120 um2 of
standard cells). The outline came out at 336.96 x 168.48 um, so the planned
macro row of 317.32 um leaves 19.6 um spare across the core.

.. image:: channel_capacity.png
   :width: 600

Slot placement found 8,312 sliced registers. The plan expected about 2,600
in the L0/L3 channel, but that channel received 4,608, and the L1/L2
channel, planned at 14 um, received 2,296 (the six-word ring reader alone
holds 1,536). Every read-side register goes to the height of its ``rd_out``
pin, so the lower half of these two channels carries most of the load.

========  =====  ============  ==========  ============
Channel   Width  Registers     Run P1      Run P5
                               in channel  within a row
========  =====  ============  ==========  ============
L0/L3     28     4,608         4,577       4,320
Level 0   14     511           511         511
Level 1   14     384           384         384
Level 2   14     513           513         513
L1/L2     14     2,296         1,944       2,002
========  =====  ============  ==========  ============

Run P1 filled the channel rows completely. Global routing then found 14% of
the die over capacity, at most 279% near (39.9, 101.5) um, which is the read
half of the L0/L3 channel. The wires of the word
multiplexers cross the rows there, and full rows leave them no room. Rows
filled to 85% (P3) still overflowed (8% of the die, peak 149%), and rows
filled to 75% (P2) routed without overflow, but only 75.1% of the sliced
registers then lay within one row of their slots, against the 95% required.

Widening the L1/L2 channel alone to 22 um with full rows (P4) put 96.5%
within one row. Widening L0/L3 to 36 um and L1/L2 to 22 um with rows 75%
full (P5) put 93.0% within one row, met timing by 22.7 ps after placement,
and left 5% of the die over capacity with a peak of 140%, a level at which
detailed routing usually closes. The row is then 333.32 um, inside the
336.96 um core.

Decision: the flow keeps rows 75% full (``slice_row_fill``), since a full
channel does not route. The channel widths stay at the plan's 28 and 14 um
until the architecture is reviewed again; with them the slot target fails.
P5 shows the widths that pass both routing and most of the slot target.

Not checked in these runs: hold, the clock tree, detailed routing and DRC.
Timing is from placement parasitics with ideal clocks in the sign-off
constraints of mode ``func`` (scan enable held low), which the flow read
before it took the layout constraints, and no scan flops had been swapped
in. The static drop (1.2% on each supply in P2) is an estimate from default
activity and the typical-only macro views.
