Opaleye-CSIRX specification
===========================

Opaleye-CSIRX is the camera subsystem's CSI-2 receiver. Eight sensor ports each take a
four-lane D-PHY PPI on their own byte clock, pack the stream into 16-byte beats and write
them into a dual-clock FIFO. One shared stream engine on the core clock reads the FIFOs in
granted bursts, decodes and checks packets, and unpacks pixels onto a 256-bit AXI4-Stream
output. Per-stream state lives in 128 contexts held in SRAM macros, so the engine can switch
between ports and virtual channels every burst. The block is one flat ASAP7 design at
1.125 GHz. What is seen at the pins is in the interface document; this document gives the
plan behind it.

Units and their interfaces
--------------------------

Every unit is one module in one file under ``rtl/``. The top level ``csirx`` only
instantiates units and wires them. Widths below are at the default ``PIXEL_LANES`` of 16.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``csirx_lane_align`` (x8)
     - byte
     - waits for sync on each used lane, removes up to 3 cycles of lane skew, merges 1, 2
       or 4 lanes into up to 4 bytes a cycle, drops bursts with SoT errors
   * - ``csirx_beat_pack`` (x8)
     - byte
     - packs merged bytes into 16-byte beats, a packet starting on a new beat, tags each
       beat, and drops a burst shorter than a packet header
   * - ``csirx_port_fifo`` (x8)
     - byte, core
     - 64 beats in two ``csirx_fifo_ram``, the tag array in flops, Gray pointers, overflow
       handling, reset-done, the core-side read address and read station
   * - ``csirx_arbiter``
     - core
     - credit count per port, round-robin grant of bursts of up to 8 beats
   * - ``csirx_read_merge``
     - core
     - AND-OR merge of the eight read buses, one merge station per half
   * - ``csirx_hdr_decode``
     - core
     - header ECC correction and detection, field extraction
   * - ``csirx_crc16``
     - core
     - CRC-16 over up to 16 bytes a cycle
   * - ``csirx_ctx_store``
     - core
     - 128 contexts in six ``csirx_ctx_ram``, prefetch, write-back, valid bits
   * - ``csirx_unpack``
     - core
     - residue plus beat to ``PIXEL_LANES`` components
   * - ``csirx_out_pack``
     - core
     - partial word merge, full and last words
   * - ``csirx_out_stage``
     - core
     - output queue of three entries, ``m_axis_tready`` capture, the engine hold
   * - ``csirx_engine``
     - core
     - the engine pipeline from E0 to the output stage, built from the units above
   * - ``csirx_regs``
     - reg, core, byte
     - register map, configuration hand-off, counters, performance figures
   * - ``csirx_sync``
     - any
     - two-flop synchronizer
   * - ``csirx_reset_sync``
     - any
     - asynchronous assert, synchronous release, ``scan_mode`` bypass
   * - ``csirx_clock_gate``
     - any
     - ICG wrapper with test enable
   * - ``csirx_fifo_ram``
     - byte, core
     - ``fakeregfile_64x64`` wrapper
   * - ``csirx_ctx_ram``
     - core
     - ``fakeregfile_128x64`` wrapper

Beat format
~~~~~~~~~~~

A beat is 128 bits of stream, byte 0 in bits 7:0, with a 7-bit tag:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``sop``
     - first beat of a packet
   * - ``eop``
     - last beat of a packet
   * - ``err``
     - the packet lost bytes to an overflow (set on its last beat)
   * - ``bytes[3:0]``
     - bytes used in an ``eop`` beat, 0 meaning 16; 0 on other beats

A packet always starts on a new beat. When a packet overflows, the byte side drops its
remaining bytes and writes one beat tagged ``eop`` and ``err`` as soon as there is room.

Front end interfaces (core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read pipeline is G0 grant register, G1 tile read address and read enable, G2 macro read,
G3 tile read station, G4 merge station, E0 engine input register. With no hold a grant
registered in cycle t puts the burst's first beat into E0 at t+5.

When the last beat of a burst ends a packet (``eop`` set in the tile's tag flops), the read
slot after the burst stays empty. On a port with line sync on any channel, the empty slot
follows every burst in which a packet ended. This read gap gives the output a cycle without a
new word, in which a line end's second word can leave before the next port's words (see
Output slots). The arbiter makes the gap by granting one cycle later, so every burst still
reaches E0 at t+5.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``port_avail[n][6:0]``
     - port_fifo, arbiter
     - beats written and not yet read-issued, through one station
   * - ``port_ready[n]``
     - port_fifo, arbiter, engine
     - port is out of reset and its reset-done has arrived
   * - ``grant_valid``, ``grant_port[2:0]``, ``grant_len[3:0]``
     - arbiter, port_fifo, engine
     - G0 register; a burst of ``grant_len`` beats (1 to 8)
   * - ``rd_valid``, ``rd_data[127:0]``, ``rd_tag[6:0]``, ``rd_first``
     - port_fifo, read_merge
     - G3 read station; zero when not valid; ``rd_first`` marks a burst's first beat
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_port[2:0]``, ``in_first``
     - read_merge, engine
     - OR of the two G4 merge stations, registered at E0 inside the engine
   * - ``line_sync[n][15:0]``
     - regs, port_fifo
     - configuration; any bit set makes every burst that ended a packet leave a read gap
   * - ``head_gap[n]``
     - port_fifo, arbiter
     - registered; the next beat that tile n will read ends a packet
   * - ``tail_gap[n]``
     - port_fifo, arbiter
     - tile n reads the last beat of its burst at the next edge, and a read gap follows it
   * - ``hold``
     - engine, arbiter, port_fifo, read_merge
     - registered; while high nothing from G0 to G4 changes and every ``ren_in`` is low

The arbiter grants back to back: after a grant of L beats in cycle t the next grant is in
cycle t+L, or t+L+1 when a read gap follows the burst, so the read bus carries a beat in
every cycle but the gaps while ports hold credits. The arbiter sees the gap from ``tail_gap``
one cycle ahead, or, for a one-beat burst, from the granted tile's ``head_gap`` in the
grant's own cycle. ``head_gap`` samples the tag flops in every cycle, but the flags are used
only for beats already counted in ``port_avail``, whose tags no longer change.

Engine interfaces (core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``port_flush[7:0]``
     - engine out
     - port n's beats are still being discarded after its reset; the port stays in reset
       for the front end until this clears
   * - ``vc_enable[n][15:0]``, ``line_sync[n][15:0]``
     - in, from regs
     - configuration, stable between hand-offs
   * - ``event_valid[5:0]``, ``event_port[5:0][2:0]``
     - engine out
     - one pulse per packet for ``ECC_CORR``, ``ECC_ERR``, ``CRC_ERR``, ``LEN_ERR``,
       ``VC_DROP``, ``DT_DROP``
   * - ``perf_accept``
     - engine out
     - a beat was accepted at E0
   * - ``perf_first``
     - engine out
     - that beat was a burst's first
   * - ``perf_lat_valid``, ``perf_lat[7:0]``
     - engine out
     - engine latency of a word presented on the output with ``m_axis_tready`` high

``OVERFLOW`` and ``SOT_ERR`` events come from each port's byte side as toggles through
``csirx_sync``, detected in the core domain.

Engine pipeline
---------------

Stages are counted from the cycle in which a beat is registered at E0, with
``m_axis_tready`` high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work ahead of the register
   * - E0
     - 0
     - input register and one skid entry, beside the bytes left and long-packet flag of the
       head beat's port; ``hold`` is one flop, the output hold, both entries full, or
       a header moving to E1 that will replay
   * - E1
     - 1
     - header ECC, payload and CRC bytes left per port, group A read from the raw channel
       bits; a header whose correction changed a channel bit, or a long packet's type or word
       count, is replayed once with the corrected fields
   * - E2
     - 2
     - context merge (frame, line, residue count), events
   * - E3, E4
     - 3, 4
     - unpack window and residue, components by data type, CRC check; group A written back
       by the last slot of a context run, group B read
   * - E5, E6
     - 5, 6
     - rotate, merge with the partial word; group B written back
   * - E7, E8
     - 7, 8
     - output queue of three entries, output port register

This differs from the plan as follows. The context read is issued at E0 rather than
prefetched during G1 to G4, so the grant is not used by the engine. CRC, word count and
packet type are kept per port in flops, because a port has one open packet at a time. A line
under line sync spans packets of other channels, so what the line end needs is kept per
context: the line's data type in group A (the merge state, taken from the line's first long
packet), and its error flag in group B beside the partial word, set by every packet of the
line that ends in error and read by the line end. There is no burst-deep buffer at the engine
input, so only 16 pixel lanes are built (see Pixel lanes). A line end that makes two words
takes no second slot (see Output slots).

The context read and the byte counts of a header beat start from the raw header bits, and
the corrected fields reach E1 from the decoder. A header is replayed only when its correction
changed a bit that the raw start used: a channel bit (DI bits 7:6 and the VCX bits), or the
data type or word count of a long packet. A frame or line boundary takes its corrected type
and number at E1 and is never replayed for them, because its raw byte counts are not used
(it is one beat and never active payload), so a corrected bit in its data type, word count or
ECC byte costs no cycle. The corrected word count of a long packet cannot take the raw one's
place in the same cycle: with the decoder in front of the byte count, the count into
``e1_payload`` became the slowest path of the synthesized netlist, arriving at 811 ps against
854 ps required at the slow corner before any wire is counted.

The bytes left of a port's open packet and its long-packet flag are kept per port, and the
head beat's copy is registered a cycle ahead, with the value that the beat leaving the head
writes at the same edge forwarded. The port select then stays off the byte count. Before,
the head port bit, its fan-out of 65 to the per-port registers, the 8:1 select and the byte
count into ``e1_payload`` made the worst setup path of sign-off run 15 (-18.2 ps at the slow
corner).

Output slots
~~~~~~~~~~~~

A slot makes at most one word at E6, except a line end. A line's last beat ends the line in
its own slot, and when the partial word and the beat's components come to more than 16
components, it makes two words: a full word, and the line's last word with the rest. For
example, a RAW8 line of word count 26 leaves 12 components from its header beat in the partial
word, and its last beat brings 14 more. The full word leaves the merge as usual, the other 10
components stay rotated in the partial word register, and the last word is taken from there.
The output stage writes both words into its queue in the same cycle.

With ``m_axis_tready`` high a queued second word delays every later word by one cycle, until
a slot that makes no word lets the queue catch up. The engine latency is therefore 8 cycles,
or 9 while a second word waits. The bench's directed runs reach 9 where a frame end, or a line
end packet of another channel, follows a two-word line end in the same burst. The queue has
three entries for this, and its registered hold looks one slot ahead. It is raised only when
the words of the slot that reaches E6 next would not fit after the edge.

A second word must leave before the next one is made, or the hold costs a cycle and the
latency reaches 10. At 16 lanes slots without a word come often enough:

- The header beat of a line's first packet makes no word, because it brings at most 12
  components into an empty partial word. Two line ends of one port therefore always have
  such a slot between them.
- After a burst's last line end, frame and line boundaries can still make words up to the
  burst's end. A burst that ends with a packet end is followed by a read gap.
- Under line sync, the header of a packet that continues a line can make a word, and so can
  the beats after it. On a port with line sync, every burst in which a packet ended is
  followed by a read gap.

A replayed header takes a slot of its own, so a replay inside a burst that ends with a
two-word line end can use up the read gap. When the next burst then begins with a two-word
line end, the output hold costs a cycle. A replay also raises the front end's hold as its
header moves to E1, so the beat behind it waits in the front end rather than at E0, where its
wait would add to that of a queued second word. The interface
document's performance figures give the cost of replays and port-reset words.

A read gap costs at most one cycle per burst, so the rate keeps to the requirement of one lost
cycle per context switch. The plan gives a line end that makes two words a second slot. We
do not, because whether a line end makes two words is known only at E1, so the slot would
cost a cycle at the engine input or a read gap after every long packet, once per line rather
than once per context switch.

Pixel lanes
-----------

The design is built with ``PIXEL_LANES`` = 16, and the top level refuses any other value at
elaboration. Below 16 lanes the 8-bit types and RAW10 bring more components per beat than the
lanes carry, so the unpacker needs residue passes. Without the plan's burst-deep buffer at the
engine input those passes fill the two-entry input buffer and raise the hold while another
port's grant is in flight, and that port's first beat then reaches E0 later than 6 cycles
after its grant. The engine's residue step tables also double below 16 lanes, and synthesis at
12 lanes did not finish within the flow's memory. ``make check-lanes`` elaborates the top at
12 and at 16 lanes, and passes only if 12 is refused and 16 accepted.

Resets
------

Each domain has its own asynchronous active-low reset. It is asserted at once through
``csirx_reset_sync`` and released two edges of the domain's clock after the pin rises. The
synchronizer flops are the only flops with an asynchronous reset, and they stay out of scan
because ``scan_mode`` holds their outputs released. Every other flop has a synchronous reset,
since ASAP7's scan flops have none.

A byte side is reset by its own ``pN_rst_n`` or by ``core_rst_n``. Its reset-done flag is the
output of a three-stage reset synchronizer beside the two-stage byte-side one. Both are
cleared asynchronously by the raw resets alone, and reset-done is released one byte-clock edge
after the byte reset, so it can rise only after byte-clock edges have cleared the write
pointer. (An earlier version cleared a single reset-done stage with the AND of the raw reset
and the byte-side synchronizer's output. Started from a random state with its byte clock never
running, that derived reset could start low and never fall, so simulation, which sees an
asynchronous clear only on its edge, kept reset-done set; see S6 in the design review.) It
reaches the core through ``csirx_sync``. The core side holds port n in reset while its
synchronized ``pN_rst_n`` is asserted, while reset-done is low, or while the engine is still
discarding the port's beats (``port_flush``). A port whose byte clock is stopped therefore
stays in reset, however short the reset pulse was.

A port reset never opens the shared stages' clock gates. The engine latches it per port and
drops that port's beats, with their write-backs, each time the pipeline moves, until no beat of
the port can remain. Only ``core_rst_n`` opens every gate.

The register block watches the core reset and each byte-side reset through ``csirx_sync``. A
counter read that meets a core reset is answered with zero at once, and each configuration
channel is sent again once its receiver leaves reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last long enough for every clock that acts on it to see it. Inside its own
domain one edge is enough, because the synchronizer asserts at once. The longest path is the
register block seeing a core or byte-side reset: two ``reg_clk`` flops plus one edge to act,
15 ns at 200 MHz. The byte side needs one byte-clock edge to clear its flops, 3.2 ns, and the
core side's port state clears asynchronously through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Must clear
     - Longest need
     - Minimum length
   * - ``pN_rst_n``
     - byte side, core-side port state, configuration resend
     - 3 ``reg_clk`` cycles, 15 ns
     - 80 ns
   * - ``core_rst_n``
     - core, every byte side, register block's read channel
     - 3 ``reg_clk`` cycles, 15 ns
     - 80 ns
   * - ``reg_rst_n``
     - register block
     - 2 ``reg_clk`` cycles, 10 ns
     - 80 ns

We state 16 cycles of the slowest clock, 80 ns, for every reset. This leaves a factor of five
over the longest need, so that a slower register clock or an extra synchronizer stage does
not change the rule. The bench applies every reset at exactly 80 ns, alone and together, at
swept phases against each clock.

Further sections
----------------

The floorplan, power grid and clocking plan are in the floorplan document, and the Murphi
models of the credit loop and the context pipeline, with what they found, are in the model
checking document.
