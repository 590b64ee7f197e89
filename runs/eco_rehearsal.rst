=========================
Metal-only ECO rehearsal
=========================

The rehearsal makes one change on a copy of layout S7's routed database
that alters no function and touches no base layer: a pair of spare
inverters of one cluster put into a net off the critical paths. It shows
that a spare can be reached and wired by the metal layers alone, with the
flow's own commands, and that the result signs off against S7 with base
layers, pins, pin order and outline unchanged. The rehearsal database is not
released.

Stage
=====

``make eco-rehearsal`` copies S7's ``final.odb`` and ``final.spef`` into
``build/eco/rehearsal`` and runs ``eco/rehearsal.tcl``. The stage times the
start at SS, TT and FF in mode ``func``, and chooses the net nearest to a
free inverter pair among nets of at most two loads and 10 um of span, with
at least 200 ps of setup slack and 50 ps of hold slack at every corner,
outside the slice channels, the fence and the clock, reset and scan trees,
and between 10 and 15 um from the pair, so that the change routes a real
detour. It then opens an incremental global route, takes the pair's inputs
off their tie net, wires driver, inverter, inverter and load, destroys the
wires of the four touched nets (the net, the two new nets and the tie net),
closes the global route and routes those nets in detail. Fill and supplies
stay as they were, and the stage writes the DEF, the netlist, the
parasitics of its own extraction and the GDS.

.. code-block:: text

   eco: net u_pyramid._22707_, driver u_pyramid._39103_/Y, loads u_pyramid.u_level0.a0_tag\[2\]$_SDFFE_PP0P_/D
   eco: cluster c07, pair spare_c07_inv_0 and spare_c07_inv_1, 10.00 um from the net
   eco: u_pyramid._39103_/Y -> spare_c07_inv_0 -> spare_c07_inv_1 -> 1 loads, spare inputs off spare_c07_lo_0
   eco: cells_added 2 spares taken into use, 0 cells created, 0 removed, 0 moved or changed
   eco: nets_rerouted 4, 4 touched by the edit and 0 others that the router moved
   eco: wire from the driver to the loads 2.07 um before, 21.00 um after, 18.93 um added
   eco: 0 router violations

The slack of the worst path through the driver, from the stage's own
timing, in ps:

======  ============  ===========  ===========  ==========
Corner  Setup before  Setup after  Hold before  Hold after
======  ============  ===========  ===========  ==========
SS      436.2         398.3        128.3        157.2
TT      590.2         563.3        82.0         101.6
FF      673.5         654.1        57.7         71.9
======  ============  ===========  ===========  ==========

Sign-off
========

``signoff run signoff/mce_eco.toml --only routing,lvs,equiv,slack,frozen``
ran on the changed layout with its own ``--out``. The configuration has the
same limits, modes and ports as ``signoff/mce.toml``, and a ``[frozen]``
table that starts from S7's final DEF and keeps ``base_layers``, ``pins``,
``pin_order`` and ``outline``.

.. code-block:: text

   PASS  equiv    6 of 6 items passed, 233 s
   PASS  frozen   4 of 4 items passed, 465 s
   PASS  lvs      7 of 7 items passed, 837 s
   PASS  slack    36 of 36 items passed, 1366 s
   PASS  routing  6 of 6 items passed, 2444 s
   SIGNOFF PARTIAL mce_eco (not signed off): 5 passed

The frozen check found 0 changes in each kept item, and gave
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 4. It counts the spares as present
before the change, since they were placed. The worst slacks of the design
stayed those of S7's sign-off: setup +38.7 ps at SS and hold +8.1 ps at FF.
The router left 0 violations, 0 opens and 0 shorts.

A first version of the table listed the spare pattern under ``except``.
The check failed it (``frozen.except names that match no change:
spare_c*``), because spares taken into use keep their places and no base
layer changes, so the table has no ``except``.

Reach
=====

The same stage, run on S7 with other distance ranges and not signed off,
gave the cost of reaching a spare. The wire added is about twice the
distance, as the route goes out to the cluster and back, and every run
routed clean with no other net moved.

================  ==========  ==============  ===========
Distance to pair  Wire added  Setup at SS     Hold at FF
================  ==========  ==============  ===========
0.49 um           1.12 um     -51.9 ps        +10.4 ps
10.00 um          18.93 um    -37.9 ps        +14.2 ps
25.01 um          50.16 um    -77.0 ps        +27.1 ps
================  ==========  ==============  ===========

Each run chose another net, so the setup cost follows the net as much as
the distance (the nearest pair cost 51.9 ps on a net driven from a full
adder's sum). It stayed far under the 200 ps that the stage asks of a net
it touches, and a change at the pool's 30 um reach adds about 60 um of
wire.

Not covered
===========

The stage chooses its net from the functional mode alone, and sign-off
timed both modes. No DRC draw ran on the changed layout, and the stage's own
failure exits (a created or moved cell, a router violation, a missing router
report) have no damaged case in ``tests/cases/``.
