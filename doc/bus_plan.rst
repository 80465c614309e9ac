Bus plan
========

Two kinds of wide bus cross the block. The eight 128-bit read buses bring beats from the port
tiles on the south band to the one engine input in the middle, and the credits go the other
way. The 256-bit output bus leaves the packer for the pins on the north edge. Each bus is cut
into one-cycle segments by the pipeline stations of the specification, so the RTL fixes the
number of cycles and the layout decides where each station stands and how far each segment
reaches. We place the station registers ourselves. ``flow/stations.tcl`` runs before global
placement, finds the tile channels, macros and pins on the floorplan, and fixes every station
register at the place this plan gives it. ``make bus-report`` compares the block with the
figures below.

Cycle budget
------------

The two bounds of the requirements are met with one cycle to spare each, with no contention
and ``m_axis_tready`` high.

.. list-table::
   :header-rows: 1

   * - Path
     - Stations
     - Cycles
     - Bound
   * - grant to first beat at the engine
     - G0 grant register, G1 tile read address, G2 macro read, G3 tile station, G4 merge
       station, E0 engine input
     - 5
     - 6
   * - engine input to output port
     - E0 to E6 in the engine, E7 output entry, E8 output port register
     - 8
     - 9

The spare cycle of the grant path would buy one more station if a read segment could not be
placed within a cycle. With the places below the longest read segment is about 100 um, which
a core cycle covers easily (with the platform's extraction figures a 100 um M4 run is 2 kOhm
and 19 fF, about 20 ps of wire delay), so the spare cycle stays unused. The bench measures
``FIGURE grant_latency_cycles`` 5 and ``FIGURE engine_latency_cycles`` 8, the latter counted
to the start of the cycle in which the word is taken. The read gap that follows a burst ending a
packet delays the next grant rather than the next burst, so it uses no part of the grant
path's reserve.

Station places
--------------

Every place is derived from the floorplan (the port tiles, context macros and pins of
Floorplan, power grid and clocking), so it follows the outline. P is the tile pitch, one eighth of the core width, and
the middle band is the strip between the top of the FIFO macros and the bottom of the context
macros. Figures are in the core, from its lower left corner, for the outline of 631 sites a
tile by 505 rows (core 272.592 x 136.35 um, P = 34.074 um), with the macros at the heights
that the floorplan gives them (FIFO macros 9.72 to 37.72 um, context macros 50.76 to 84.36 um).

.. list-table::
   :header-rows: 1

   * - Station
     - Registers
     - Place
     - Figures
   * - G3 tile station, port n
     - ``g_port[n].u_port_fifo/rd_data``, ``rd_tag``, ``rd_valid``, ``rd_first``,
       ``port_avail``
     - in the channel between the tile's two FIFO macros, each data register in the free
       slot nearest its ``rdata_out`` pin and the others at the channel's centre at the top
       of the pin column
     - channel x = nP + 9.45 to (n + 1)P - 9.45, pins 9.83 to 15.88 um high
   * - G4 merge station, half h
     - ``u_read_merge/g_half[h].station_*`` (139)
     - within 10 um of the point midway between the channel centres of tiles 4h and 4h + 3,
       at the middle of the middle band
     - (68.15, 44.24) and (204.44, 44.24)
   * - E0 engine input
     - ``u_engine/head[127:0]``
     - within 10 um of the core's centre line at the middle of the middle band
     - (136.30, 44.24)
   * - E8 output port register
     - ``u_engine/u_out_stage/m_axis_*`` (323)
     - in the top 16 rows, each in the free slot nearest its pins
     - within 5 um of its pin
   * - arbiter
     - ``u_arbiter`` registers
     - not fixed, but within one tile pitch of the centre line and below the context macros
     - x 102.2 to 170.4 um, below 50.76 um
   * - E7 output entries
     - ``u_engine/u_out_stage/entry`` (960)
     - not fixed, but in the north band above the context macros; the ECO stage moves each
       entry register that placement leaves below the band to the nearest free sites in it
     - above 84.36 um

The reasons, station by station:

- The FIFO macros' pins all face the tile's own channel, and ``rdata_out`` takes the lowest
  6 um of the pin column. A tile station beside those pins keeps the macro's output wire to a
  few micrometres.
- Each merge station takes four tiles, and the farther of tile 4h and tile 4h + 3 sets its
  longest run. The point midway between their channel centres makes both equal, at 1.5 P.
- E0 takes both merge stations, which stand 4 P apart, so the centre line makes both of its
  runs 2 P. The context macros of group A, which the stages behind E0 read first, stand just
  above it.
- Both stations sit at the same height in the middle band, so the vertical part of the read
  path is spent once, between the tile stations and the merge stations.
- The arbiter takes credits from all eight tiles and grants to all of them, so it belongs
  on the centre line near the tiles. The centre line itself is taken by the two central FIFO
  macros, which stand back to back there, and the band above them by E0, so we leave the
  arbiter to the placer and hold it to one tile pitch either side.
- The output port register drives a pin with an output delay of 445 ps, so it stands at its
  pin, and the engine's last stages follow it into the north band.
- Placement is not held to that band. The output stage's three entries of 320 registers each
  crowd its west end, and placement leaves a few of them beside the first context macro, a few
  micrometres below the band. The ECO stage (``csirx_eco_north_entries`` in
  ``flow/eco_common.tcl``) moves each of them to the nearest free sites on a row above the
  context macros before it repairs timing, and fails if one is still below the band after the
  round's legalization.

Each fixed register takes a slot as wide as the widest scan flop (``SDFHx4``, 1.674 um), so a
later resize never overlaps a neighbour. The merge stations and E0 take every other slot of a
row, so the gates around them (the OR of the merge, E0's select, the engine's first stage) can
stand among their registers. A station of 139 registers then spreads over a diamond of about
8 um around its point, which the radius of 10 um covers.

Longest runs
------------

A run is the Manhattan distance from a sending register or pin to the receiving register of
the same bit.

.. list-table::
   :header-rows: 1

   * - Segment
     - Derivation
     - Planned run (um)
   * - G2 macro to G3 tile station
     - 1.08 um halo plus up to three slots across (three pins to a row), plus part of a row
     - 10
   * - G3 tile station to G4 merge station
     - 1.5 P plus the channel's half width less halo and slot (57.9 um across), from the
       lowest pin row to the band's middle (34.4 um up), plus the station's spread (8 um),
       about 100 um
     - 105
   * - G4 merge station to E0
     - 2 P plus both stations' spread, about 84 um
     - 90
   * - credits, ``port_avail`` to the arbiter's registers
     - from the channel centre of tile 0 or 7 to an arbiter register one pitch beyond the
       centre line (4.5 P, 153.3 um), and from the top of the pin column up to the context
       macros (34.9 um), about 188 um
     - 190
   * - E6 packer to E7 output entries
     - the north band's height (51.5 um) plus one tile pitch (34 um) between a packer lane
       and its pins
     - 90
   * - E7 output entries to E8 output port register
     - as above
     - 90
   * - E8 output port register to pin
     - the slot nearest the pin, in a row of 1.674 um slots for pins 0.672 um apart
     - 5

The tile station is held to its channel, the merge stations and E0 to their radius, the
output entries to the north band, and the arbiter to its strip about the centre line.

Repeaters and layers
--------------------

A path from a sending register to a receiving register passes the station's own gates (the
tile's capture AND, the merge station's OR of four tiles, E0's select against its skid entry)
and any repeater that the repair after global placement adds for slew, capacitance or fanout.
Global placement also buffers every port, so each output pin has one buffer of its own. We
count buffers, hold cells and pairs of inverters on each bit's path as repeaters (a single
inverter restores the polarity of a scan flop's QN and is logic), and measure the stretch,
the longest wire between two successive drivers. A gate between two stations may stand off
the straight line between them, so a stretch can exceed the run. It is held to 100 um, the
reach that the cycle covers without a repeater.

.. list-table::
   :header-rows: 1

   * - Segment
     - Repeaters on a path
     - Longest stretch (um)
     - Layers
   * - G2 to G3
     - none
     - 10
     - M2 to M4, local
   * - G3 to G4
     - at most 2
     - 100
     - M4 and M6 east and west, M5 and M7 north, with at least half of the routed length on
       M4 to M7
   * - G4 to E0
     - at most 2
     - 100
     - M4 and M6 east and west, with at least half of the routed length on M4 to M7
   * - E6 to E7, E7 to E8
     - at most 2
     - 90
     - M3 and M5 north, M2 and M4 for the short jogs
   * - E8 to pin
     - the port buffer
     - 5
     - M2 to M5 (the pins are M5)

Runs of 100 um need no repeater at this clock, so the plan adds none of its own. M2 and M3
take the connections inside a station. M8 and M9 carry only power, and M7 has only the two
free tracks of each triple. Every bus wire must lie on
M2 to M7. The two long read segments must carry at least half of their routed length on M4 to
M7, and the other segments' shares are reported.

What is compared
----------------

``scripts/bus_report.tcl`` reads the placed or routed database and reports each read bus
(port 0 to 7) segment by segment, then the credits of each port and the output bus. For every
receiving register it checks the place above, finds each sending register by tracing back
from the D pin through any number of cells that are not registers, and measures the run, the
repeaters and the stretch along every path that it finds. The trace enters only nets from
which a sender can be reached, so it follows the bit without walking the rest of the logic
cone; a trace that takes more than 100,000 steps is a miss. On a routed database it adds up the routed length of the path's nets
by layer. A segment fails when a register or a bit is missing, a register stands away from its
place, or a run, repeater count, stretch or layer share is over the plan. A database without
routing fails as well, unless ``BUS_PLACED=1`` asks for the figures of placement alone.

The comparison reads places and wires, not timing. The timing of each segment is judged by
the sign-off run's slack check on extracted parasitics.
