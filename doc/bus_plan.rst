Bus plan
========

Two kinds of wide bus cross the block: the eight 128-bit read buses, which bring beats from the
port tiles on the south band to the one engine in the middle, with the credits that go the
other way, and the 256-bit output bus, which leaves the packer for the pins on the north edge.
This document gives their stations, the distance each station covers in one core cycle, the
repeaters and the layers, and how they are held to the grant bound of 6 cycles and the engine
bound of 9 cycles. ``scripts/bus_report.tcl`` (``make bus-report``) measures the same figures
on the placed or routed database and compares them with the plan below.

Coordinates are in the core of 272.592 x 136.35 um, from its lower left corner; port tile n is
x = 34.074 n to 34.074 (n + 1) um (the floorplan document gives the regions).

Stations
--------

A station is a register stage on the bus. Each is one core cycle, and the stations are the
pipeline stages of the specification, so the number of cycles is fixed by the RTL and the
layout decides only whether each stage's wire fits in its cycle.

.. list-table::
   :header-rows: 1

   * - Segment
     - From
     - To
     - Planned place of the receiving station
     - Longest planned run
   * - read: macro to tile station (G2 to G3)
     - ``rdata_out`` of the tile's two ``fakeregfile_64x64`` (M4 pins facing the channel)
     - ``g_port[n].u_port_fifo/rd_data``
     - the tile's channel between its two macros, y 10 to 38 um
     - 50 um: the channel's width (17.5 um) plus the macro's height (28 um), since the pins
       run along the macro's side and the 128 station flops fill the channel
   * - read: tile station to merge station (G3 to G4)
     - ``rd_data`` of tiles 0 to 3 (west) or 4 to 7 (east)
     - ``u_read_merge/g_half[h].station_data``
     - above the port tiles, near the middle of its half (x about 68 or 205 um)
     - 90 um
   * - read: merge station to engine input (G4 to E0)
     - ``g_half[h].station_data``
     - ``u_engine/head``, the engine input register
     - the engine, near the core's centre line (x about 137 um)
     - 100 um
   * - credits: tile to arbiter
     - ``g_port[n].u_port_fifo/port_avail`` (registered in the tile)
     - the arbiter's credit registers ``u_arbiter``
     - beside the read merge, near the centre line
     - 160 um
   * - output: packer to output entries
     - ``u_engine/u_out_pack/e6_word``
     - ``u_engine/u_out_stage/entry``
     - the north band, spread under the lanes' pins
     - 140 um
   * - output: output entries to output register
     - ``u_engine/u_out_stage/entry``
     - ``u_engine/u_out_stage/m_axis_tdata``
     - under the lane's pins on the north edge
     - 140 um
   * - output: output register to pin
     - ``m_axis_tdata``
     - the ``m_axis_tdata`` pins (north edge, M5)
     - —
     - 30 um

The grant path is G0 (grant register) to E0 in 5 cycles against the bound of 6: one cycle to
the tile's read address (G1), the macro read (G2), the tile station (G3), the merge station
(G4) and the engine input (E0). The sixth cycle is the reserve for one more station, which the
layout would need only if a G3 to G4 or G4 to E0 run missed its cycle. The engine path is E0
to the output register in 8 cycles against the bound of 9, with the output register at the
north edge; its reserve is also one station. Both figures are measured by the bench
(``FIGURE grant_latency_cycles`` 5 and ``FIGURE engine_latency_cycles`` 9, the latter
counting the cycle in which the word is presented).

Reach of one cycle
------------------

At the slow corner a core cycle of 889 ps leaves about 650 ps for logic and wire after the
flop's clock-to-output (about 60 ps), setup (about 25 ps), the setup uncertainty of 26.7 ps,
the 5% derate and the clock skew. The read segments carry little logic (the AND-OR of four
buses at G4), so most of that time is wire. With the platform's M5 figures (19 ohm and
0.17 fF per um) the wire's own RC delay over 100 um is under 20 ps; what costs time is the
slew of a long net driven by a small flop, so the plan relies on repeaters rather than on
extra stations.

Repeaters and layers
--------------------

- Runs north and south (the read buses from the tiles, the credits back, the output bus up
  to the north band) are on M5, and on M7 where M5 is full. M7 has only the two free tracks
  of each triple, since the chip reserves every third track.
- Runs east and west (from a tile to its half's merge station, from the merge stations to the
  engine, along the north band to a lane's pins) are on M4 and M6.
- M2 and M3 take the local connections, M8 and M9 carry only power.
- A flop drives up to about 40 um of bus wire; beyond that the flow's repair inserts a buffer
  about every 40 to 60 um, which keeps the slew inside the kit's limits. The plan counts no
  repeater on G2 to G3, at most two on the longer segments, and none between the output
  register and its pin.

What is compared
----------------

For each segment the report gives the number of receiving registers (every station must be
present with all its bits), the Manhattan distance from each sending register or pin to its
receiving register of the same bit (largest and mean), the repeaters on the way (buffers and
inverter pairs, counted from the sending register along the net's buffer chain), and, on a
routed database, the routed length of those nets by layer. A segment whose largest distance
exceeds its planned run, or a station with a missing bit, fails the comparison. The layer
shares and repeater counts are reported against the plan and not judged, since the router
chooses them; the run records say what they showed.

This is a first comparison: it reads distances and routed lengths, not timing. The timing of
each segment is judged by the sign-off run's slack check on extracted parasitics.
