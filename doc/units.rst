=====================
Units and interfaces
=====================

The block is built from the units below, wired together in ``mce_top``. Every
unit runs on ``clk_core`` or on a branch of it gated by ``mce_clock_gate``,
and every register with a reset takes the synchronous, active-high ``rst``
from ``mce_sync``. Configuration sets come from ``mce_seq`` as
``frame_cfg_t cfg_set [2]`` (``mce_pkg``) and are constant while a frame that
uses them is in flight.

=====================  ==================================================  ==================
Unit                   Contents                                            Macros
=====================  ==================================================  ==================
``mce_top``            ports, unit wiring, scan ports                      none
``mce_sync``           two-stage reset synchronizer                        none
``mce_ingress``        port registers and four-entry input buffer, TUSER   none
                       decode, configuration packets, pass tracking, beat
                       to pixel serializer, zero fill of abandoned frames
``mce_seq``            configuration sets, error flags, frame cycle and    none
                       dropped-beat counters, set release after status
``mce_pyramid``        two level engines (``mce_pyr_level``), reduce,      L0, L3
                       expand, bands, G0, G1 and G2 windows, ``R1`` store
                       with its three readers and writer, band FIFO
                       drain, count and map request queues
``mce_recon``          band-delay ring of ``M0``, band FIFO,               L1, L2
                       ``R1 = M1 + E(M2)``, ``out = M0 + E(R1)``, clamp
``mce_banks``          the three ``mce_hist``, ``mce_sweep`` and the       the six banks
                       three ``mce_blend``, and the level clock gates
``mce_hist``           one per level: valid bits, read-increment-write     its level's two
                       with forwarding, tile geometry, bank port select,   banks
                       sweep requests, level state
``mce_sweep``          ``SWEEP_LANES`` x ``mce_sweep_lane``: excess,       none
                       reciprocal, clip, spread, running sum, normalize,
                       mapping writes
``mce_blend``          one per level: tile and weights from position,      none
                       bilinear mix, sign, gain, saturation
``mce_egress``         pixels to beats, TUSER and TLAST, status packet,    none
                       output skid register
=====================  ==================================================  ==================

Clock gates
===========

``mce_pyramid`` and ``mce_recon`` each gate their whole unit, enabled while
anything in the unit is active and for 15 clocks after, so that reads in
flight land. ``mce_banks`` gates the count pipeline and the blend of each
level while the level counts, drains its count pipeline, is mapped or is
being released. ``mce_sweep`` gates its lanes while a row is swept. Every
gate is enabled during reset, and ``scan_en`` is its test enable.

From release 1.4 each memory wrapper also gates its own macro (section Memory
wrappers). Such a gate opens only for the macro's accesses. Reset does not
open it, and its test enable is tied low.

Memory wrappers
===============

Each macro sits in a wrapper, ``mce_sram_256x128`` for a bank and
``mce_sram_256x256`` for a line memory, on its owner's clock. The banks in
``mce_hist`` run on ``clk_core``, L0 and L3 on the pyramid's gated clock, and
L1 and L2 on the reconstruct's.

==============  ========  ===  ================================================
Signal          Width     Dir  Meaning
==============  ========  ===  ================================================
``clk``         1         in   the owner's clock
``scan_en``     1         in   with ``MCE_MACRO_CLOCK_GATE`` only
``read``        1         in   read the word at ``addr``
``write``       1         in   write ``write_data`` at ``addr``
``addr``        8         in   word address
``write_data``  128, 256  in   word to write
``read_data``   128, 256  out  word read, from a register on ``clk``
==============  ========  ===  ================================================

``read_data`` takes the word two clocks after the read and holds it until the
next read. A cycle with both ``read`` and ``write`` is a write, and
``read_data`` keeps its value.

With the define ``MCE_MACRO_CLOCK_GATE`` the wrapper also holds an
``mce_clock_gate`` on ``clk`` that clocks the macro alone. The gate's enable
and the macro's ``ce_in`` are both ``access = (read | write) & ~scan_en``,
and the gate's test enable is tied low, so the macro is clocked only in the
cycles of its accesses and never while ``scan_en`` is high. The read-data
register stays on ``clk``, so the wrapper behaves at its ports as without the
define. The bank wrappers take ``scan_en`` from ``mce_banks`` through
``mce_hist``, which gains a ``scan_en`` input under the define, and the line
wrappers take it from ``mce_pyramid`` and ``mce_recon``.

Configuration and status
========================

``mce_ingress`` loads configuration packets into the sets in strict
alternation, set 0 first after reset. Every configuration packet, valid or
not, takes a set. A set whose packet had a ``size`` or ``config_length``
error carries no frame, and ``mce_egress`` sends its status packet when its
turn comes. ``mce_egress`` serves the sets in the same alternation and moves
to the next set only after ``status_sent``, which frees the set just served.

Ingress to sequencer
--------------------

=======================  =====  ====  =============================================
Signal                   Width  From  Meaning
=======================  =====  ====  =============================================
``cfg_free``             1      seq   the set that the next packet loads is free
``cfg_load``             1      ing   one-clock pulse, a packet is complete
``cfg_data``             103    ing   ``frame_cfg_t`` of the packet, valid with
                                      ``cfg_load``
``cfg_errors``           6      ing   ``size`` and ``config_length`` flags of the
                                      packet
``cfg_dropped``          16     ing   pixel beats dropped before the packet
``frame_start``          1      ing   pulse two clocks after the port transfer of
                                      a frame's first pass-one beat
``frame_start_set``      1      ing   set of that frame
``frame_error``          1      ing   pulse, a frame is abandoned
``frame_error_set``      1      ing   set of that frame
``frame_error_flags``    6      ing   flag of the failing beat
=======================  =====  ====  =============================================

The ingress follows the packet framing at the port registers, ahead of its
input buffer, so ``frame_start`` marks the port transfer even while the beat
waits in the buffer. A start that comes before its packet's ``cfg_load`` is
kept aside by the sequencer and joined to the set when it loads. A frame
abandoned before its first pass-one beat takes no later start, so its frame
cycles stay 0.

Sets and status
---------------

=======================  ======  ============================  =====================================
Signal                   Width   Between                       Meaning
=======================  ======  ============================  =====================================
``cfg_set``              2 sets  seq to pyramid, banks,        the configuration of each set
                                 recon, egress
``set_loaded``           2       seq to pyramid, egress        set holds a packet whose status
                                                               packet has not been sent
``set_status_only``      2       seq to egress                 the set carries no frame
``set_errors``           2 x 6   seq to egress                 error flags of the set
``set_cycles``           2 x 32  seq to egress                 frame cycles, saturating
``set_dropped``          2 x 16  seq to egress                 dropped pixel beats
``last_beat_sent``       1       egress to seq                 pulse, the clock after the port
                                                               transfer of a frame's last pixel beat
``last_beat_set``        1       egress to seq                 set served
``status_sent``          1       egress to seq                 pulse, the clock after the port
                                                               transfer of a status packet's last beat
``status_set``           1       egress to seq                 set served
=======================  ======  ============================  =====================================

The pyramid uses ``set_loaded`` of the next set to decide where the last
three ``R1`` rows of a frame go (specification, section Line memories).

Pixel stream (ingress to pyramid)
=================================

One pixel per transfer, ``in_valid`` and ``in_ready``, in raster order, pass
by pass. The pyramid paces both passes through ``in_ready`` and checks the
position of every pixel against its own.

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

Count ports (pyramid to banks, one per level)
=============================================

One update per transfer, ``cnt_valid`` and ``cnt_ready``. The pyramid sends
every update of a level from a queue of two entries. Level 0 takes its last
four lines from the band FIFO in pass one.

==============  =====  ====================================================
Signal          Width  Meaning
==============  =====  ====================================================
``cnt_x``       10     column at the level
``cnt_y``       10     line at the level
``cnt_value``   16     band (two's complement) or residual (unsigned)
``cnt_set``     1      configuration set, taken from the first update only
``cnt_last``    1      the level's last update of the frame
==============  =====  ====================================================

Updates of a level must arrive line by line, never returning to a tile row
that counting has left. An assertion in ``mce_hist`` checks it, because each
tile row is swept as soon as counting has left it. ``cnt_ready`` is low:

* on every odd clock, so a level takes at most one update every two clocks,
* while the level still belongs to the previous frame,
* for 27 clocks from the level's first update of a frame, while the level
  captures the update's set and computes its tile bounds and weight steps,
* while an update to tile row ``k`` waits for row ``k - 2``, in the same
  macro, to be swept.

The level takes its clip factor, bin shift, gain and sizes from the set
captured at the first update, for counting, the sweep and the blend.

Map ports (pyramid to banks, one per level)
===========================================

One request per clock at most, ``map_valid``, which the pyramid raises only
while the level's ``map_ready`` is high. ``map_ready`` rises once all eight
tile rows of the level have been swept. Requests leave from registers and
are held while the level is not ready.

==============  =====  ====================================================
Signal          Width  Meaning
==============  =====  ====================================================
``map_x``       10     column at the level
``map_y``       10     line at the level
``map_value``   16     band (two's complement) or residual (unsigned)
``map_set``     1      configuration set, which must equal the level's
``map_done``    1      the level's last request of the frame, counted only
                       with ``map_valid``
==============  =====  ====================================================

Each request is answered exactly ``BLEND_LATENCY`` clocks later (8, in
``mce_pkg``), in order, as ``map_out_valid`` and ``map_out_value`` (16-bit
signed ``M_l``, or ``M2`` as a non-negative value). The responses go to
``mce_recon``, not back to the pyramid. Level 0 requests ``M0`` for every
band-0 pixel and level 1 ``M1`` for every band-1 pixel. Level 2 requests
``M2`` again for every ``R1`` row that needs it, in groups of three lines for
an even ``R1`` row and two for an odd one, column by column. The level is
released ``BLEND_LATENCY + 2`` clocks after the request with ``map_done``.

Pyramid to reconstruct
======================

==================  =====  ====  ==============================================
Signal              Width  From  Meaning
==================  =====  ====  ==============================================
``recon_start``     1      pyr   pulse, level 0 starts pass two of a frame
``recon_set``       1      pyr   set of that frame
``recon_busy``      1      rec   the reconstruct runs a frame, from
                                 ``recon_start`` to its last output pixel
``ring_fetched``    16     rec   ring words fetched so far in the frame
``band_start``      1      pyr   pulse, level 0 starts pass one of a frame
``band_push``       1      pyr   band-0 pixel of the last four lines, pass one
``band_value``      16     pyr   that pixel
``band_ready``      1      rec   band FIFO writes allowed, high while
                                 ``recon_busy`` is low
``band_out_valid``  1      rec   band FIFO pixel available
``band_out_value``  16     rec   that pixel
``band_out_pop``    1      pyr   pixel taken into the level-0 count queue
``r1_push``         1      rec   ``R1`` pixel, raster order
``r1_pixel``        16     rec   that pixel
``r1_ready``        1      pyr   all three ``R1`` taps available
``r1_taps``         3 x    pyr   ``R1`` of the three coarse rows that the
                    16           output line expands from, mirrored
``r1_pop``          1      rec   the three taps taken
==================  =====  ====  ==============================================

The band-0 step of pass two waits while the ring word that its ``M0`` will
fill lies 512 words or more ahead of ``ring_fetched``. ``r1_push`` has no
ready. The pyramid sends an ``M1`` request only while the ``R1`` word that
its result will fill is free, and the reconstruct keeps queues of eight for
``M1`` and for the expanded ``M2`` pairs. The band FIFO writer and the ``M0``
writer share one write register in ``mce_recon``. They never meet, because
``M0`` starts only after level 0 has counted the band FIFO.

Output pixel stream (reconstruct to egress)
===========================================

One pixel per transfer, ``out_valid`` and ``out_ready``, in raster order.

==============  =====  ====================================================
Signal          Width  Meaning
==============  =====  ====================================================
``out_pixel``   14     output pixel
``out_set``     1      configuration set of the frame
``out_first``   1      first pixel of the frame
``out_eol``     1      last pixel of a line
``out_eof``     1      last pixel of the frame
==============  =====  ====================================================

``out_ready`` is high only while the egress serves the frame of the set in
turn, from its set being loaded to the beat that holds ``out_eof``, and low
on the fourth pixel of a beat while the output skid register is full.

Inside the banks
================

The sweep and the blends reach the bank macros through the ports of
``mce_hist``, which selects the owner of each macro: the blend while the
level is mapped or released, the sweep for the macro of the row it sweeps,
and counting otherwise.

======================  ========  ================  =======================================
Signal                  Width     Between           Meaning
======================  ========  ================  =======================================
``sweep_request``       3         hist to sweep     a counted tile row waits to be swept
``sweep_row``           3 x 3     hist to sweep     that row
``level_set``           3         hist to sweep,    set captured at the level's first
                                  blend             update
``sweep_grant``         3         sweep to hist     pulse, the row is taken
``sweep_done``          3         sweep to hist     pulse, the row is swept
``sweep_read``,         2 each    sweep to hists    macro ports of the granted level, even
``sweep_write``,                                    and odd macro
``sweep_address``
``sweep_write_word``    128       sweep to hists    mappings of one bin of eight tiles
``even_word``,          128       hist to sweep     read words, zero where the bin's valid
``odd_word``                                        bit is clear
``map_read``,           1, 8, 8   blend to hist     pass-two reads of both macros
``map_even_address``,
``map_odd_address``
``map_even_word``,      128       hist to blend     read words, unmasked
``map_odd_word``
tile geometry           several   hist to blend     tile sizes, tile bounds and weight
                                                    steps of the level
======================  ========  ================  =======================================
