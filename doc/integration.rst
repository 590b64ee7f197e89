===================
Integration notes
===================

mirano-mce is placed as one hard block of about 340 x 170 um, with its long
edge south against the stream switch. The flow sizes the outline from the
synthesized netlist, so the final figure comes with the hand-off LEF. It has one clock, one reset and full
scan, and it takes its supply from the chip grid on M9.

Ports and pins
==============

The 139 south pins are the two streams and ``clk_core``, in the pin order of
the abutting stream switch, which is frozen. The input stream takes the west
half, the output stream the east half, and ``clk_core`` the centre. The pin
order travels with the block as a file and the layout places the pins from
it, so the switch and the block abut without routing. ``rst_core_n``,
``scan_en``, ``scan_in`` and ``scan_out`` are the 18 west pins. Port meanings
and the stream rules are given in the interface document.

Every port is registered at the block edge, with the one exception of
``m_axis_tready``. The drive, load and budget of every port are given in the
specification, section Port budgets, and the chip must meet the remaining
part of each period outside the block.

Clock and reset
===============

``clk_core`` runs at 943 ps in operation and 5 ns in scan shift. The port
budgets count from the mean clock arrival at the port registers, so the chip
clock tree should deliver ``clk_core`` to the south pin with the latency
assumed there. ``rst_core_n`` may be asynchronous. It passes a two-stage
synchronizer inside the block and must be held low for at least two clock
cycles. Its path from the pin to the synchronizer is bounded by one period.

Scan
====

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, within 5% of each
other in length, and shift at 200 MHz with ``scan_en`` high. ``scan_en`` also
opens every clock gate. In functional operation ``scan_en`` must be tied or
driven low. The SRAM macros are not on the chains. Scan ports are timed in
mode ``shift`` with 1.0 ns of input and output delay.

Power
=====

The block's VDD and VSS pins are M9 straps, where the chip grid lands. M8
and M9 belong to the chip grid, and the block's signals stay on M1 to M7.
Static IR drop inside the block is held to 2% per rail with the macro power
of the specification, section Power and layers. The chip's own drop down to
M9 adds to it and must be budgeted at the chip level.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

=====================  =========================================================
View                   Use
=====================  =========================================================
GDS                    merged layout for the chip assembly
LEF                    abstract with pins, obstructions on M1 to M7, M9 supply
Liberty                timing model of the block at the sign-off corners
Netlist                routed Verilog with scan
SPEF                   extracted parasitics of the routed block
SDC                    constraints of modes ``func`` and ``shift``
Pin order              south pin order shared with the stream switch
Slot map               placement slots of the sliced registers
RTL and model          the frozen RTL and the reference model
=====================  =========================================================

Timing figures that depend on the fakeram macros rest on a typical-only
model and are estimates.
