=====================
Metal-only ECO stage
=====================

The layout with the spare pool places 30 clusters of spare gates and flops
after global placement, each input tied low through its cluster's TIELOx1
cells and each output unconnected. A change that uses only these cells is
made by metal alone: the base layers stay as the released layout has them.
``eco/rehearsal.tcl`` rehearses such a change on a copy of the routed layout,
with a pair of spare inverters of one cluster put into a net.

Stage
=====

``make eco-rehearsal`` copies ``final.odb`` and ``final.spef`` of the layout
in ``build/flow`` into ``build/eco/rehearsal`` and runs the stage on the copy
in the place-and-route tool. The target has no prerequisites, so it never
starts the flow. The stage runs in this order:

#. The start is timed at SS, TT and FF in the functional mode on the
   layout's own parasitics, and the net and the pair are chosen.
#. An incremental global route is opened. The pair's inputs are taken off
   their tie net and the pair is wired from the net's driver to its loads.
   Only the pair and the tie net lose their dont_touch flag, and the tie net
   gets it back once its pins have moved.
#. The placement is checked, with no cell added, moved or removed.
#. The wires of every touched net are destroyed: the net, the two new nets
   and the tie net. A tie net that keeps its old wire after losing pins can
   stop the detailed router on a pin without an access point.
#. The global route is closed and the detailed router routes the touched
   nets around the wires that stay. The fill stays as placed and the
   supplies are connected again.
#. The stage writes ``final.odb``, ``final.def``, ``final.v``, then
   ``final.spef`` from its own extraction, and the GDS as the flow's final
   stage writes it.

The stage fails (exit 1) when a cell was created, removed or moved, or when
the router leaves a violation, and stops (exit 2) when the router wrote no
report. Lines that begin with ``eco:`` in ``rehearsal.log`` give the net
and pair, the slack before and after at each corner, the spares taken into
use, the nets rerouted and the wire added.

Choice of the net
=================

The net and the cluster are settings at the top of the script. Left empty,
the stage takes the net nearest to a free inverter pair among the nets that
pass every filter below. A named net must pass them too.

=========================  ===========  ===================================================
Setting                    Value        Filter
=========================  ===========  ===================================================
``eco_setup_floor``        200 ps       setup slack through the driver, worst corner
``eco_hold_floor``         50 ps        hold slack through the driver, worst corner
``eco_max_loads``          2            loads on the net
``eco_max_span``           10 um        half perimeter of the net's pins
``eco_reach``              10 to 15 um  distance from the pins' centre to the pair
``eco_control_roots``                   clock, reset and scan trees, followed through
                                        buffers and inverters, are left out
=========================  ===========  ===================================================

The net must also lie south of the macro row's foot and outside the sweep
fence, as the clusters do, and touch no sliced or fenced register, no clock
or scan pin, no tie cell and no spare. The least reach of 10 um keeps the
pair off nets that pass right beside a cluster, so that the change routes a
detour as a real change would.

Sign-off
========

``signoff/mce_eco.toml`` judges the result with the limits of the block and
its modes and ports, and with ``build/flow/final.def`` as the frozen start.
It keeps the base layers, the pin shapes, the pin order and the outline. The
spares taken into use keep their places, so the configuration lists no
exception for them. The synthesized netlist stays the reference for
equivalence, because an inverter pair changes no function.
