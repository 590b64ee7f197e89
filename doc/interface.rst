======================
mirano-mce interface
======================

The block takes frames on one AXI4-Stream and returns the enhanced frames on
a second one. Configuration packets travel on the input stream ahead of their
frames, and every frame is followed on the output by a status packet. The
block has one clock, one reset and eight scan chains. The processing that
turns input pixels into output pixels is defined in the specification,
section Processing, and the reference model applies the rules below to a beat
file.

Ports
=====

=================  ====  =====  ======  =============================================
Port               Dir   Width  Edge    Meaning
=================  ====  =====  ======  =============================================
``clk_core``       in    1      south   the only clock, 943 ps, 5 ns in scan shift
``rst_core_n``     in    1      west    reset, active low, asynchronous at the port
``s_axis_tdata``   in    64     south   four pixels, or configuration fields
``s_axis_tuser``   in    2      south   bit 1 configuration packet, bit 0 first beat
                                        of a pass
``s_axis_tlast``   in    1      south   end of a line or of a configuration packet
``s_axis_tvalid``  in    1      south   beat offered
``s_axis_tready``  out   1      south   beat accepted when high with ``tvalid``
``m_axis_tdata``   out   64     south   four output pixels, or status fields
``m_axis_tuser``   out   2      south   bit 1 status packet, bit 0 first beat of a
                                        frame
``m_axis_tlast``   out   1      south   end of a line or of a status packet
``m_axis_tvalid``  out   1      south   beat offered
``m_axis_tready``  in    1      south   beat taken when high with ``tvalid``
``scan_en``        in    1      west    scan shift, and the test enable of the
                                        units' clock gates
``scan_in``        in    8      west    scan chain inputs
``scan_out``       out   8      west    scan chain outputs
=================  ====  =====  ======  =============================================

The parameter ``SWEEP_LANES`` (4 or 8) sets the number of sweep lanes and is
reported in every status packet. ``scan_en`` is 0 in functional operation.

Release 1.4 gives every SRAM macro a clock gate of its own, to lower the
block's power. In functional operation nothing changes at the ports. The
ports, packets, outcomes and orders of this document are release 1.2's, and
the output is the same bit for bit. Scan shift no longer clocks the macros
(section Reset).

Both streams follow AXI4-Stream handshakes. A beat moves in a cycle where
``tvalid`` and ``tready`` are both high, and a source holds its beat and
``tvalid`` until then. The pattern of ``s_axis_tready`` is not specified
beyond the throughput of the specification, section Schedule and throughput,
and ``m_axis_tready`` may be low for any number of cycles.

``s_axis_tready`` is driven from a register through one gate that holds it
low while ``rst`` is asserted, and the input port is registered, so the block
takes input beats into a four-entry buffer ahead of the logic that uses them.
Once the block stops taking beats from that buffer, for example while a
configuration packet waits for a set or while an abandoned frame is filled,
at most four beats are taken from the waiting beat on, and ``s_axis_tready``
then stays low until the block goes on. A pass that waits to start holds its
first beat ahead of the buffer, so five of its beats are taken.

Beats
=====

Both streams carry four pixels per 64-bit beat, pixel ``i`` in bits
``16i+13 .. 16i``, leftmost pixel in lane 0. The input ignores bits 15 and 14
of each lane, and the output drives them low.

A frame on the input is one configuration packet, pass one (the ``H`` lines
of the frame) and pass two (the same ``H`` lines again). A line is ``W / 4``
beats with ``tlast`` on its last beat. The first beat of each pass has
``tuser[0]`` set and no other pixel beat has. Pixel beats have ``tuser[1]``
clear. The two passes normally carry the same pixels. Pass one alone sets the
tile mappings and pass two alone is mapped, so the output is defined for any
pair.

The output for a frame is the enhanced frame, ``H`` lines of ``W / 4`` beats
with ``tuser = 2'b01`` on the first beat and ``tlast`` on the last beat of
every line, followed by its status packet. Output frames and status packets
leave in the order of their configuration packets.

Configuration packet
--------------------

A configuration packet starts with a beat that has ``tuser[1]`` set and ends
with the next beat that has ``tlast``, whatever the ``tuser`` of the beats in
between. ``tuser[0]`` is ignored on configuration beats. A correct packet has
exactly three beats, ``tlast`` on the third.

=====  ========  =============================================
Beat   Bits      Field
=====  ========  =============================================
0      15:0      frame width ``W``
0      31:16     frame height ``H``
0      47:32     frame tag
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

Other bits are reserved and ignored. ``W`` and ``H`` are checked on all 16
bits: ``W`` must be a multiple of 32 from 128 to 1024, and ``H`` a multiple
of 32 from 64 to 768.

Status packet
-------------

Two beats, ``tuser = 2'b10``, ``tlast`` on the second.

=====  ========  ========================================================
Beat   Bits      Field
=====  ========  ========================================================
0      15:0      frame tag, from beat 0 of the configuration packet
0      31:16     error flags
0      39:32     ``SWEEP_LANES``
0      40        clamp flag
0      63:41     zero
1      31:0      frame cycles, saturating at ``2**32 - 1``
1      47:32     dropped pixel beats, saturating at 65535
1      63:48     zero
=====  ========  ========================================================

Frame cycles are the difference between the clock cycles of two port
transfers, the frame's first pass-one beat and its last output pixel beat.
A frame abandoned before it uses a pass-one beat, as when its first pass-one
beat fails start_missing, reports 0, and so does a status-only packet. The
reference model writes this field as 0, and the testbench checks it against
its own count of port cycles instead.

Dropped pixel beats are the pixel beats accepted and dropped after the
previous configuration packet and before this one. The first configuration
packet after a reset reports those dropped since the reset. Beats inside a
configuration packet are never counted.

The clamp flag is 1 when at least one output pixel of the frame was clamped,
that is, when its sum ahead of the output clamp lay below 0 or above 16383
(specification, section Reconstruct). The flag was added in release 1.2, and
release 1.1 sends 0 in bit 40.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Clamp flag
   * - No output pixel clamped
     - 0
   * - Pixels clamped high, low or both
     - 1
   * - Status-only packet
     - 0
   * - Frame abandoned by an error and completed inside the block
     - 1 if any pixel of its full output is clamped, the filled part
       included
   * - Frame whose status packet waits while the next frame's pixels are
       made (two configuration sets, output stalled)
     - Its own pixels alone. Clamped pixels of the next frame set the next
       frame's flag.
   * - First frame after a reset
     - Its own pixels alone. The frames that the reset dropped send no status
       packet.

Configuration sets
==================

The block keeps two configuration sets, because the next frame's packet
arrives while the previous frame still drains. Packets load the sets in
strict alternation, set 0 first after a reset. A set is released when its
status packet has been sent. While the next set is still loaded, a
configuration packet waits at the head of the input buffer, and
``s_axis_tready`` falls once the buffer is full (section Ports). Whether a
packet arrives inside a frame is judged by the input passes alone, so the
previous frame's drain never makes a packet an error.

Errors
======

====  =====================  ====================================================
Bit   Name                   Set when
====  =====================  ====================================================
0     ``size``               ``W`` or ``H`` is out of range or not a multiple of
                             32
1     ``config_length``      a configuration packet does not end on its third
                             beat
2     ``line_length``        a line ends early, or its last beat has no ``tlast``
3     ``start_in_frame``     ``tuser[0]`` on a pixel beat that does not start a
                             pass
4     ``start_missing``      the first beat of a pass has no ``tuser[0]``
5     ``config_in_frame``    a configuration packet starts inside a frame
====  =====================  ====================================================

A frame is open from the end of its configuration packet to the last beat of
its pass two, so ``config_in_frame`` also covers a packet before pass one and
between the passes. A pixel beat with both a start error and a line error
counts as a start error only, because it is not used.

Outcomes
--------

The three flags of a pixel beat and ``config_in_frame`` abandon the frame at
the failing beat. The rest of the frame is then completed inside the block.
Every pixel that the frame is still owed, in either pass, is taken as 0 and
made at the pass rate. No beat is used during this fill, so once the input
buffer is full ``s_axis_tready`` stays low until the fill has ended. The
frame is
counted, swept and mapped as any other, releases its banks and line
memories in the usual way, and its output keeps the full ``H`` lines of
``W / 4`` beats, so framing by ``tlast`` holds on the output even when the
error came in pass two. The reference model predicts the output from the two
passes as received, with the missing pixels set to 0. Its status packet
carries exactly one error flag.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Case
     - Flag
     - Outcome
   * - ``W`` or ``H`` out of range
     - ``size``
     - No frame starts. A status packet alone is sent, and pixel beats are
       dropped until the next packet.
   * - Packet ends before its third beat
     - ``config_length``
     - As for ``size``.
   * - Packet without ``tlast`` on its third beat
     - ``config_length``
     - The beats up to its ``tlast`` are ignored, then as for ``size``.
   * - Line with ``tlast`` before beat ``W/4 - 1``
     - ``line_length``
     - The ``tlast`` beat is used and the rest of the frame is 0.
   * - Beat ``W/4 - 1`` of a line without ``tlast``
     - ``line_length``
     - That beat is used and the rest of the frame is 0.
   * - ``tuser[0]`` on a pixel beat that does not start a pass
     - ``start_in_frame``
     - The frame is 0 from that beat on. The beat is not used and is dropped
       and counted.
   * - First beat of a pass without ``tuser[0]``
     - ``start_missing``
     - As for ``start_in_frame``.
   * - Configuration packet inside a frame
     - ``config_in_frame``
     - The frame is 0 from that point. The packet is then taken as the next
       frame's configuration and checked as any other.
   * - Pixel beat with no frame open
     - none
     - Accepted, dropped and counted.
   * - Input stops inside a frame
     - none
     - The block waits. Output lines already mapped can leave, and the rest
       of the frame and its status packet follow once the input goes on.

A status-only packet carries the tag of beat 0 as received and may have both
``size`` and ``config_length`` set. It takes a configuration set like any
packet and leaves in order, after the previous frame's output and status
packet. Every pixel beat after an abandoned frame's failing beat, and after a
status-only packet, is dropped and counted until the next configuration
packet.

Reset
=====

The block has one clock domain and one reset, so a reset always covers the
whole block. ``rst_core_n`` is sampled by a two-stage synchronizer, and the
internal reset ``rst`` follows it two rising edges of ``clk_core`` later, both
when it falls and when it rises. ``rst_core_n`` must be held low for at least
two cycles of a running ``clk_core``.

While ``rst`` is asserted ``s_axis_tready`` and ``m_axis_tvalid`` are low,
so neither stream moves a beat, and ``m_axis_tready`` is ignored. A reset
clears all control state, empties every pipeline, drops both configuration
sets, clears every histogram valid bit and clears the dropped-beat count.
Frames in flight are lost without a status packet, and an output frame cut by
the reset simply stops. Beats that moved in the two cycles before ``rst``
rose are lost with the rest.

After ``rst`` falls the ingress waits for a configuration packet, and pixel
beats before it are dropped and counted. ``s_axis_tready`` rises within four
cycles, and a beat offered from the first cycle after the reset is taken
under the normal rules. The output has nothing to send until a frame or a
status-only packet completes, so a ready sink in the first cycle sees
``m_axis_tvalid`` low.

In mode ``shift`` the chains overwrite every register, so a reset must
follow scan before functional use. The SRAM macros are not on the chains.
From release 1.4 no macro is clocked, read or written while ``scan_en`` is
high (specification, section Macro clock gates), whereas earlier releases
clock the macros in shift.

Ordering
========

The table gives the outcome wherever two requests can meet on one address or
resource. Where the outcome names no order, the order is free and not visible
at the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Consecutive level-0 updates to one bank word
     - Each update sees the one before it, forwarded from the write register
       while that is still in flight. Counts are exact for any run of pixels
       in one tile and bin.
   * - Count update into a bank macro row that is being swept
     - Held until the sweep ends. An update to tile row ``k`` waits before
       its read until row ``k - 2``, in the same macro, has been swept, and
       that sweep clears the macro's valid bits, so the update counts from
       zero.
   * - Sweep against pass-two reads of a bank level
     - Map requests of a level wait until all eight tile rows of it have
       been swept.
   * - Next frame's counts against the previous frame's pass-two reads of a
       level
     - The next frame's updates to a level wait until the level is released,
       ``BLEND_LATENCY + 2`` clocks after the previous frame's last map
       request of that level. The release clears the level's valid bits, so
       the next frame counts from zero. An abandoned frame releases its
       levels in the same way.
   * - Band-delay writer against its reader within a frame
     - A write waits until the word's last read. The pass-two front end
       stalls with the reconstruct, so a held output never lets a write
       overtake an unread word.
   * - Next frame's pass-one band FIFO against the previous frame's unread
       ring rows in L1 and L2
     - The band FIFO writes wait until the reconstruct has made the previous
       frame's last output pixel. When the sink stalls, the pyramid holds
       the next frame's last four band-0 lines until then, so the whole of
       pass one can be taken and ``s_axis_tready`` falls once the input
       buffer holds beats of pass two.
   * - Next frame's G1 and G2 windows against the previous frame's ``R1``
       lines in L3
     - They use separate words of L3, so neither waits.
   * - Next frame's G0 window against the previous frame's last ``R1`` rows
       in L0
     - The rows go to L0 only when the next frame's window fits below them.
       A next frame that would reach them starts pass one only after the
       reconstruct has finished the previous frame.
   * - Configuration packet during the previous frame's drain
     - Taken into the free set, and the previous frame keeps its own set
       until its status packet. While neither set is free, the packet waits
       in the input buffer, at most three beats behind it are taken, and
       ``s_axis_tready`` then stays low until a set is released.
   * - Output backpressure while the next frame streams in
     - The next frame continues until it needs a line word, a bank level or
       level 1 of the pyramid while the previous frame still holds it, and
       then stalls. The output is the same bit for bit as without
       backpressure.
   * - Status-only packet behind a frame that is draining
     - Sent after that frame's output and status packet.
   * - Reset in mid-frame
     - Every frame in flight and a partly received configuration packet are
       dropped with no status packet. The next output after the reset starts
       a new frame or is a status packet.
   * - Beat offered in the first cycle after reset
     - Taken as the first beat after the reset once ``s_axis_tready`` is
       high.
