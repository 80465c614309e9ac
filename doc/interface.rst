Opaleye-CSIRX interface
=======================

Opaleye-CSIRX receives CSI-2 packets from eight D-PHY sensor ports and delivers unpacked
pixels on one 256-bit AXI4-Stream output. Software configures it and reads its error
counters through a request/acknowledge register port. This document gives everything that
can be seen at the block's pins, so that the block can be verified from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (asynchronous assert, active low)
     - Logic
   * - ``clk_core``
     - 1.125 GHz
     - ``core_rst_n``
     - arbiter, engine, context store, output stream, FIFO read sides, counters
   * - ``pN_byte_clk`` (N = 0 to 7)
     - 312.5 MHz
     - ``pN_rst_n``
     - lane alignment, beat packing and FIFO write side of port N
   * - ``reg_clk``
     - 200 MHz
     - ``reg_rst_n``
     - register file and the register port

All clocks are asynchronous to each other. A byte clock may stop at any time (sensor absent
or clock lane in LP) and nothing on the core or register side waits for it.

Every reset is asserted asynchronously and released synchronously inside the block. The
minimum assertion length of each reset is 16 cycles of the slowest running clock that it
must clear, which is 80 ns for every reset when ``reg_clk`` runs at 200 MHz. The derivation
is in the specification (section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect when asserted alone
   * - ``pN_rst_n``
     - Port N's byte side is cleared. The core side treats port N as in reset: its FIFO is
       emptied, its credits are cleared, its beats in flight in the engine are discarded
       with their context write-back, and its 16 contexts become invalid. A packet of port N
       that has already put words on the output is ended by one word with no bytes kept,
       ``m_axis_tlast`` and the packet error flag. Other ports lose no word, but their words
       can wait behind those of the reset (section Performance figures).
   * - ``core_rst_n``
     - The arbiter, the engine, every context, the output stage and every FIFO are cleared,
       and so are the error counters and the performance figures. ``m_axis_tvalid`` is low
       during reset. Each port's byte side is also held in reset and drops its input until
       the first start of transmission after the reset ends. Counter reads answered during
       the reset return zero.
   * - ``reg_rst_n``
     - Every configuration register returns to its default, and the defaults are sent again
       to the core and byte sides. The error counters and the performance figures keep their
       values. ``reg_ack`` stays low during reset, and a write presented while ``reg_rst_n``
       is asserted is never acknowledged and has no effect, also when it clears a counter or
       writes ``PERF_CTRL``. A request still held after the reset ends is taken then as a new
       access.

A port is out of reset only after its byte clock has run: after ``pN_rst_n`` or
``core_rst_n`` the core side waits for a reset-done flag from the byte side, so a port whose
byte clock is stopped stays in reset and is never granted.

Ports
-----

Sensor port N (N = 0 to 7), D-PHY PPI on ``pN_byte_clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pN_byte_clk``
     - in
     - 1
     - byte clock from the PHY, 312.5 MHz
   * - ``pN_rst_n``
     - in
     - 1
     - port reset
   * - ``pN_rx_byte_hs``
     - in
     - 32
     - lane k byte in bits 8k+7:8k
   * - ``pN_rx_valid_hs``
     - in
     - 4
     - lane k byte valid
   * - ``pN_rx_active_hs``
     - in
     - 4
     - lane k is in an HS burst
   * - ``pN_rx_sync_hs``
     - in
     - 4
     - lane k presents the first byte after the sync sequence
   * - ``pN_rx_err_sot_sync_hs``
     - in
     - 4
     - lane k start-of-transmission sync error

Output stream on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``m_axis_tvalid``
     - out
     - 1
     - word valid
   * - ``m_axis_tready``
     - in
     - 1
     - word accepted when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 256
     - pixel lane k in bits 16k+15:16k
   * - ``m_axis_tkeep``
     - out
     - 32
     - byte enables, lane k in bits 2k+1:2k
   * - ``m_axis_tlast``
     - out
     - 1
     - last word of a line
   * - ``m_axis_tuser``
     - out
     - 49
     - word attributes, see below

Register port on ``reg_clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     - register clock and reset
   * - ``reg_req``
     - in
     - 1
     - access request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

Scan:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable, also opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 1 in test: holds the reset synchronizers released
   * - ``scan_in``
     - in
     - 25
     - chain inputs: 0 to 15 on ``clk_core``, 16 to 23 on ``p0_byte_clk`` to ``p7_byte_clk``,
       24 on ``reg_clk``
   * - ``scan_out``
     - out
     - 25
     - chain outputs, low until the chains are stitched

In functional use ``scan_en`` and ``scan_mode`` are tied low.

Sensor ports
------------

A lane takes part in a burst when its ``rx_active_hs`` is high. The port uses lanes 0 to L-1,
where L is the lane count of ``PORT_CFG`` (1, 2 or 4); the other lanes are ignored. Each lane
raises ``rx_sync_hs`` together with ``rx_valid_hs`` for its first byte, and then presents one
byte in every cycle in which ``rx_valid_hs`` is high. Between its first and last byte a lane
lowers ``rx_valid_hs`` only in a cycle in which it is low on every used lane. The lanes' first
bytes may arrive up to 3 byte clocks apart, and the port removes this skew. The packet's bytes
are distributed over the lanes in turn: byte i is on lane i mod L. A lane's burst ends when its
``rx_active_hs`` falls, and lanes may end one byte apart, as the packet length dictates.

Each HS burst carries exactly one packet. The packet's end is the end of the burst, so its real
length is the number of bytes received. A burst of fewer than 4 bytes holds no packet header.
It is dropped and counted in no counter, except that a used lane that carries none of its bytes
(1 byte on 2 lanes, or up to 3 on 4 lanes) never synchronizes, so the burst counts in
``SOT_ERR`` as below. Bytes that arrive before ``PORT_CFG`` is taken or while the port is in
reset are dropped, burst by burst: a burst already started when the port leaves reset is
dropped whole.

A burst is dropped and counted in ``SOT_ERR`` when a used lane reports ``rx_err_sot_sync_hs``
before every used lane has synchronized (the cycle of the last sync byte included), or when a
used lane has not synchronized 3 byte clocks after the first. A lane reports
``rx_err_sot_sync_hs`` no earlier than the byte clock of its sync byte, or of the sync byte that
it failed to find, and that byte clock keeps to the 3 byte clocks of skew. A later
``rx_err_sot_sync_hs`` in the burst is ignored. A burst in which no used lane synchronizes is ignored and counted
nowhere, unless a used lane reports ``rx_err_sot_sync_hs`` in it. Used-lane activity that
starts within 3 byte clocks after the byte clock that reported the error (or of the time-out)
belongs to the dropped burst, so a late lane inside the allowed skew opens no second burst and
no second count. A lane more than 3 byte clocks late whose activity starts after the other
lanes have ended may count a second ``SOT_ERR``, and whether it does is free.

Between two bursts of a port every used lane must be inactive for at least 2 byte clocks, which
D-PHY's LP states give many times over. A dropped burst ends when every used lane is inactive
and the 3 byte clocks after the error or time-out have passed, and the next burst is taken
after that.

Each port buffers 64 beats of 16 bytes. A packet that finds the buffer full after some of its
beats were written loses its remaining bytes, is counted in ``OVERFLOW`` and reaches the output
with the packet error flag. A packet whose first beat finds the buffer full, or finds the
error beat of the packet before it still waiting for room, is dropped whole and counted in
``OVERFLOW``: nothing of it reaches the output. Packets after it are accepted as soon as there
is room.

Packets
-------

A packet starts with a 4-byte header: byte 0 is the data identifier (``DI``), bytes 1 and 2
the word count (``WC``, low byte first), byte 3 the ECC byte. The data type is ``DI[5:0]``.
The virtual channel is ``{ECC[7:6], DI[7:6]}``, so ``ECC[7:6]`` are the two VCX bits.
``ECC[5:0]`` protect the 26 bits D0 to D25, where D0 to D23 are bytes 0 to 2 (D0 is
``DI[0]``) and D24, D25 are ``ECC[6]``, ``ECC[7]``. Parity bit Pj is the XOR of every data
bit whose syndrome column has bit j set:

.. list-table::
   :header-rows: 1

   * - Bits
     - Syndrome columns (hex), in bit order
   * - D0 to D7
     - 07 0B 0D 0E 13 15 16 19
   * - D8 to D15
     - 1A 1C 23 25 26 29 2A 2C
   * - D16 to D23
     - 31 32 34 38 1F 2F 37 3B
   * - D24, D25
     - 3D 3E

The syndrome is the received ECC[5:0] XOR the parity computed over the received bits. A
syndrome equal to a data column flips that bit and counts ``ECC_CORR``. A syndrome with one
bit set is an error in the ECC itself, which also counts ``ECC_CORR`` and changes no data bit.
Any other non-zero syndrome is uncorrectable: the packet is dropped and counted in
``ECC_ERR``.

A data type below 10h is a short packet of 4 bytes, and any bytes after them are ignored and
counted nowhere. Frame start (00h) and frame end (01h) carry the frame number in ``WC``, and
line start (02h) and line end (03h) the line number. Other short packets (04h to 0Fh) are
accepted and ignored. A long packet has ``WC`` payload bytes followed by a 2-byte CRC, low byte
first. The CRC is CRC-16 with polynomial x^16 + x^12 + x^5 + 1, seed FFFFh, bits taken least
significant first and no final inversion (the check value of the ASCII string "123456789" is
6F91h). A long packet whose CRC does not match is delivered with the packet error flag and
counted in ``CRC_ERR``.

A long packet whose real length is not ``WC`` + 6 is counted in ``LEN_ERR`` and delivered with
the packet error flag. When it is shorter, the line ends with the bytes received, all taken as
payload, and no CRC is checked. When it is longer, the bytes beyond ``WC`` + 6 are ignored. A
packet cut by an overflow (section Sensor ports) before its CRC has arrived is counted in
``OVERFLOW`` alone. When a packet longer than ``WC`` + 6 is cut after its CRC, whether it also
counts in ``CRC_ERR`` or ``LEN_ERR`` is free.

A packet on a virtual channel whose bit in ``VC_ENABLE`` is clear is dropped and counted in
``VC_DROP``, also when its data type is unknown. A long packet on an enabled channel of a data
type not listed below is dropped and counted in ``DT_DROP``. Dropped packets produce no output
and are never counted in ``CRC_ERR`` or ``LEN_ERR``.

Pixel formats
-------------

Every component is placed LSB-aligned in a 16-bit container, one per pixel lane, in the
order received.

.. list-table::
   :header-rows: 1

   * - Type
     - DT
     - Group
     - Components
   * - RAW8
     - 2Ah
     - 1 byte
     - each byte
   * - RAW10
     - 2Bh
     - 5 bytes, 4 pixels
     - pixel i is ``{B[i], B[4][2i+1:2i]}``
   * - RAW12
     - 2Ch
     - 3 bytes, 2 pixels
     - pixel i is ``{B[i], B[2][4i+3:4i]}``
   * - RAW14
     - 2Dh
     - 7 bytes, 4 pixels
     - pixel i is ``{B[i], L[6i+5:6i]}`` with ``L = {B[6], B[5], B[4]}``
   * - RAW16
     - 2Eh
     - 2 bytes, 1 pixel
     - ``{B[1], B[0]}``
   * - YUV422 8-bit
     - 1Eh
     - 1 byte
     - each byte (U, Y, V, Y order as received)
   * - RGB888
     - 24h
     - 1 byte
     - each byte (B, G, R order as received)

B[j] is byte j of the group. A payload that does not end on a whole group leaves its last
bytes in the residue, and they are discarded at the end of the line.

Output stream
-------------

The output carries one line per long packet. A word holds up to P components, where P is
``PIXEL_LANES`` (16 in this design), in pixel lanes 0 to P-1; lanes P to 15 are never kept.
Every word except a line's last is full. The lanes of a word that are kept are
contiguous from lane 0, and both bytes of a lane are kept or neither.

``m_axis_tuser`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - port
     - sensor port
   * - 6:3
     - vc
     - virtual channel
   * - 12:7
     - dt
     - data type of the packet, for a line that of its first packet
   * - 13
     - frame_start
     - frame start short packet (word with no bytes kept)
   * - 14
     - frame_end
     - frame end short packet (word with no bytes kept)
   * - 15
     - line_start
     - first word of a line
   * - 16
     - packet_error
     - the line's packet had an error; set only with ``m_axis_tlast``
   * - 32:17
     - frame
     - frame number of the channel's last frame start
   * - 48:33
     - line
     - line number

A frame start or frame end packet produces one word with no bytes kept, ``m_axis_tlast`` low,
its flag set and the frame number from the packet. The line number of such a word is zero.
A channel has one line number in both modes: a frame start and a port or core reset set it to
0, a line start packet under line sync sets it to the packet's line number, and each long
packet delivered without line sync adds one, so dropped packets do not count. Until a
channel's first frame start after a port or core reset, its frame number is 0. With line sync,
a line start packet produces no word, and the line spans every long packet up to the
channel's line end packet. Its first word carries ``line_start``, and the line end
produces the line's last word: the held partial word, or a word with no bytes kept when nothing
is held. Each of a line's words carries the same port, vc, dt, frame and line fields, with line
sync whenever the line's packets come between one line start and its line end.

With line sync, a header dropped for an uncorrectable ECC error can leave a line start, line
end or frame start missing, or seemingly doubled. The channel's words for such a sequence are
free.

A line's last word carries ``m_axis_tlast``, and ``packet_error`` when any of its packets had
a CRC, length or overflow error, or ended by a port reset. The last word is sent only once
the packet's end and CRC have been processed. When the payload's last component fills a word
and the CRC has not yet arrived, that word is sent without ``m_axis_tlast``, and the line is
then ended by a word with no bytes kept, ``m_axis_tlast`` and the packet error flag as found.

Words of one context (port and virtual channel) keep their order. Words of different
contexts interleave at packet or burst boundaries. The port holds ``m_axis_tvalid`` and every
other output stable until the word is taken.

Register map
------------

An access starts when ``reg_req`` is high and the previous access has finished. The register
side answers with ``reg_ack`` high for one cycle, with ``reg_rdata`` valid in that cycle for a
read. The requester holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack`` and
lowers ``reg_req`` in the cycle after it; ``reg_req`` must be low for at least one cycle
between accesses. Writes, and reads of ``ID``, ``PARAMS``, ``PERF_CTRL``, the configuration
registers and unmapped addresses, are acknowledged within 3 ``reg_clk`` cycles and never wait
for another clock. Reads of counters and performance figures cross to the core clock and are
acknowledged within 16 ``reg_clk`` cycles. Unmapped addresses read zero, and writes to them are
ignored. Bits that the table below does not define read zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 000h
     - ``ID``
     - RO
     - 43535258h
     - block identifier
   * - 004h
     - ``PARAMS``
     - RO
     - 00000810h
     - 7:0 pixel lanes, 11:8 ports
   * - 010h
     - ``PERF_CTRL``
     - WO, reads 0
     - n/a
     - writing bit 0 clears the four performance registers
   * - 014h
     - ``PERF_CYCLES``
     - RO
     - 0
     - core cycles of backlog (see below)
   * - 018h
     - ``PERF_BEATS``
     - RO
     - 0
     - beats accepted at the engine input in backlog cycles
   * - 01Ch
     - ``PERF_LATENCY``
     - RO
     - 0
     - 7:0 worst grant latency, 15:8 worst engine latency, in core cycles
   * - 100h + 40h N
     - ``PORT_CFG``
     - RW
     - 00000002h
     - 1:0 lane count (0: 1 lane, 1: 2 lanes, 2 and 3: 4 lanes)
   * - 104h + 40h N
     - ``VC_ENABLE``
     - RW
     - 0000FFFFh
     - 15:0 virtual channel enables
   * - 108h + 40h N
     - ``LINE_SYNC``
     - RW
     - 00000000h
     - 15:0 line sync per virtual channel
   * - 120h + 40h N + 4i
     - counter i
     - RO, write clears
     - 0
     - 15:0 saturating count

The counters of port N, i = 0 to 7: ``ECC_CORR``, ``ECC_ERR``, ``CRC_ERR``, ``LEN_ERR``,
``VC_DROP``, ``DT_DROP``, ``OVERFLOW``, ``SOT_ERR``. Each counts packets and stops at FFFFh.

A read of a configuration register returns the last value written. ``VC_ENABLE`` and
``LINE_SYNC`` take effect in the core within 16 ``reg_clk`` cycles, at a packet boundary of
each channel. When a channel's ``LINE_SYNC`` bit changes while that channel has a line open,
the outcome for that line is free.

``PORT_CFG`` is taken by the byte side between bursts, and the byte side ends with the latest
value written. While the byte clock runs, a value arrives within 16 ``reg_clk`` cycles plus 16
byte-clock cycles after its write is acknowledged. After several writes while its clock is
stopped, the byte side takes the first of them when the clock starts and the latest within the
same bound, counted from the clock's start. A burst uses the lane count in effect at its start,
so when the lane count changes the sensor keeps every lane inactive from the write (or the
clock's start) to the end of that bound. After a port or core reset the register block sends
the value last written again, and the byte side has it and takes bursts within the same bound
after the reset ends, or after its clock starts when the clock was stopped. A register reset
returns ``PORT_CFG`` to its default, which is then sent.

Where requests meet:

- A counter read in the cycle in which the counter increments returns the value before the
  increment.
- A counter write in the cycle in which the counter increments leaves it at 1.
- A configuration write while packets flow takes effect at the next packet boundary of the
  channel (core) or the next burst (byte side). A packet in progress keeps the configuration
  it started with.
- ``PERF_CTRL`` clear in a cycle in which the figures change leaves them cleared, with that
  cycle's beat not counted.

Performance figures
-------------------

``PERF_CYCLES`` counts core cycles in which every port holds at least 8 beats that have
not been granted and ``m_axis_tready`` is high. ``PERF_BEATS`` counts beats accepted at the
engine input in those cycles. Both are 32-bit and wrap. The engine rate in Gbps is
144 x ``PERF_BEATS`` / ``PERF_CYCLES``.

``PERF_LATENCY`` holds the worst grant latency and the worst engine latency since it was
last cleared. Both count core clock edges, from the edge that registers the event's start to
the edge that ends it:

- The grant latency runs from the edge at which a grant leaves the grant register to the
  edge that registers the burst's first beat at the engine input. A grant leaves the
  register at the edge after it is made, unless the engine holds the front end, and cycles
  that it waits there during such a hold are not counted.
- The engine latency runs from the edge that registers a beat at the engine input to the
  start of the cycle in which the output word that the beat completes first is taken
  (``m_axis_tvalid`` and ``m_axis_tready`` high).

An event is left out when ``m_axis_tready`` was low in any of the 16 cycles before the cycle
in which the event ends, which is the cycle whose closing edge registers the first beat, or
the cycle in which the word is taken. Grant events are also left out from the cycle in which
any port enters reset until 16 cycles have passed with no grant leaving the grant register,
because bursts granted to a port in reset are never read. A grant latency of 0 means that no
grant event was counted. Holds that the engine raises itself leave no other event out.

With ``m_axis_tready`` held high and no contention, every grant latency is at most 6 and every
engine latency at most 9. The design gives 5 and 8 when none of the events below occurs.
Each of them adds cycles, and their costs add up when they come close together:

- A header is replayed when its ECC correction changed a channel bit, or a long packet's data
  type or word count. The replay holds the header stage and the front end for one cycle, so
  the header's own words come one cycle later (engine latency 9) and every grant in flight
  waits a cycle. Replays close together add up: when the first two, three or four headers of
  one port's burst replay, the next port's grant latency is 7, 8 or 9 and the engine latency
  10.
- A port reset ends each open line of the port with a word of its own, up to 16, one a cycle
  (Clocks and resets). A beat that waits behind N such words has an engine latency of 8 + N,
  and when the engine input is full, a grant in flight waits N cycles more.
- A line end that makes two words queues the second one at the output, which delays each
  later word by one cycle (engine latency 9) until a slot that makes no word.
- When a second word is still queued as the next one is made, the output holds the engine for
  a cycle, which adds one cycle to every beat in the engine and every grant in flight. This
  happens when a replay takes the read gap after a burst that ends with a two-word line end,
  and the next burst begins with one.

For example, a port reset that ends 16 open lines while another port's lines flow from a
backlog reads an engine latency of 24, and a replayed header in a burst whose line end makes
two words, followed by a frame end, reads 9.
