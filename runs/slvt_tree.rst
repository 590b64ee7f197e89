===============
SLVT clock tree
===============

S5 met setup at SS by 12.3 ps and hold at FF by 6.6 ps, with 2,580 hold
buffers after the tree. Its tree was built from LVT buffers and reached the
registers 347 to 442 ps after the pin at SS. The constraints derate every
cell and wire by 5% on each side, and with common path pessimism removed
that still charges 5% of the part of the tree that each path's launch and
capture clocks do not share. On S5's worst setup path the two clocks part
after the third buffer, about 164 ps down, and the capture side passes
through a second clock gate and four more buffers, so both the late launch
and the early capture grow with the tree.

Run T1 took S5's placement (the flow of commit 1d58f19 up to
``4_place.odb``) through the tree, routing and finish with the tree's
buffers and root in SLVT and the 1,103 clock gates swapped from
``ICGx1_ASAP7_75t_R`` to ``ICGx1_ASAP7_75t_SL`` before the tree is built. The
tree builder's settings were otherwise unchanged. Timing is from the sign-off
command's slack check alone (``signoff run signoff/mce.toml --only slack``),
at SS and FF in both modes.

====================================  ================  ================
Figure                                S5                T1
====================================  ================  ================
Tree latency after the tree, SS (ps)  292 to 497        192 to 333
Register clock pins, routed, SS (ps)  347.0 to 442.4    227.2 to 294.1
Register clock pins, routed, FF (ps)  197.2 to 249.7    143.1 to 178.5
Hold buffers after the tree           2,580             1,323
Setup, flow's extraction, SS (ps)     +1.9              +25.5
Hold, flow's extraction, FF (ps)      +6.4              +4.5
Setup, sign-off, SS (ps)              +12.3             +29.3
Hold, sign-off, FF (ps)               +6.6              -0.75
Port registers, skew at SS (ps)       20.0              15.0
Standard cells                        82,423            79,643
Design area (um2)                     33,940            33,714
SLVT share                            6.9%              9.6%
====================================  ================  ================

Register clock pins are from ``make clock-insertion`` (midway between the
early and late arrival), and port registers from ``make check-ports``. The
one hold miss is a port path::

  fail hold/func/FF: -0.00075 ns (at least 0), scan_in[0] to u_ingress.edge_data[10]$_DFF_P_/SI; 1 of 44830 endpoints miss, by 0.00075 ns in all

The flow's own extraction read that path 5.3 ps longer than sign-off's. The
repair on extracted wires worked to a hold margin of 2 ps. Commit 3468f5c
raised it to 6 ps, and commit 07fb5ee to 9 ps after layout S6 (record
"Closure"). The SLVT tree and gates are in ``flow/cts.tcl``
from commit de62ac7. The scan shift simulation passed on T1's netlist with a
model of the SLVT gate beside that of the RVT gate. The sign-off command's
equivalence and structure checks passed on T1 as well, with the SLVT gates
in the netlist. Not run on T1: the rest of the sign-off command, since the
layout that followed changed the floorplan as well.
