=====================
Units and interfaces
=====================

The block is built from the units below. Every unit runs on ``clk_core`` or on
a branch of it gated by ``mce_clock_gate``, and every register with a reset
takes the synchronous, active-high ``rst`` from ``mce_sync``. Configuration
sets come from ``mce_seq`` as ``frame_cfg_t cfg_set [2]`` (``mce_pkg``) and
are constant while a frame that uses them is in flight.

=====================  ========================================================
Unit                   Contents
=====================  ========================================================
``mce_top``            ports, reset synchronizer, unit wiring, scan ports
``mce_ingress``        TUSER decode, configuration packets, pass tracking,
                       beat to pixel serializer, zero fill of abandoned frames
``mce_seq``            configuration sets, error flags, frame cycle and
                       dropped-beat counters, set release after status
``mce_pyramid``        reduce, expand, bands, line windows in L0 and L3,
                       band FIFO, pass pacing, count and map requests
``mce_recon``          band-delay ring in L1 and L2, R1 lines in L3,
                       ``R1 = M1 + E(M2)``, ``out = M0 + E(R1)``, clamp
``mce_hist``           one per level: two bank macros, valid bits,
                       read-increment-write with forwarding, bank arbitration
``mce_sweep``          ``SWEEP_LANES`` x ``mce_sweep_lane``: excess, reciprocal,
                       clip, spread, running sum, normalize, mapping writes
``mce_blend``          one per level: tile and weights from position,
                       bilinear mix, sign, gain, saturation
``mce_egress``         pixels to beats, TUSER and TLAST, status packet,
                       skid buffer
=====================  ========================================================

Pixel stream (ingress to pyramid)
=================================

One pixel per transfer, ``in_valid`` and ``in_ready``. The pyramid paces
both passes through ``in_ready``.

==============  =====  ====================================================
Signal          Width  Meaning
==============  =====  ====================================================
``in_pixel``    14     pixel value (0 for a filled pixel)
``in_x``        10     column
``in_y``        10     line
``in_pass``     1      0 for pass one, 1 for pass two
``in_set``      1      configuration set of the frame
``in_first``    1      first pixel of the pass
``in_last``     1      last pixel of the pass
==============  =====  ====================================================

Count port (pyramid to ``mce_hist``, one per level)
===================================================

One update per transfer, ``cnt_valid`` and ``cnt_ready``. ``mce_hist``
takes at most one update every two clocks and holds ``cnt_ready`` low while
the level still belongs to the previous frame.

==============  =====  ====================================================
Signal          Width  Meaning
==============  =====  ====================================================
``cnt_x``       10     column at the level
``cnt_y``       10     line at the level
``cnt_value``   16     band (two's complement) or residual (unsigned)
``cnt_set``     1      configuration set
``cnt_last``    1      the level's last update of the frame
==============  =====  ====================================================

Map port (pyramid or recon to ``mce_blend``, one per level)
============================================================

One request per clock at most, ``map_valid`` with no backpressure. The
response comes exactly ``BLEND_LATENCY`` clocks later (``mce_pkg``), in
order, as ``map_out_valid`` and ``map_out_value`` (16-bit signed ``M_l``, or
``M2`` as a non-negative value). The requester issues requests for a level
only while that level's ``map_ready`` is high, and pulses ``map_done`` with
the level's last request of the frame, which releases the level's banks to
the next frame once the read has completed. Requests carry ``map_x``,
``map_y``, ``map_value`` and ``map_set`` as on the count port.

Output pixel stream (recon to egress)
======================================

One pixel per transfer, ``out_valid`` and ``out_ready``, in raster order,
with ``out_pixel`` (14 bits), ``out_set``, ``out_first`` (first pixel of the
frame), ``out_eol`` (last pixel of a line) and ``out_eof`` (last pixel of the
frame).

Configuration and status
========================

``mce_ingress`` loads configuration packets into the sets in strict
alternation, set 0 first after reset, and asks ``mce_seq`` whether the next
set is free. Every configuration packet, valid or not, takes a set. A set
whose packet had a ``size`` or ``config_length`` error carries no frame, and
``mce_egress`` sends its status packet when its turn comes. ``mce_egress``
serves the sets in the same alternation and reports each status packet sent,
which frees its set.

Module ports
============

The port lists of ``mce_banks`` (``mce_hist``, ``mce_sweep`` and ``mce_blend``
for all three levels), ``mce_ingress``, ``mce_seq`` and ``mce_egress`` are
fixed by their RTL headers. ``set_loaded`` is high while a set holds a
configuration that has not yet had its status packet sent.
``last_beat_sent`` pulses with the last pixel beat of a frame and
``status_sent`` with the last beat of a status packet.
