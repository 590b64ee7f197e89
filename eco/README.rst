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

Clamp flag of release 1.2
=========================

``eco/clamp_flag.tcl`` wires release 1.2's clamp flag on the spares of
layout S7 and gives layout S8. The change is written as a patch,
``eco/clamp_flag.txt``: each ``cell`` line names a spare kind, a group and
the net of every pin, and each ``move`` line moves a load pin of the layout
onto a net of the change. A net written ``new:NAME`` is made as
``eco_clamp_NAME``, and any other net must be a net of S7 with a driver.
``make eco-clamp`` runs the stage on ``build/flow/final.odb`` and its
parasitics and writes ``build/eco/clamp``. It runs in this order:

#. The patch is read, and every tapped net and moved pin is looked up in
   the layout. One that is absent fails the stage (exit 1) before any edit.
#. Each group goes to the nearest cluster that has free spares of every
   kind it needs, measured from the mean of the drivers of the nets it
   taps. Within a cluster the spares are taken in name order.
#. Each flop of the change joins the chain of the nearest chain flop on its
   own clock net: it takes that flop's scan input and scan enable, and its
   output becomes that flop's scan input. The chain list is written again
   with the flop in place.
#. An incremental global route is opened, the moved pins leave their net,
   the spares leave their tie nets and are wired as the patch says, and the
   tie nets keep their dont_touch flag. Every touched net must have exactly
   one driver.
#. The wires of every touched net are destroyed, the global route is
   closed, the detailed router routes those nets, and the supplies are
   connected again with the fill as placed.
#. The stage writes ``final.odb``, ``final.def``, ``final.v``,
   ``chains.txt``, ``spares_used.txt`` and ``final.spef``, and prints the
   slack at SS, TT and FF through every output of the change and at the
   moved pins, before and after.

``eco/check_eco.py`` then compares the components of S7's and S8's DEF and
reads the router's report. It fails (exit 1) on a created, removed, moved or
resized cell and on a router violation, and stops (exit 2) when the report
or a DEF is missing or cannot be read. ``make eco-cases`` shows each exit on
a damaged input kept in ``tests/cases/``.

``signoff/mce.toml`` signs off S8 against ``build/synth-clamp/mce_top.v``,
the RTL with ``MCE_CLAMP_FLAG`` synthesized as the released logic is. Its
``[frozen]`` table starts from S7's final DEF and keeps the base layers, the
pins, the pin order, the outline, the placement and the clock tree.
``make equiv-eco`` proves S8's netlist against that reference with the
project's own equivalence run, with registers matched by function, since
the spare flops keep their own names.
