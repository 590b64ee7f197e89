==========
Spare pool
==========

Layout S7 is layout S6 with a pool of spare cells in its base layers, so
that a late functional change can be wired in metal alone. The netlist of
e2eef1a, the outline, the macro places, the pins and every target are
those of release 1.0. The pool is added by ``flow/spares.tcl`` after global
placement and legalized with the rest of the logic. Design review rows C13
to C15 and the paragraph after them give the plan of the pool.

Pool
====

A cluster is 26 cells: two ``SDFHx1`` scan flops, three ``INVx2``, two
``BUFx4``, three each of ``NAND2x1`` and ``NOR2x1``, two each of
``AOI22x1``, ``OAI22x1`` and ``AO22x1``, one each of ``XOR2x2``, ``XNOR2x2``
and ``OR4x1``, and four ``TIELOx1``, all regular threshold voltage. Clusters
stand at the logic's centroid in every 36 um square that holds at least 150
logic cells, at the centroids of the ingress decoder, the sequencer, the
egress, the reconstruct and the three blend units, and wherever a logic cell
would still be more than 30 um from a cluster. No cluster stands north of
the macro row's foot, where the slice channels are, or within 4 um of the
sweep fence. Every spare is named ``spare_cNN_<kind>_<n>``, and the tie nets
``spare_cNN_lo_<k>``.

.. code-block:: text

   spares: every logic cell where a cluster may stand within 30.0 um of one
   spares: 28295 logic cells in the channels and halos north of the macro row's foot, the farthest 102.5 um from a cluster
   spares: 8498 logic cells in the fences, the farthest 35.0 um from a cluster
   spares: 780 cells in 30 clusters, 75889 logic cells placed

The spare check (``make check-spares``) passed 19 of 19 on S7's final DEF:
30 clusters to the plan, 120 tie nets feeding only spare inputs of their
cluster, 660 outputs unloaded, the 60 flops on tree nets of ``clk_core``
and out of the chains, no spare in the fence or north of the macro row's
foot (the highest at 82.08 um, the foot at 93.12 um), and no SLVT master. It
reports one logic cell south of the macros and outside the fence that stands
farther than 30 um from a cluster in the final placement: a cell of
``u_pyramid`` at the west edge (0.19, 78.17 um), 42.5 um away, which
legalization and repair moved there after the clusters were set on the
global placement. Its six damaged layouts each fail (exit 1) and a missing
layout stops it (exit 2) (``make check-spares-cases``).

Runs
====

The first layout with the pool (Q1) repaired setup to zero slack as the
flow of release 1.0 does, and ended at +7.1 ps in the flow's timing at SS
where S6 had +22.3 ps. The worst paths all ended in the blend units, from
the level-1 geometry registers and the pyramid's map registers, and their
capture clocks came 20 to 40 ps earlier than on S6: the 60 spare flops join
the register tree as leaves, and the tree that the builder made for 21,032
sinks put the level-1 bank gate under a ``BUFx4`` leaf buffer with 63 ps of
delay. The clusters themselves stood 7 to 10 um from those paths' cells.
The same run found that the spares' supply pins stayed open until the
finish stage (design review C14).

The repair on extracted wires was then given a setup margin with the pool.
Q2, with 20 ps, read +21.1 ps in the flow and +26.7 ps in sign-off (slack
and electrical checks only). S7 aims for 27 ps, drops a grid cluster that
stood 2 um from its neighbour beside the fence, and gives the cells at the
core's south edge a cluster of their own (twelve egress inverters had been
up to 56.8 um from one). Its first routing read +28.9 ps before the repair
on extracted wires, and sign-off reads +38.7 ps at SS.

===  =========================================  ==========  ==========  =========  ======  ======
Run  Settings                                   Setup (ps)  Setup (ps)  Hold (ps)  Cells   SLVT
                                                flow, SS    sign-off    sign-off
===  =========================================  ==========  ==========  =========  ======  ======
S6   release 1.0, no pool                       +22.3       +31.8       +6.7       80,423  11.3%
Q1   pool, repair to zero                       +7.1        --          --         --      --
Q2   Q1, routed repair to 20 ps                 +21.1       +26.7       +8.0       80,720  10.5%
S7   Q2, clusters set again, 27 ps              +28.9       +38.7       +8.1       80,997  10.7%
===  =========================================  ==========  ==========  =========  ======  ======

Sign-off hold is at FF. Cells count the standard cells of the final
layout, spares included, without taps and fillers.

Layout
======

.. image:: routed_s7.png

The routed layout of S7, drawn from its final DEF by ``make
routed-picture``, and its floorplan with the clusters in ``floorplan.png``.
The sign-off run of Q2 and the whole run of S7 (record "Release 1.1") gave:

.. code-block:: text

   Q2  setup/func/SS  0.026748 ns (at least 0), u_pyramid.map_x[22]$_DFFE_PP_/QN to u_banks.u_blend2.column_remainder_1[8]$_DFF_P_/D
   Q2  hold/func/FF   0.007993 ns (at least 0)
   S7  setup/func/SS  0.03873 ns (at least 0), u_banks.u_blend1.twist_0_5[12]$_DFF_P_/QN to u_banks.u_blend1.mixed_6[10]$_DFF_P_/D
   S7  hold/func/FF   0.008136 ns (at least 0), u_recon.u_out.entry[9]$_DFFE_PP_/QN to u_recon.out_sum[6]$_DFFE_PP_/SI
   S7  slew/func/TT   28.577 ps (at most 60), u_banks.u_sweep.g_lane[1].u_lane.partial_4[18]$_DFF_P_/CLK; 0 of 21031 pins over
   S7  drop/VDD       0.70157 % (at most 2), 4.91 mV at clkbuf_0_clk_core (186.246, 92.07)

Q1's layout was not kept, and Q2's cell count is the flow's own.
