==========================
mirano-mce specification
==========================

mirano-mce is the multiscale contrast enhancement engine of an infrared
surveillance and driver-vision processor. It is one flat ASAP7 block, top
module ``mce_top``, with about 70,000 standard cells and ten SRAM macros,
timed on one clock, ``clk_core``. In speed grade 1 the clock runs at 943 ps
(1.06 GHz), and one instance serves four 1024x768 sensors at 60 frames/s,
frame by frame. Speed grade 2 runs the same design at 870 ps (1.149 GHz) and
carries the four sensors at 120 frames/s (section Speed grades).

Each frame arrives twice on a 64-bit AXI4-Stream. Pass one builds tile
histograms of a three-level Laplacian pyramid. A sweep turns every tile
histogram into a clipped, equalized mapping. Pass two maps every band through
the bilinear blend of the four neighbouring tile mappings and rebuilds the
frame, which leaves on a second stream. Tile equalization follows "Image
Enhancement Algorithm and FPGA Implementation for High-Sensitivity Low-Light
Detection Based on Carbon-Based HGFET" (Electronic Materials 6(4), 2025),
section 2.3, with the pyramid, fixed-point and rounding rules below.

The ports, stream packets, errors, reset and the order of requests that meet
at one resource are specified in the document "mirano-mce interface".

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

With the sizes and clip factors above ``D`` is never 0. ``D`` is 0 only if
the limit reaches ``N_l - 1``, while the limit is at most about a quarter of
``N_l`` and ``N_l`` is at least 8, so the rule for ``D`` = 0 only completes
the definition.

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

An output pixel is clamped when its sum ``M0 + E(R1)`` lies below 0 or above
16383. A sum of exactly 0 or 16383 passes unchanged and is not clamped, and
the saturation of ``R1`` is not the output clamp. From release 1.2 the status
packet of a frame carries a clamp flag, set when at least one of the frame's
output pixels was clamped (document "mirano-mce interface", section Status
packet).

Reference model
---------------

``model/mce_model.py`` implements every step above as an importable function
(reduce, expand, bands, bin index, tile histograms, the clip-and-cumulate
sweep with its limit, excess, share, rest, cdf, ``D``, ``R`` and mapping,
bilinear weights, blend, gain, ``R1`` and the output) and
``process_frame(cfg, pass1_image, pass2_image)``, which counts the first image
and maps the second. ``frame_sums`` takes the same arguments and returns the
sums ahead of the output clamp, from which the clamp flag is taken. Run as a
program, it applies the stream rules of the interface document to a file of
input beats and writes the expected output beats::

    python3 model/mce_model.py --lanes 8 IN.hex OUT.hex

A beat file has one beat per line, 17 hex digits with no spaces. The first
digit is ``tuser[1]*4 + tuser[0]*2 + tlast`` and the other sixteen are
``tdata[63:0]``. The file ends with the line ``F0000000000000000``. Input and
output files use the same format. The model writes the frame cycles field of
every status packet as 0, because only the hardware knows it, and the
testbench masks that field. The model writes the clamp flag of release 1.2,
and a testbench built for release 1.1 expects 0 in that bit instead. A stream
that ends inside a frame gives no output for that frame.
``model/check_model.py`` compares the model with direct per-pixel sums, with
every error case of the interface document and with the clamp flag of frames
that clamp high only, low only and nowhere.

The model has no option for release 1.4 and needs none. The macro clock
gates change no output, so the model of release 1.2 and its checks serve
releases 1.3 and 1.4 unchanged.

Units and pipeline
==================

The unit split, the unit ports and the transfer rules between units are given
in the document "Units and interfaces". The rates below are the ones the
schedule needs.

=====================  =====================================  ==================
Unit                   Work                                   Rate
=====================  =====================================  ==================
``mce_ingress``        TUSER decode, configuration checks,    1 px/clk
                       pass tracking, zero fill
``mce_pyramid``        reduce, expand, bands, line windows,   1 px/clk at G0
                       ``R1`` lines
``mce_hist``           read-increment-write of bank words     level 0: 1 update
                                                              per 2 clk
``mce_sweep``          clip, spread, cumulate, normalize      1 tile row per
                                                              grant, about 340
                                                              clk at 4 lanes
``mce_blend``          tile selects, bilinear mix, gain       1 px/clk at
                                                              level 0
``mce_recon``          band-delay ring, ``R1``, output,       1 px/clk
                       clamp
``mce_egress``         beats, status packets, skid buffer     1 beat/clk
=====================  =====================================  ==================

Bank read data, line read data and every port are registered before any
logic, with the exceptions given in the section Port budgets. A map
request is answered exactly ``BLEND_LATENCY`` (8) clocks later.

Two loops are fixed by the architecture, because a loop cannot be pipelined.
A sweep lane closes each tile's running sum in one clock: one three-input
16-bit add of the running sum, the clipped count and the excess share, with
the remainder bit as carry-in, and a select that restarts the sum at bin 0. A
level-0 update reads its bank word in cycle 0, captures it in cycle 1, adds
one to the tile's field in cycle 2 and writes it back in cycle 3. Reads use
even cycles and writes odd ones. An update whose word is still in flight
takes the incremented word from the write register instead of the macro.

The sweep takes one tile row of one level per grant. It reads the row's 64
words once to clip and sum the counts, computes each tile's excess, share and
reciprocal, and reads the words again to write the mappings back. The excess
pass reads a word every ``8/SWEEP_LANES`` clocks and the mapping pass every
two clocks, and the reciprocals take 29 clocks a tile, so a row takes about
340 clocks at 4 lanes and 250 at 8. Requests are served oldest first, the
lower level first on a tie.

Memories
========

Histogram banks
---------------

Each level has two ``fakeram_256x128`` macros, one for even and one for odd
tile rows, owned by that level's ``mce_hist``. A word holds one bin of the
eight tiles of a tile row.

==========  ===========================================================
Item        Layout
==========  ===========================================================
Address     ``{tile_row / 2, bin}``, 2 + 6 bits
Field       tile column ``c`` in bits ``16c+15 .. 16c``
Pass one    16-bit count
Pass two    12-bit mapping in bits ``16c+11 .. 16c``, upper four bits 0
==========  ===========================================================

Each macro holds four tile rows of 64 bins, 256 words. A pixel's four
neighbouring tiles lie in tile rows ``k`` and ``k + 1``, which have opposite
parity, so one read of each macro at the pixel's bin gives all four. Near the
top and bottom edges both rows are the same tile row, read from one macro.

Counting runs line by line, and each tile row is swept as soon as counting has
left it. An update to tile row ``k`` waits before its read until row
``k - 2``, which shares its macro, has been swept. Each macro therefore holds
at most one tile row of counts at a time, and it keeps one valid bit per bin
(64 per macro) for that row in place of clearing its words. A word whose bit
is clear reads as zero counts. The bits of a macro are cleared when its row
has been swept, when the level is released and at reset.

==============  =========================================================
Phase           Port use of one level
==============  =========================================================
Counting        one read and one write every two clocks (level 0), reads
                on even clocks and writes on odd ones
Sweep of a row  the macro of that row, for the excess reads and then the
                mapping reads and writes, while counting goes on in the
                other macro
Mapping         one read of each macro every clock (level 0)
==============  =========================================================

Line memories
-------------

Four ``fakeram7_256x256`` macros hold 16 pixels of 16 bits per word. A line
window word holds four columns of four lines, so a window of four lines of
``W`` pixels takes ``W/4`` words. Lines that are only streamed (``M0``, the
band FIFO and ``R1``) hold 16 pixels of one line per word.

=======  ===============  ======================================  ======================  ============
Macro    Owner            Contents                                Words                   At W = 1024
=======  ===============  ======================================  ======================  ============
L0       ``mce_pyramid``  G0 window, four lines, shared by        ``[0, W/4)``            256
                          reduce and band 0
L0       ``mce_pyramid``  last three ``R1`` rows of a frame,      ``[256-3W/32, 256)``    96
                          when they fit above the next frame
L3       ``mce_pyramid``  G1 window, four lines of ``W/2``        ``[0, W/8)``            128
L3       ``mce_pyramid``  G2 window, four lines of ``W/4``        ``[W/8, 3W/16)``        64
L3       ``mce_pyramid``  ``R1``, two lines of ``W/2``, even      ``[256-W/16, 256)``     64
                          rows in the lower half
L1, L2   ``mce_recon``    pass two: band-delay ring of ``M0``,    all 512 words           512
                          word ``i`` in L1 if ``i mod 512`` is
                          below 256, else in L2
L2       ``mce_recon``    pass one: band FIFO, the last four      ``[0, W/4)``            256
                          band-0 lines
=======  ===============  ======================================  ======================  ============

Level 0 reads the G1 lines a second time for its expand, through a read-only
window on the same L3 words. At W = 1024 L3 has no spare word.

The ring depth follows from the output order. Output rows leave at one pixel
per clock in raster order, 12 lines behind the pass-two input, and an ``M0``
row is made 4 lines behind the input, so it waits exactly 8 lines. A ring of
7.5 lines (480 words) would let row 108 overwrite words 32 to 63 of row 100
before they are read. L0 and the ring have no spare word. The skew between
writer and reader is held in line-word registers beside each macro. A ring
write waits until the reader has fetched the word 512 places back, and the
pass-two front end stalls together with the reconstruct, so a hold on
``m_axis_tready`` can never let a write overtake an unread word.

The words in use per phase of a frame are as follows at W = 1024.

===================  ===================  ===========  ===================  ==================
Phase                L0                   L1           L2                   L3
===================  ===================  ===========  ===================  ==================
Pass one             G0 window, 256       none         band FIFO, 256, in   G1 and G2
                                                       its last four lines  windows, 192
Pass two             G0 window, 256       ring, 256    band FIFO read out   G1 and G2
                                                       by level 0, then     windows and
                                                       ring, 256            ``R1``, 256
Drain into the next  last three ``R1``    ring, read   ring, read out,      old ``R1``, 64,
frame's pass one     rows, 96, above the  out          then the next band   next windows
                     next G0 window                    FIFO                 below, up to 192
===================  ===================  ===========  ===================  ==================

Two frames overlap in the line memories as follows.

* The next frame's G1 and G2 windows end at word ``3W'/16``, 192 at most,
  and the old frame's ``R1`` lines start at ``256 - W/16``, 192 at least, so
  they never meet in L3.
* The last three ``R1`` rows of a frame (rows ``H/2 - 3`` to ``H/2 - 1``) go
  to the top of L0 only when the next frame's configuration packet is in and
  its G0 window fits below them (``W'/4 <= 256 - 3W/32``). The choice is made
  when level 1 of the pyramid first reaches those rows, and the rows go to L0
  only if level 0 is then still in the old frame's pass two. Each word is
  written once level 0 has passed it on its last line. Otherwise the rows stay in L3, where each waits for the output to
  release the line it replaces. A next frame whose G0 window would reach the
  rows in L0 waits for the reconstruct to finish the old frame before its
  pass one starts.
* The next frame's band FIFO occupies ring words that the old frame may still
  read, so its writes wait until the reconstruct has made the old frame's last
  output pixel. The next frame's ``M0`` comes only after level 0 has counted
  the band FIFO, so the two never meet in L2.

Schedule and throughput
=======================

In a sustained stream of frames a frame must take at most ::

    3*W*H + 48000/SWEEP_LANES

cycles, measured from one frame's first pass-one beat to the next frame's,
while the output is never held. The level-0 banks bound the period, because
counting takes ``2*W*H`` cycles and mapping ``W*H``. A frame runs as follows.

1. Pass one is accepted at one pixel per clock for its first four lines,
   because band 0 lags the input by four lines, and at one pixel per two
   clocks after. A level's first update of a frame waits 27 clocks while
   the level loads its configuration set and computes its tile bounds and weight
   steps.
2. Each tile row is swept as soon as counting has left it, so only the last
   tile row of each level waits for the end of counting.
3. The pyramid makes the bottom four lines of band 0 at one pixel per clock
   into the band FIFO, and level 0 counts them from there at one update per
   two clocks while pass two starts.
4. Pass two is accepted at one pixel per clock once the reconstruct has
   finished the previous frame and level 1 of the pyramid is free. Its band-0
   map requests wait until level 0 has counted the band FIFO and swept its
   last tile row.
5. Level 0 of the pyramid takes the next frame's pass one as soon as it has
   finished pass two. Level 1 first makes every remaining ``R1`` row of the
   old frame, and the next frame waits for it at its first coarse line.
6. Each bank level is released ``BLEND_LATENCY + 2`` clocks after its last
   map request, and the next frame's updates of that level wait until then.

The overhead over ``3*W*H`` therefore comes from the old frame's tail. A small
frame after a wide one waits at its band FIFO for the old output. A wide frame
after a wide one cannot take the last ``R1`` rows into L0, so level 1 ends the
old frame only as fast as the output frees L3, and the next frame's pass one
waits for level 1. Of the sweeps only the last tile row of each level comes
after counting, so eight lanes save little (233 clocks in the workload, none
for 1024-wide frames back to back).

``SWEEP_LANES`` takes 4 or 8, the values in the accepted range that divide the
eight tiles of a word. Five to seven lanes would take two clocks a word, as
four do, and sweep at the speed of four lanes.

The testbench's ``workload`` run streams frames of 1024 x 64 and 128 x 64
back to back with different configurations and prints
``FIGURE frame_overhead_cycles``, the largest, over its frames, of the cycles
from one frame's first pass-one beat to the next frame's, less ``3*W*H``. The
goal is ``frame_overhead_cycles * SWEEP_LANES`` at most 48,000. The figures
below were measured at commit 52a6bfd, the eight-lane rows with
``SWEEP_LANES`` changed in a copy of ``mce_pkg``.

==============================================  =====  =========  ============
Run                                             Lanes  Overhead   Times lanes
==============================================  =====  =========  ============
``workload``, worst frame (128 x 64 after       4      5,873      23,492
1024 x 64)
``workload``, worst frame                       8      5,640      45,120
Three 1024 x 64 frames, middle frame            4      8,394      33,576
The same                                        8      8,394      67,152
Line unit test, two 1024 x 64 frames            none   5,269
==============================================  =====  =========  ============

The run on three 1024 x 64 frames used the ``workload`` bench with its input
replaced, and is not among the bench's cases. The line unit test
(``tests/unit/lines``, run as ``check_lines.py`` with ``--width 1024 --height
64 --frames 2`` and no stalls) has the pyramid and the reconstruct alone, with
a count port that takes every second clock and map responses at the fixed
latency, so it leaves out the bank side. Its figure is the cycles between the
two pass-one starts that it prints, less ``3*W*H``. At 4 lanes every run meets the goal.
At 8 lanes 1024-wide frames back to back would miss it, which is one reason
for ``SWEEP_LANES`` = 4. The full 1024x768 frame is run by a longer test
outside the sign-off bench.

Clocking and reset
==================

The block has one clock, ``clk_core``, and one reset, ``rst_core_n``.

==========  ===========  ===========================================
Mode        Period       Conditions
==========  ===========  ===========================================
``func``    943 ps       ``scan_en`` = 0, setup at SS 0.63 V 100 C,
                         hold at SS and FF, 5% OCV, uncertainty 28 ps
                         setup and 8 ps hold
``shift``   5.0 ns       ``scan_en`` = 1
==========  ===========  ===========================================

The functional period in the table is grade 1's. Grade 2 runs mode ``func``
at 870 ps under the same conditions (section Speed grades).

``rst_core_n`` passes the two-stage synchronizer ``mce_sync``, and every
register with a reset then resets synchronously on ``rst``.

Six clock gates (ICG cells behind ``mce_clock_gate``) are placed in the RTL.

========================  ==========================  ============================
Gate                      Clock of                    Enabled
========================  ==========================  ============================
``mce_pyramid``           the whole unit              while a frame, queue, ``R1``
                                                      write or band FIFO read is
                                                      active, and 15 clocks after
``mce_recon``             the whole unit              while the output, map
                                                      responses or the band FIFO
                                                      move, and 15 clocks after
``mce_banks``, one per    count pipeline and blend    while the level counts, is
level                     of the level                mapped or is being released
``mce_sweep``             the sweep lanes             while a row is being swept
========================  ==========================  ============================

Every gate in the table is also enabled while ``rst`` is asserted, because
the gated registers reset synchronously and need clock edges to clear.
``scan_en`` is the test enable of every gate in the table. The synthesis adds
gates of its own for groups of 16 or more register bits that share an enable
(1,097 at commit 52a6bfd). It ties their test enable low, so the scan step
must connect it to ``scan_en`` as well, or mode ``shift`` would leave the
registers behind them without a clock. From release 1.4 every SRAM macro also
has a gate of its own (section Macro clock gates).

Macro clock gates
-----------------

With the define ``MCE_MACRO_CLOCK_GATE``, which the design descriptions of
release 1.4 set (section Speed grades), each of the ten SRAM wrappers
(``mce_sram_256x128`` and ``mce_sram_256x256``) clocks its macro through an
``mce_clock_gate`` of its own, so that a macro is clocked only in the cycles
in which it is read or written. One signal drives both the gate's enable and
the macro's ``ce_in``::

    access = (read | write) & ~scan_en

In mode ``func`` ``scan_en`` is 0, so ``ce_in`` is ``read | write`` as in
release 1.2, and the macro sees a rising edge in exactly the cycles of its
accesses, with the same ``we_in``, ``addr_in`` and ``wd_in`` as before. The
wrapper's read-data register and the owners' write-word registers keep their
clocks and are not behind the macro gate, so read data arrive in the same
cycle as before. The gates change no output, status field or latency, and no
port of the block.
Without the define the RTL is release 1.2's.

No macro may be clocked while ``scan_en`` is high, because the macros are
outside the chains and an edge in shift would write whatever the shifting
registers present. The design takes both measures against it. The wrapper
holds ``access`` low while ``scan_en`` is high, and the macro gate's test
enable is tied low, so neither input opens the gate in shift. The scan step
connects the test enable of every other gate to ``scan_en`` and leaves each
macro gate on a tie-low cell of its own, placed beside the gate. A macro gate
is not opened by the reset either, because a macro holds no reset state.

The enable of each macro gate is a new timing path from the access logic,
checked as a clock-gating check at the gate in both modes and both grades.
In mode ``shift`` ``scan_en`` holds it at 0.

Blend data gates
----------------

The same define gives each level's blend a gate of its own below the level
gate. The blend's data stages run on it, and the gate is on while ``rst`` is
asserted, a request enters the blend (``map_valid``) or any stage holds one
(any bit of the valid pipeline). The eight valid bits stay on the level
clock. When the gate is off no request is in the blend, so every data stage
would only reload what no later stage reads, and ``bank_read`` is already
0. ``scan_en`` is the gate's test enable, as for the gates of the units.

Clock tree
----------

The tree's buffers are SLVT, and the clock gates are swapped to their SLVT
form before it is built. The constraints derate every cell and wire by 5%
on each side, and the part of the tree that a path's two clocks do not share
is charged on both, so the tree is kept short. An LVT tree reached the
registers 347 to 442 ps after the pin at SS, and the SLVT tree 227 to 294 ps
(run record "SLVT clock tree").

Macro clock and hold
--------------------

The fakeram views are typical only, so their checks take a 10% derate. At FF
the hold need at every macro input outgrows what a scan flop gives.

=================================================  ========
Item                                               ps
=================================================  ========
Hold of a fakeram input                            50
Derated by 10% for the typical-only view           55
Plus 8 ps hold uncertainty                         63
Scan flop clock to output at FF                    35 to 48
=================================================  ========

The six 256x128 macros have 138 inputs each and the four 256x256 macros 266,
so 1,892 inputs would need 15 to 28 ps each from buffers, about five buffers
an input. The macros' clock pins therefore sit on the register tree and are
clocked 30 to 40 ps ahead of their slice registers at FF. The setup paths into the
macros have about 400 ps of slack at SS and can afford the lost time. Up to
5,000 hold buffers are budgeted in the slice channels for what remains.
These figures rest on a typical-only macro model and are estimates.

A macro clock gate (section Macro clock gates) is an ``ICGx4_ASAP7_75t_SL``
placed beside its macro's clock pin. It takes the macro pin's place on the
register tree, so that it heads the macro's branch and its own delay is taken
out of the tree above it, and the macro's clock pin still arrives 30 to 40 ps
ahead of its slice registers at FF.

Port budgets
============

Every budget is counted from the mean clock arrival at the port registers.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
3.0 fF.

=====================================  =====  =======================  ========
Ports                                  Mode   Constraint               Budget
=====================================  =====  =======================  ========
``s_axis_tdata``, ``s_axis_tuser``,    func   input delay              380 ps
``s_axis_tlast``, ``s_axis_tvalid``
``s_axis_tready``                      func   output delay             420 ps
``m_axis_tdata``, ``m_axis_tuser``,    func   output delay             400 ps
``m_axis_tlast``, ``m_axis_tvalid``
``m_axis_tready``                      func   input delay              470 ps
``scan_in``                            shift  input delay              1.0 ns
``scan_out``                           shift  output delay             1.0 ns
``scan_en``                            shift  input delay              1.0 ns
=====================================  =====  =======================  ========

``m_axis_tready`` has the longest input delay because it passes through the
stream switch's arbiter. Every port is registered at the block edge, with
three exceptions. ``m_axis_tready`` passes one gate to the load enable of the
output registers and their skid register. ``s_axis_tready`` and
``m_axis_tvalid`` leave their registers through one gate each, whose other
input is ``rst`` from the synchronizer's second stage, so that both are low
from the first edge at which ``rst`` holds (interface document, section
Reset). That path starts at the synchronizer and crosses the reset's buffer
tree, and it is timed against the same output budgets. ``rst_core_n`` enters
only the synchronizer.

Speed grades
============

The block is built in two speed grades from the same RTL and testbench.
Grade 1 is the block of releases 1.0 to 1.2. Grade 2 runs release 1.2's
function at a shorter period, so that one instance carries four 1024x768
sensors at 120 frames/s. It drops into grade 1's place in the processor.
Release 1.4 adds the macro clock gates to both grades.

=====  ===========  ==================  ===========  =====  ===============
Grade  Releases     Period in ``func``  Sensors      Load   Sign-off level
=====  ===========  ==================  ===========  =====  ===============
1      1.0 to 1.2,  943 ps (1.06 GHz)   4 x 60/s     0.536  ``mce``
       1.4
2      1.3, 1.4     870 ps (1.149 GHz)  4 x 120/s    0.989  ``mce_sg2``
=====  ===========  ==================  ===========  =====  ===============

Grade 1 is configured by ``signoff/mce.toml`` and grade 2 by
``signoff/mce_sg2.toml``, which includes the locked limits of
``signoff/mce_sg2.limits.toml``. ``make GRADE=2`` builds grade 2 and
``make`` without it grade 1. Both grades shift at 5 ns in mode ``shift``.

The make variable ``LOW_POWER`` chooses the release and is 1 unless set. At
1 each grade is built as release 1.4 from a design description of its own,
``designs/mce_low_power.json`` for grade 1 and
``designs/mce_sg2_low_power.json`` for grade 2. Both name release 1.2's RTL
files and the eleven runs of its testbench with the defines
``MCE_CLAMP_FLAG`` and ``MCE_MACRO_CLOCK_GATE``. With ``LOW_POWER=0`` make
builds releases 1.0 to 1.3 byte for byte, grade 2 from
``designs/mce_sg2.json``, which names the same files and runs with
``MCE_CLAMP_FLAG`` alone.

Load
----

The load is the share of the instance's time that the four sensors take. A
1024x768 frame has 786,432 pixels and takes three cycles a pixel plus its
overhead, and the worst frame overhead that the testbench's ``workload`` run
measures at four sweep lanes is 8,746 cycles. A frame therefore takes
3 x 786,432 + 8,746 = 2,368,042 cycles. Four sensors at 60 frames/s ask for
240 frames a second, which loads grade 1 at 2,368,042 x 240 x 943 ps = 0.536.
At 120 frames/s they ask for 480, which loads grade 2 at
2,368,042 x 480 x 870 ps = 0.989.

At 870 ps, 480 frames a second leave 2,394,636 cycles for each frame, which
is 26,594 cycles more than the worst frame takes. The ``workload`` run
measures the overhead with ``m_axis_tready`` always high, so these 26,594
cycles are all the stall that the output switch's arbiter may add to a frame
at 120 frames/s. Grade 2's sign-off holds the load by the goal
``load_4x120fps`` at most 1.0, beside the goal ``frame_overhead`` (the worst
overhead times ``SWEEP_LANES``) at most 48,000 that both grades keep.

What both grades share
----------------------

Grade 2 keeps the RTL and the testbench, ``SWEEP_LANES`` at 4 and the ten
macros. It keeps the outline of 354.24 x 177.12 um, the pin sides and the pin
order, which its sign-off holds by a frozen check against the final DEF of
release 1.2. It also keeps the macro row and channel plan, the slot-map
script, the spare pool's rule (clusters of 26 cells on a 36 um grid over
the logic, so that the logic where a cluster may stand lies within 30 um of
one) and the eight scan chains.
The rule gives grade 1's placement 780 spare cells in 30 clusters and grade
2's (layout S9) 858 in 33.

The constraint files ``constraints/func.sdc``, ``constraints/shift.sdc`` and
``constraints/flow.sdc`` serve both grades. They take the functional period
from the variable ``MCE_PERIOD_PS``, which is 943 when it is not set. The
other targets are the same in both grades: the port budgets in ps (section
Port budgets), 28 ps of setup and 8 ps of hold uncertainty, 5% OCV, static IR
drop within 2%, signals on M1 to M7 and the supply pins on M9, SLVT at most
28% of cells, the chains within 5% of each other and 95% of the sliced
registers within one row of their slots.

What differs
------------

============================  ======================  =========================
Item                          Grade 1                 Grade 2
============================  ======================  =========================
Port registers within 5% of   47.2 ps                 43.5 ps
the period of their mean
Slot map                      ``flow/slot_map.txt``   ``flow/slot_map_sg2.txt``
============================  ======================  =========================

Limits that the project sets as a share of the period scale with it. The
implementation of grade 2 may also choose its own synthesis target, Vt mix,
sizing and repair margins. Because the order of the slices in a channel may
change, grade 2 writes its own slot map with the same script, and its slot
check and its hand-off use that map.

The port budgets are the stream switch's delays, so they stay in ps, and the
time left inside the block shrinks with the period. After the budget and the
28 ps setup uncertainty the block keeps:

=====================================  ===================  =========  =========
Ports                                  Budget               At 943 ps  At 870 ps
=====================================  ===================  =========  =========
``s_axis_tdata``, ``s_axis_tuser``,    input delay 380 ps   535 ps     462 ps
``s_axis_tlast``, ``s_axis_tvalid``
``s_axis_tready``                      output delay 420 ps  495 ps     422 ps
``m_axis_tdata``, ``m_axis_tuser``,    output delay 400 ps  515 ps     442 ps
``m_axis_tlast``, ``m_axis_tvalid``
``m_axis_tready``                      input delay 470 ps   445 ps     372 ps
=====================================  ===================  =========  =========

The chip balances its clock tree against the block's insertion delay, so
grade 2 keeps the mean clock arrival at its port registers at SS within
10 ps of grade 1's, which is 273.3 ps on layout S8. ``make GRADE=2
check-ports`` holds this bound, and ``make GRADE=2 check-ports-cases`` shows
the check failing against a reference mean 25 ps later. Both grades' means at
SS and FF are given in the document "Integration notes", section Speed
grade 2.

Fixed paths
-----------

The two loops of section Units and pipeline are never retimed in grade 2:
each tile's running sum closes in one clock, and a level-0 update reads,
increments and writes back its word within four clocks. A five-clock update
would write in the cycle of the next update's read, and a two-clock sum would
halve the rate of every lane. If either loop cannot close at 870 ps, the
period of grade 2 is the one that the two loops allow.

Scan
====

Full scan stitches every flop into eight chains, ``scan_in[i]`` to
``scan_out[i]``. The longest chain is at most 5% longer than the shortest.
In mode ``shift`` ``scan_en`` is 1, every clock gate of the units is open
through its test enable, and the chains shift at 200 MHz. The SRAM macros are
not on the chains, and from release 1.4 they are not clocked in shift
(section Macro clock gates).

From release 1.4 the chains are ordered again once the clock tree is built.
Each chain keeps its flops and its ports, and its flops are put in the order
of the tree, so that neighbours in a chain share as much of their clock path
as placement allows and their shift paths need fewer hold buffers.

Floorplan
=========

The outline follows from the area at 53% starting utilization. The flow
takes the area from the synthesized netlist after the scan flops are swapped
in, so the figures below are those of layouts S5 and S6 (the synthesis of commit
e2eef1a).

=====================================================  ===========
Item                                                   um2
=====================================================  ===========
Six ``fakeram_256x128``, 16.72 x 84 um                 8,427
Four ``fakeram7_256x256``, 33.25 x 84 um               11,172
Standard cells with scan flops                         12,954
Total placed area                                      32,553
Core at 53%                                            61,420
=====================================================  ===========

A 2:1 rectangle of 61,420 um2 is 350.5 x 175.2 um. The height is rounded up
to 177.12 um, a whole number of 2.16 um steps, so that the macro pins stay on
M4 tracks, and the core is 354.24 x 177.12 um. The die is the core, with the
pins on its edge, so its area is 62,743 um2 against the limits' goal of at
most 62,750 um2. The next height step would give 64,283 um2, so the outline
cannot grow, and the macro row may take no more of its width. The netlist then fills 51.9%
of it, 1.1 points under 53% because of the rounding. The macros keep 0.5 um
of halo on their long edges and 1.08 um on their short edges. The plan
assumed 7,500 um2 of standard cells and a core of about 320 x 160 um.

The ten macros stand unrotated in one row along the north edge, flush with
it, with one vertical alignment so that bit ``i`` of every word of one macro
type lies at the same height. Their pins lie on one 84 um edge (M4), so the
macros are mirrored in pairs facing a shared slice channel, and back-to-back
edges touch, so that each macro's halo there lies over its neighbour. West to east the row is L0, L3, the level-0 bank pair,
the level-1 pair, the level-2 pair, L1 and L2. Each channel holds its macros'
word registers and hold buffers in bit slices at the pin heights, placed by
script from a slot map.

A word register is a register on a macro port: the read-data register of the
wrapper, whose D is the macro's ``rd_out`` bit, or a write-word register that
reaches ``wd_in`` through the write select alone. These are the sliced
registers. Each takes a free site in the channel row at its pin's height,
which is its slot, or the nearest row with room.

The L0/L3 channel also holds line words behind the read-data registers: the
current and next words of the G0, G1, G2 and expand windows (1,984) and the
head words of the three ``R1`` readers (762). These are shift registers in
bit order, so bit ``i`` loads from read bit ``i`` and only the lowest bits
leave the channel. Each takes a site beside the read-data register of the
bit that feeds it, in the same row where there is room. A reader word fed
from both macros goes to the side that holds fewer. The other line words
(the rest of the ``R1`` readers, and the ring and band readers of L1 and L2)
are placed with their logic, because the channel rows have no room for them
(run record "Channel slicing", runs P19 to P21).

==============================================  ========
Row item                                        um
==============================================  ========
Macros, 6 x 16.72 + 4 x 33.25                   233.3
L0/L3 channel, with the window and head words   53.8
Level-1 pair channel, with the sweep's buses    24
Level-0 and level-2 pair channels, L1/L2        3 x 14
Row                                             353.1
==============================================  ========

There are 3,584 word registers, 1,536 of them in the L0/L3 channel and 768
in the L1/L2 channel, and 2,746 line words in the L0/L3 channel, so 6,330
registers fill the channels. A channel row of 0.27 um faces about 1.9 bits
of each macro of a pair, so every register per bit takes about 2.5 um of
row. The line words fill about 61% of a 53.8 um row beside the read pins.
The first layouts sliced every register up to four cells behind the pins
into a 28 um channel (9,514 in all, 5,546 in the L0/L3 channel), and
detailed routing did not close at its mouth (run records "First routing"
and "Channel slicing"). Shared 128-bit read and write buses of the sweep
cross the macros from all three bank pairs on M6 and come down the level-1
pair's channel on the vertical layers, so that channel is 24 um. The macro
row takes all but 1.1 um of the core width, which the halos at its two ends
keep.

Sweep lanes
-----------

The sweep has a fence south of the level-1 pair, as wide as the pair
(57.44 um) and as tall as the sweep's cells need at 55% density (41.92 um in
layout L1, from 50.12 to 92.04 um). Its top edge is the pair's halo. The four
lanes stand side by side in it, lane 0 to the west, each 14.36 um wide, and
their tile fields are placed by script in bit slices. Every field of a tile
is a column of its bits, and the two tiles of a lane put their columns of one
field next to each other. The columns are 1.436 um wide, so one bit row of a
lane holds ten scan flops (1.35 um each) with a site or two between them.

======  ==============  ====  ===============================================
Column  Register        Bits  Row of bit ``i``, counted from the band's foot
======  ==============  ====  ===============================================
1, 2    ``first``       12    ``3*i``
3, 4    ``reciprocal``  26    ``floor(i*48/26)``
5, 6    ``sum``         16    ``3*i``
7, 8    ``share``       10    ``3*i``
9, 10   ``rest``        6     ``3*i``
======  ==============  ====  ===============================================

The odd column of each pair is tile 0 of the lane and the even column tile
1, so lane ``k`` holds tiles ``2k`` and ``2k+1``. The bits rise with their
index as the pins of a tile's field rise on the macro face, but the rows
cannot lie at the pins' heights, which are all north of the fence. The band
is 48 rows (12.96 um) tall and ends one halo under the pair. Bit ``i`` of a
field lies three rows above bit ``i-1``, so the bits of one weight of
``sum``, ``share``, ``rest`` and ``first`` share a row, and the 26 reciprocal
bits spread evenly over the same 48 rows. The slot map lists a ``lane`` slot
for each of the 560 bits, and the slot check counts them with the 6,330
channel registers, 6,890 in all. The lanes' write-word registers are word registers and sit in
the level-1 pair channel at their ``wd_in`` pins.

The lanes' control, the words that a lane shares between its tiles (clipped
count, excess, first cdf, divisor, remainder and the multiplier stages), the
sweep's read word, its request, address and pipeline registers, and all the
logic are left to global placement, which fills the rest of the fence
around the slices (run record "Lane slicing").

Data flows west to east. The input stream on the south-west edge feeds the
ingress and pyramid below L0 and L3, the bands rise to the banks, and the
reconstruct below L1 and L2 feeds the output stream on the south-east edge.

Line macros on the edges
------------------------

The floorplan above is the macro plan ``row`` of the flow's settings, and
the default. A second plan, ``sides``, was tried to slice every line word
and was not adopted (run record "Line macros on the edges"). It stands L3
over L0 on the west edge and L1 over L2 on the east edge, each stack flush
with the north edge and its short edge, with the pin faces toward the core
and the lower macro of each stack mirrored north to south. The bank pairs
keep their row and channels, centred alone. Each stacked macro's slices take
the core rows beside its face, 55 um deep in the west and 36 um in the east,
at half of a row. The west pins sit under the west stack at 0.384 um pitch.
On global routes it left 12.4% of the die over capacity and missed setup by
696 ps, because every reader word loads from both macros of its pair and the
read pins of a face cannot carry the wiring of every word behind them.

Pins
----

Both streams and ``clk_core`` are on the south edge (139 pins), in the pin
order of the abutting stream switch. The input stream takes the west half and
the output stream the east half, and ``clk_core`` sits at the centre.
``rst_core_n`` and the 17 scan pins are on the west edge (18 pins).

Power and layers
----------------

Signals use M1 to M7, and M8 and M9 carry the chip grid. The grid has M1
rails, M2, M5 and M6 straps, M5 straps over the macros to reach their M4
supply stripes, and M7, M8 and M9 straps. The block's supply pins are on M9,
where the chip grid lands. Static IR drop is at most 2% of the supply per
rail, with each 256x256 macro at 1.5 mW and each 256x128 macro at 1.0 mW
(12 mW of macros in all). SLVT cells are at most 28% of all cells.

Cell budget
===========

The synthesis (``make synth``) counts cells by unit. The table compares the
plan with the synthesis at commit 52a6bfd, at the built ``SWEEP_LANES`` of 4
and, in a copy of ``mce_pkg``, at 8, and with the synthesis of CI's run at
commit e2eef1a, after the blend and sweep stages were split for timing. Cell
counts include the macros, one cell each, and exclude scan and hold buffers.

=========================================  ========  ==========  ==========  ==========
Unit                                       Planned   8 lanes     4 lanes     e2eef1a
=========================================  ========  ==========  ==========  ==========
Ingress, egress, sequencer, reset, gates   4,000     3,427       3,424       3,412
Pyramid with line-word registers           13,000    26,643      26,704      26,667
Tile histograms with bank-word registers   5,000     11,407      11,190      11,248
Sweep, 8 lanes of about 1,500              12,000    12,299      7,883       7,936
Blend, three levels                        9,000     9,867       9,853       11,995
Reconstruct                                7,000     10,474      10,476      10,409
Total                                      50,000    74,117      69,530      71,667
=========================================  ========  ==========  ==========  ==========

``SWEEP_LANES`` is 4, the setting nearest the planned 50,000. The first full
synthesis (commit 3964545) gave 74,552 cells at 8 lanes and 70,550 at 4. At 4
lanes the sweep is 31% above the 6,000 that four lanes of 1,500 would take.

The planned size is therefore corrected to the measured one: about 72,000
cells at ``SWEEP_LANES`` = 4, for the reasons below. The sign-off limits hold
a ceiling of 100,000 cells on the synthesized count, twice the original
estimate, because synthesis settings alone move the count by half. The
ceiling is not a planned size, and the design is judged against the
corrected plan.

Three units are more than a third above the plan.

* The pyramid has 26,704 cells against 13,000 (+105%). It holds 9,784
  registers, of which about 5,550 bits are line words in flight: a current,
  a next and a write-back word in each of the G0, G1 and G2 windows (2,304),
  two words in the read-only expand window (448), seven words in the three
  ``R1`` readers (1,792), the ``R1`` writer (496) and the read registers of
  L0 and L3 (512).
* The tile histograms have 11,190 cells against 5,000 (+124%). Each level
  holds 853 registers: two 128-bit read registers, the 128-bit write
  register, 128 valid bits and the tile bounds and weight steps, besides the
  eight 16-bit incrementers and the 128-bit port selects between counting,
  sweep and blend.
* The reconstruct has 10,476 cells against 7,000 (+50%). It holds 4,353
  registers, of which 2,816 bits are line words: six words in the ring reader
  (1,536), two in the band FIFO reader (512), the ring writer (256) and the
  read registers of L1 and L2 (512).

Registers dominate across the block. There are 20,312, all of them
``DFFHQN`` flops, the kit's flops that have a scan twin. These have an
inverted output alone, so most registers carry an inverter (16,588 inverters
in the netlist). The netlist also holds 1,103 clock-gate cells. Layout adds
hold buffers at the macro inputs.

Sign-off level
==============

Speed grade 1 is signed off as one flat level, ``mce``, configured by
``signoff/mce.toml`` with the locked limits of ``signoff/mce.limits.toml``,
in modes ``func`` and ``shift``. Speed grade 2 is the level ``mce_sg2`` in
the same modes (section Speed grades). The block has no hardened partition,
so flat timing across a hierarchy is the level's own timing, and the
sign-off run times it.

Releases 1.0 to 1.3 stay buildable byte for byte with ``LOW_POWER=0``
(section Speed grades). The sign-off of releases 1.0, 1.1 and 1.2 is
repeated from a clone of the release commit beside the lock folder as it was
at that release, or from the current tree with ``signoff/mce_release_1_2.toml``
and ``signoff/mce_sg2_release_1_3.toml``, which read layouts S8 and S9 for the
same levels (``make LOW_POWER=0 signoff`` and ``make GRADE=2 LOW_POWER=0
signoff``).

RTL freeze
==========

The RTL is frozen at commit 9ab6550. Its logic last changed at e2eef1a (the
blend and sweep stages split for timing after placement), and 9ab6550 only
adds a comment to ``mce_pkg``. From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.
