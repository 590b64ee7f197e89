==========================
mirano-mce specification
==========================

mirano-mce is the multiscale contrast enhancement engine of an infrared
surveillance and driver-vision processor. It is one flat ASAP7 block, top
module ``mce_top``, with about 50,000 standard cells and ten SRAM macros,
timed on one clock, ``clk_core``, at 943 ps (1.06 GHz). One instance serves
four 1024x768 sensors at 60 frames/s, frame by frame.

Each frame arrives twice on a 64-bit AXI4-Stream. Pass one builds tile
histograms of a three-level Laplacian pyramid. A sweep turns every tile
histogram into a clipped, equalized mapping. Pass two maps every band through
the bilinear blend of the four neighbouring tile mappings and rebuilds the
frame, which leaves on a second stream. Tile equalization follows "Image
Enhancement Algorithm and FPGA Implementation for High-Sensitivity Low-Light
Detection Based on Carbon-Based HGFET" (Electronic Materials 6(4), 2025),
section 2.3, with the pyramid, fixed-point and rounding rules below.

Processing
==========

All arithmetic is integer and exact unless a step names a shift. Every
scaling shift rounds half up, which for a signed value ``v`` and shift ``k``
is ``(v + 2**(k-1)) >> k`` with an arithmetic (floor) shift. The reference
model in ``model/`` is the executable form of this section and is bit-exact
with the RTL.

Levels and sizes
----------------

The frame is ``W`` pixels wide and ``H`` lines high. ``W`` is a multiple of
32 from 128 to 1024 and ``H`` a multiple of 32 from 64 to 768. Level ``l``
(0, 1 or 2) has ``W_l = W >> l`` and ``H_l = H >> l``. Every level is
divided into 8x8 tiles of ``TW_l = W_l / 8`` by ``TH_l = H_l / 8`` pixels,
and a tile holds ``N_l = TW_l * TH_l`` pixels.

Mirrored borders
----------------

An index ``i`` outside ``0 .. N-1`` of an axis of length ``N`` is mirrored
about the edge sample, which is not repeated: ``m(i) = -i`` for ``i < 0`` and
``m(i) = 2N - 2 - i`` for ``i >= N``. Every filter offset is at most 2, and
every axis has at least 16 samples.

Reduce
------

The binomial kernel is ``w = (1, 4, 6, 4, 1)`` at offsets -2 to +2.
``G0`` is the input frame (14-bit, 0 to 16383). For ``l`` = 0 and 1::

    S = sum over i, j in -2..2 of w[i] * w[j] * G_l[m(2y+i)][m(2x+j)]
    G_(l+1)[y][x] = (S + 128) >> 8

The sum is exact, so a separable vertical-then-horizontal implementation
gives the same result with no intermediate rounding.

Expand
------

``E(C)`` doubles a coarse image ``C`` of ``Hc`` by ``Wc`` samples along each
axis. Along one axis, a fine index ``2a`` takes coarse samples ``a-1, a,
a+1`` with weights ``1, 6, 1`` and a fine index ``2a+1`` takes samples ``a,
a+1`` with weights ``4, 4``. Coarse indices are mirrored on the coarse axis.
With ``S`` the two-dimensional weighted sum (weights multiply, so they add up
to 64)::

    E(C)[y][x] = (S + 32) >> 6

``C`` may be signed, and the shift is then arithmetic.

Bands and residual
------------------

::

    B0 = G0 - E(G1)        signed, -16383 .. 16383
    B1 = G1 - E(G2)        signed, -16383 .. 16383
    residual = G2          unsigned, 0 .. 16383

The histogram value is ``|B_l|`` for a band and ``G2`` for the residual.

Bin index
---------

With the level's bin shift ``s`` (0 to 15) and histogram value ``v``::

    bin = min(63, v)                         for s = 0
    bin = min(63, (v + 2**(s-1)) >> s)       for s > 0

The saturation keeps a rounded full-scale value (16383 at ``s`` = 8 gives
64) in bin 63.

Tile histograms
---------------

A pixel at line ``y`` and column ``x`` of level ``l`` belongs to tile row
``y / TH_l`` and tile column ``x / TW_l`` (integer division). Each tile
counts its pixels in 64 bins of 16 bits. The largest tile, 128 x 96 pixels at
level 0 of a 1024x768 frame, holds 12,288 pixels, so no count overflows.

Clip and cumulate
-----------------

Each level has a clip factor ``cf`` (8 bits, unsigned, four fraction bits,
so 48 is 3.0). For a tile with histogram ``h[0..63]``::

    limit  = (cf * N_l + 512) >> 10          clip factor times N_l over 64
    c[b]   = min(h[b], limit)
    excess = N_l - sum of c[b]
    share  = excess >> 6                      floor division by 64
    rest   = excess & 63
    h'[b]  = c[b] + share + (1 if b < rest else 0)
    cdf[b] = h'[0] + ... + h'[b]              cdf[63] = N_l

The excess is spread by a floor division, with the remainder added one each
to the lowest bins, so the clipped histogram sums to ``N_l`` exactly.

Normalization
-------------

The mapping is normalized against the first bin::

    D = N_l - cdf[0]
    R = floor(4095 * 2**14 / D)              the normalizing reciprocal
    map[b] = ((cdf[b] - cdf[0]) * R + 2**13) >> 14

When ``D`` is 0 every ``map[b]`` is 0. Because ``D * R`` is at most
``4095 * 2**14``, no mapping exceeds 4,095, and ``map[0]`` is 0.

Bilinear weights
----------------

A pixel takes the mappings of the four tiles whose centres surround it.
Along an axis with tile size ``T`` (``TW_l`` or ``TH_l``), pixel index ``p``
gives::

    u = 2p + 1 - T                           twice the offset from tile 0's centre
    if u <= 0:        k0 = k1 = 0, w1 = 0
    elif u >= 14T:    k0 = k1 = 7, w1 = 0
    else:             k0 = u / (2T), k1 = k0 + 1, r = u mod (2T)
                      Q  = floor(2**23 / T)
                      w1 = (r * Q + 2**15) >> 16  (0 .. 255)
    w0 = 256 - w1

Blend
-----

With ``m_yx`` the mapping at the pixel's bin of the tile in row ``k_y`` and
column ``k_x`` of the level (row weights ``wy0, wy1``, column weights ``wx0,
wx1``)::

    top = m_00 * wx0 + m_01 * wx1
    bot = m_10 * wx0 + m_11 * wx1
    V   = (top * wy0 + bot * wy1 + 2**15) >> 16      0 .. 4095

Each level has a gain ``g`` (10 bits, unsigned, six fraction bits, so 64 is
1.0)::

    A = (V * g + 32) >> 6
    M_l = sign(B_l) * A, saturated to -32768 .. 32767    bands, sign(0) = 0
    M2  = A, saturated to 0 .. 32767                      residual

Reconstruct
-----------

::

    R1  = M1 + E(M2), saturated to -32768 .. 32767
    out = M0 + E(R1), clamped to 0 .. 16383

Every stored line pixel (G0, G1, G2, B0, M0 and R1) fits 16 bits.

Streams
=======

Both streams carry four pixels per 64-bit beat, pixel ``i`` in bits
``16i+13 .. 16i``, leftmost pixel in lane 0. The input ignores bits 15 and 14
of each lane, and the output drives them low. ``tuser[1]`` marks a
configuration packet on the input and a status packet on the output.
``tuser[0]`` marks the first beat of a frame pass on the input and the first
beat of an output frame. ``tlast`` ends every line and every packet.

A frame on the input is one configuration packet, pass one (the ``H`` lines of
the frame) and pass two (the same ``H`` lines again). A line is ``W / 4``
beats. The output is the enhanced frame (``H`` lines of ``W / 4`` beats)
followed by one status packet.

Configuration packet
--------------------

Exactly three beats, ``tuser = 2'b10``, ``tlast`` on the third.

=====  ========  =============================================
Beat   Bits      Field
=====  ========  =============================================
0      15:0      frame width ``W``
0      31:16     frame height ``H``
0      47:32     frame tag
0      63:48     reserved, ignored
1      7:0       level 0 clip factor (U4.4)
1      11:8      level 0 bin shift
1      25:16     level 0 gain (U4.6)
1      39:32     level 1 clip factor
1      43:40     level 1 bin shift
1      57:48     level 1 gain
2      7:0       level 2 (residual) clip factor
2      11:8      level 2 bin shift
2      25:16     level 2 gain
=====  ========  =============================================

Other bits are reserved and ignored.

Status packet
-------------

Two beats, ``tuser = 2'b10``, ``tlast`` on the second.

=====  ========  =============================================
Beat   Bits      Field
=====  ========  =============================================
0      15:0      frame tag
0      31:16     error flags (table below)
0      39:32     ``SWEEP_LANES``
0      63:40     zero
1      31:0      frame cycles, from the first accepted pass-one beat
                 to the last pixel beat sent, saturating
1      47:32     pixel beats dropped after the previous configuration
                 packet and before this frame's, saturating
1      63:48     zero
=====  ========  =============================================

Error flags
-----------

====  =====================  =================================================
Bit   Name                   Set when
====  =====================  =================================================
0     ``size``               ``W`` or ``H`` is out of range or not a multiple
                             of 32
1     ``config_length``      a configuration packet does not end on its third
                             beat
2     ``line_length``        a line ends early, or its last beat has no
                             ``tlast``
3     ``start_in_frame``     ``tuser[0]`` on a beat that does not start a pass
4     ``start_missing``      the first beat of a pass has no ``tuser[0]``
5     ``config_in_frame``    a configuration packet arrives inside a pass
====  =====================  =================================================

Abandoned frames
----------------

A frame with a line, start or configuration error is abandoned at the
failing beat and completed internally. Every pixel that the frame is still
owed, in either pass, is taken as 0 and generated inside the block at the
pass rate while ``s_axis_tready`` stays low for pixel beats. The output frame
therefore keeps its full size and its line framing, and the model predicts it
from the two passes as received with the missing pixels set to 0. The status
packet then carries the error flags.

The failing beat is used as follows. The last beat of a short line (``tlast``
early) is used and the rest of the frame is filled. The last beat of a line
without ``tlast`` is used and the rest of the frame is filled. A beat with a
misplaced or missing ``tuser[0]`` is not used: the frame is filled from that
point and the beat is then dropped as a beat between frames. A configuration
packet inside a pass is not used by the abandoned frame: that frame is filled
and the packet is then taken as the next frame's configuration.

A configuration packet with a ``size`` or ``config_length`` error starts no
frame. It produces a status packet with its tag (beat 0 as received) and
flags, in order after the previous frame's output, and the pixel beats that
follow it are dropped until the next configuration packet. Beats of an
over-long configuration packet after the third are ignored up to its
``tlast``.

Pixel beats that arrive with no frame open are accepted, dropped and counted.

Reset
-----

``rst_core_n`` is asynchronous at the port and passes a two-stage
synchronizer. Every register with a reset then resets synchronously. A reset
clears all control state, empties every pipeline, drops both configuration
sets and marks every histogram word invalid. While the reset or its
synchronizer is active, ``s_axis_tready`` and ``m_axis_tvalid`` are low. A
reset in mid-frame abandons the frame without a status packet. The first
frame after a reset starts with a configuration packet, and pixel beats before
it are dropped and counted.

Ordering at shared resources
----------------------------

=============================================  ===============================
Case                                           Outcome
=============================================  ===============================
Consecutive level-0 updates to one bank word   Each update sees the previous
                                               one (forwarded); counts are
                                               exact
Sweep against pass-two reads of a bank macro   Reads of a macro wait until
                                               its sweep has written it
Band-delay writer against its reader           A write waits until the word's
                                               last read, in every phase,
                                               including the next frame's
                                               pass-one band FIFO
Configuration packet during the previous       Taken into the free
frame's drain                                  configuration set;
                                               ``s_axis_tready`` is low for
                                               it while neither set is free
Output backpressure while the next frame       The next frame continues until
streams in                                     it needs a line-memory word
                                               that the old frame has not read;
                                               it then stalls
Reset in mid-frame                             Both frames in flight are
                                               dropped with no status packet
=============================================  ===============================

Throughput
----------

In a sustained stream of frames a frame takes at most ``3*W*H +
48000/SWEEP_LANES`` cycles, measured from one frame's first pass-one beat to
the next frame's, when the output is never held. Pass one is accepted at one
pixel per clock for its first four lines and one pixel per two clocks after,
and pass two at one pixel per clock.
