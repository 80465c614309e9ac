Floorplan, power grid and clocking
==================================

Opaleye-CSIRX is laid out the way its data flows. The eight sensor ports enter on the south
edge, each port's byte-side logic and FIFO macros form a tile directly above its pins, the
engine and its context macros fill the middle, and the unpacker, packer and output stage sit
along the north edge where the 256-bit stream leaves. The register block and the scan pins are
on the west edge. The flow (``flow/config.mk`` and the Tcl hooks beside it) builds this
floorplan from queries on the netlist, so no coordinate depends on an instance number that
synthesis makes up.

Outline
-------

The outline is a 2:1 rectangle sized for 50% utilization at the start of placement. We count
cells, taps and macros over the core, every flop at the area of the scan flop that replaces it
(``SDFHx1`` is 0.365 um2 against 0.292 um2 for ``DFFHQNx1``), and add 12% to the cells for
repair buffers and the clock trees. ``make synth`` prints the result of this rule beside the
cell counts in ``build/flow/cells_by_unit.txt``, so the outline can be fixed at RTL freeze
from the frozen netlist.

The frozen RTL gives these figures (``build/flow/cells_by_unit.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells
     - 78,358 (15,690 flops)
   * - cell area as synthesized
     - 10,461 um2
   * - cell area with scan flops
     - 11,600 um2
   * - with 12% for repair and clock trees
     - 12,992 um2
   * - taps (0.35% of the core)
     - 130 um2
   * - macros (16 of 8.36 x 28 um, 6 of 8.36 x 33.6 um)
     - 5,431 um2
   * - core at 50%
     - 37,106 um2
   * - core outline, 8 x 631 sites by 505 rows
     - 272.592 x 136.35 um
   * - die outline, 1.08 um margin
     - 274.752 x 138.51 um (38,056 um2)

The core width is a whole number of sites in each of the eight port tiles (631 sites of
0.054 um), and the height a whole number of 0.27 um rows. ``TILE_SITES`` and ``CORE_ROWS`` in
``flow/config.mk`` set both, and the floorplan check holds the database to them. The plan
started from 248.4 x 124.2 um (575 sites, 460 rows), which assumed 50,000 cells. The first
committed RTL, with 80,000 cells, had a core of 633 sites by 506 rows (273.46 x 136.62 um),
which the runs up to run 16 used. The outline above was frozen with the RTL and is the one the
die-area goal of the limits holds.

Regions
-------

Coordinates are in the core, from its lower left corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - byte strip
     - y 0 to 9.72 um, full width
     - lane alignment and beat packing of each port, under its own pins
   * - port tiles
     - y 9.72 to 37.72 um, tile n at x n x 34.074 um
     - the tile's two FIFO macros at its boundaries, the write side and tag flops, the
       core-side read station in the channel between the macros
   * - middle
     - y 37.72 to 84.36 um
     - read merge and arbiter at the centre, header and CRC, the context macros in one row
       (y 50.76 to 84.36 um), the context pipeline
   * - north band
     - y 84.36 um to the top
     - unpacker and packer by pixel lane, the output stage along the north edge
   * - west
     - beside the west pins
     - register block and its synchronizers

Only the macros are fixed. The placer puts the logic, and these regions are where the
connections pull it.

Port tiles and FIFO macros
--------------------------

Each tile is one eighth of the core, 34.074 um. Its two ``fakeregfile_64x64`` macros stand at
the tile's boundaries, 9.72 um (36 rows) above the core's south edge. The west one is flipped
(FN) so that its pins, all on one side in M4, face east, and the east one stands in N with its
pins facing west. Both face the tile's own channel. The backs of neighbouring tiles' macros
stand 0.44 um apart, inside both halos, so no row runs between them.

The register files' pins are 24 nm squares on M4, 48 nm apart along the pin edge. The router
needs each pin's centre on an M4 track and the pin column clear of the M5 tracks: in run 13
it left pins between two M4 tracks unconnected and found no way to columns within 8 nm of an
M5 track. The M4 and M5 tracks (48 nm) meet the rows only every 8 rows and the sites every 8
sites. ``flow/macros.tcl`` therefore puts each macro on the nearest row whose M4 tracks pass
through its pin centres, and moves it up to 7 sites into its channel, to the column farthest
from an M5 track. For the FIFO macros that is row 36, two rows below the 10.26 um of the plan,
and for the context macros row 188. Every pin column then lies 22 nm (FN) or 24 nm (N) from
the nearest M5 track, the most that the site grid allows, and the routing stage's move onto the
tracks (``flow/route_pre.tcl``) finds nothing to move. The floorplan check holds every pin of
every macro to this and names a macro whose pins are off the tracks.

The channel between the macros is 16.97 um. A halo of 1.08 um (20 sites) on each pin side
keeps cells off the pin edge, which leaves 14.81 um of rows in the channel. The M5 straps stand
5.4 um apart, so at least two strap pairs cross every channel row, and the rails beside the halo
are fed like any other. A halo of 0.54 um (two rows) lies above and below each macro. The script
finds each macro's port through the byte clock on its ``wclk`` pin, and the one that sorts first
by name takes the west position (``u_ram_high``, bits 127 to 64, then ``u_ram_low``).

The strip of 9.72 um under the macros holds the byte-side logic of about 1,300 cells a port,
close to the port's 50 pins.

Context macros
--------------

The six ``fakeregfile_128x64`` macros stand in one row in the middle of the core, as three
facing pairs centred at a quarter, a half and three quarters of the width. In each pair the
west macro is flipped (FN) and the east one stands in N, so both face a channel of 19.99 um
between them (20.52 um, 380 sites, before each moves onto the tracks). Group A of the context (packet state and residue, ``u_merge_ram``
and ``u_unpack_ram`` in ``csirx_ctx_store``) takes the centre pair, next to the merge stage.
Group B (the partial output word, ``g_word_ram[0]`` to ``[3]``) takes the outer pairs, words
0 and 1 to the west and 2 and 3 to the east. The script tells the groups apart by structure:
the four group B macros are built by one generate loop, and the two of group A are not. The
same 1.08 um and 0.54 um halos apply.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Count
     - Where
   * - FIFO, ``fakeregfile_64x64``
     - FN west, N east
     - 16
     - tile boundaries, y 9.72 um
   * - context, ``fakeregfile_128x64``
     - FN west, N east
     - 6
     - pairs at W/4, W/2, 3W/4, y 50.76 um

Rows and taps
-------------

The tap script cuts the rows around each macro by its halo and puts the kit's tap cell at both
ends of every row segment (it doubles as the end cap) and every 25 um in between. The sign-off
rule is 30 um along both wells, and the script checks every row against 25 um before the flow
goes on. The channel rows are 14.81 um long, so their end taps alone cover them. At this
outline the script places 2,522 end caps and 1,630 taps (121 um2).

Pins
----

Every pin is placed by ``flow/pins.tcl`` in port order at one pitch for each edge, on the track
grid of its layer. The south and north pins are on M5 and the west pins on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Layer
     - Pitch
     - Order
   * - south
     - sensor port n, 50 pins
     - M5
     - 0.576 um, groups at the tile pitch
     - group n centred on tile n: ``pN_rst_n``, ``pN_rx_byte_hs[0]`` to ``[31]``, then
       ``valid``, ``active``, ``sync`` and ``err_sot_sync`` bits 0 to 3, with
       ``pN_byte_clk`` 25th, in the middle of the group
   * - north
     - output stream, 342 pins
     - M5
     - 0.672 um
     - west to east: pixel lanes 0 to 7 (16 data bits then 2 keep bits each),
       ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser[0]`` to
       ``[23]``, ``clk_core``, ``core_rst_n``, ``m_axis_tuser[24]`` to ``[48]``, pixel lanes
       8 to 15
   * - west
     - register port and scan, 133 pins
     - M4
     - 0.768 um
     - north to south: ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``, buses from bit 0

``clk_core`` lands within 0.4 um of the north edge's centre. The supply pins are the M9 straps.

Routing layers and reserved tracks
----------------------------------

Signals route on M2 to M7. M8 and M9 carry only power. The chip reserves every third M7 track
over the block: the M7 grid starts 0.016 um from the die origin with a pitch of 0.064 um, and
the tracks with index 0 mod 3 (x = 0.016 + 0.192 k um) are the chip's. Each of them carries a
routing obstruction one wire wide (0.032 um) over the whole die height, 1,431 of the 4,293
M7 tracks of the frozen outline. Our own M7 shapes stay on the two tracks in between, where a 0.032 um wire keeps
the 0.032 um spacing to the chip's wire.

ASAP7's M7 end-of-line rule (0.03 um beyond a line end narrower than 0.0375 um, over a window
0.04 um to each side) reaches the neighbouring track. Every free track is next to a reserved
one, so each of our M7 line ends faces the chip's wire. The router sees the obstructions as
metal and has to keep its line ends legal against them. The M7 power straps run to the die's
edges, so none of their ends faces a reserved track inside the block. How much M7 this costs
is seen at routing.

LEF abstract
~~~~~~~~~~~~

``make abstract`` writes the block's LEF abstract (``build/handoff/csirx.lef``) from the routed
database with ``flow/abstract_lef.tcl``, and ``make lef`` copies it to ``lef/csirx.lef``, the
copy that the chip-level routing trial reads. The script finds the outline, pins, supply
straps and tracks by query. The figures below are from the final block of run 33 on the
frozen outline (the abstract is the same file as run 27's and run 31's).

.. list-table::
   :header-rows: 1

   * - Item
     - Abstract
   * - macro
     - ``csirx``, class BLOCK, origin 0 0, 274.752 x 138.510 um, no symmetry
   * - signal pins
     - 875, each with the database's layer and rectangle (M5 on the south and north edges,
       M4 on the west edge)
   * - supply pins
     - ``VDD`` (25) and ``VSS`` (25) on M9, the grid's 1.6 um straps from y = 1.071 to
       137.439 um
   * - reserved tracks
     - M7 at x = 0.016 + 0.192 k um from the block's origin, k = 0 to 1,430 (1,431 of 4,293
       tracks)
   * - free band
     - 0.096 um centred on each reserved track over the whole height, which is the chip's
       0.032 um wire and 0.032 um spacing on either side
   * - obstructions
     - M1 to M6 and M8 over the whole block, M7 everywhere outside the free bands, nothing
       on M9 besides the supply pins

M8 is blocked whole because our mesh crosses the core every 5.4 um and the chip's signals do
not use M8 or M9 over the block. M9 stays open between the supply pins for the chip's own
straps. The block has no symmetry in the abstract, so it can be placed only in R0, because a
mirrored block would move the reserved tracks off the chip's grid.

The M7 obstructions between two free bands are written as three stripes one wire wide, with
``DESIGNRULEWIDTH 0.032`` on the layer. OpenROAD's detailed router applies the spacing table
to an obstruction's own width, so a single 0.096 um shape asks 0.072 um of the chip's wire,
while the block's metal beside a free band is minimum width and needs 0.032 um. With single
shapes the routing trial's router ran about four times slower and, on a 20 um wide cut of the
abstract, moved 2 of 105 nets off their tracks.

The script stops with an error when a signal pin on M7 lies in a free band, or when a pin
below M7 lies inside the block (not on its edge) under a free band, since the chip could reach
it only through the reserved track. ``make abstract-broken`` gives one north-edge pin of a copy
of the database an M7 shape on a reserved track (``tests/cases/pin_on_track.tcl``) and passes
only when the script stops naming that pin.

``make check-abstract`` holds the abstract to the routed database and its GDS. It compares the
size with the die and with the GDS's bounding box, every pin shape with the database (layer
and rectangle) and with the GDS's pin shapes, and the reserved tracks with the database's M7
routing obstructions. It then requires every reserved track to be free over the whole height
in a band of 0.096 um, every shape of the GDS on M1 to M9 to lie under an obstruction or pin of
its layer (for M7 it names the track where one does not), and the block's M7 within 0.072 um of
a reserved track to be no wider than one wire. It prints one line for each miss. ``make
check-abstract-broken`` covers the free band nearest the block's centre in a copy of the
abstract (``tests/cases/abstract_covered_track.py``) and passes only when the check fails
naming that track.

Power grid
----------

The grid runs from the M1 and M2 rails up to M9, whose straps are the block's supply pins. The
register files draw most of the current, so they get straps of their own.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - horizontal
     - 0.018
     - one row
     - 0.54
     - cell rails
   * - M5, core
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - rails to M6
   * - M5, register files
     - vertical
     - 0.12
     - 0.072
     - 1.5, five pairs a macro
     - the macros' M4 supply stripes to M6
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - lower mesh
   * - M7
     - vertical
     - 0.032
     - 0.032
     - 0.768
     - via landings between M6 and M8, VSS and VDD on the two free tracks of every fourth
       triple, from the die's south edge to its north edge
   * - M8
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - the same tracks as M6
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.8, 25 pairs centred on the core
     - upper mesh and block pins

The M7 straps must fit between two reserved tracks, so they are one minimum wire wide and
carry 12.5 ohm per um. We avoid running current along them. M8 lies exactly over M6, strap for
strap, so the V6 and V7 cuts of each crossing sit on the same spot of an M7 strap, and the M7
strap between them is only the cut's landing. With 355 M7 straps per net across the core and
26 M6 straps per net, there are about 9,200 stacked crossings per net, one every 0.768 um
along each M6 strap. The straps take a quarter of the free M7 tracks. The router used 138 um
of M7 for signals in run 13.

Via cut pitches are set above M6, where pdngen's defaults break the kit's spacing: 0.34 by
0.08 um between M6 and M7, 0.08 um between M7 and M8, and 0.114 um between M8 and M9. The
platform gives M8 and M9 no resistance, so the flow sets the extraction rules' values before
its own grid checks. The reserved-track obstructions are added after pdngen, because pdngen
refuses a via next to an obstruction on M7, although the merged strap meets spacing.

Register files
~~~~~~~~~~~~~~

A register file's supply pins are M4 stripes across its 8.36 um width, 1.536 um apart for each
net (18 a net on a FIFO macro). At the workload's power a FIFO macro draws 5.5 mW and a context
macro 8.7 mW, the Liberty's power plus the specification's estimates of 1.5 and 2.5 mW, which
is 7.9 and 12.4 mA from an area of 234 and 281 um2. The standard cells draw about 1.4 uA per
um2. Fed only where a core M5 strap happened to cross it, each macro's centre was the worst
node of its area in run 15 (VDD 2.57% at port 7's ``u_ram_low``, VSS 2.27%, standard cells
under 0.9%). Read per layer inside that macro (the table at the end of this section), most of
its 18 mV lay in the macro's own feed, the M4 stripes, their V4 cuts and the M5 straps, and
the rest in M6 and M8, which carried the current sideways to the few V6 and V7 stacks.

The macro grid puts five pairs of M5 straps over each register file, 1.5 um apart and centred
on its width, so they stand 1 um clear of the pin edge in either orientation. Each M4 stripe
is fed five times along its length, and each strap meets every M6 strap that crosses the
macro. The denser M7 straps then take the current up from M6 within 0.4 um of where it
arrives. The macro grid has a halo of 1.08 um at the sides, which keeps the core's rails and
M5 straps out of the gaps between macros, where they would be left unconnected, and of 0.27 um
above and below, so that the core's M5 straps still cross the rail of the first row beyond the
rows' 0.54 um keep-out.

The M7 straps run from die edge to die edge. pdngen trims a strap that ends at the core's edge
back to its last via, which left the outermost V7 cut of every M7 strap 8 nm from the strap's
end, where the deck asks for 11 nm on two opposite sides (V7.M7.EN.1, 46 markers in run 15's
sampled windows). A strap extended to the die boundary is not trimmed, and its outermost cut
lies 1.46 um inside its end. pdngen also gives each supply pin a shape at every strap end on
the die's edge, so ``flow/pdn_post.tcl`` makes each supply pin again from its M9 shapes alone
(the floorplan check found 1,420 M7 pin shapes before that). The kit's deck, run on the M6 to
M8 layers of the grid in two bands of 275 x 10 um along the south and north edges, found 102
V7.M7.EN.1 markers in each band with the old grid and none with this one. Around the macros of
tile 0, on M4 to M8, the new grid adds no rule class that the old one did not have
(V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2, M8.S.6 and M8.S.8, which stock blocks break too).

Judging the drop before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ir check cannot judge a placed database: its power check extracts the routed nets
first and stops with "extraction found no routed net" (``signoff run signoff/csirx.toml --only
ir -D stage=3_place``). ``scripts/grid_drop.tcl`` therefore runs OpenROAD's
``analyze_power_grid`` on a placed database, one net a session. Like sign-off's ir check it
takes the kit's sheet and cut resistances, feeds the net over its M9 pins and gives each macro
the specification's power on top of its Liberty power. The instance power comes from a sign-off
power run (run 15's ``power/instances.tsv``). On run 15's routed database these inputs give
sign-off's figure exactly (VDD 2.57%, 18 mV at port 7's ``u_ram_low``). A placed database lacks
the clock trees, hold buffers and fill, so the script scales the placed cells' power up to the
workload's total (by 1.73). The macros' drop, which sets the worst node, is then comparable
with sign-off's. The standard cells draw the workload's total current, but spread as the placed
cells lie rather than as the routed block's, so their figure is a guide only. The script also
writes the grid's resistor network and the current in each segment, and
``scripts/grid_levels.py`` reads from them the largest drop across one segment on each metal
and via level inside each macro, which is how the drop per layer is read here.

.. list-table::
   :header-rows: 1

   * - Grid
     - Database
     - How
     - VDD
     - VSS
     - Worst macro
     - Standard cells (VDD, VSS)
   * - core M5 straps only, M7 every 28th triple
     - run 15, routed
     - sign-off's ir check
     - 2.57%
     - 2.27%
     - port 7 ``u_ram_low``
     - under 0.9%
   * - core M5 straps only, M7 every 28th triple
     - run 19, placed
     - ``grid_drop.tcl``
     - 2.19%
     - 1.97%
     - port 5 ``u_ram_high`` (VDD), ``u_unpack_ram`` (VSS)
     - 0.88%, 0.94%
   * - macro grid, M7 every fourth triple, M9 as before
     - run 19, placed
     - ``grid_drop.tcl``
     - 0.70%
     - 1.03%
     - port 7 ``u_ram_low``
     - 0.40%, 0.51%
   * - the same with M9 centred on the core
     - run 19, placed
     - ``grid_drop.tcl``
     - 0.83%
     - 0.76%
     - port 0 ``u_ram_high`` (VDD), port 7 ``u_ram_low`` (VSS)
     - 0.40%, 0.50%
   * - the same, macro halo 0.54 um above and below
     - run 15, routed, with this grid in place of its own
     - sign-off's ir check
     - 0.87%
     - 0.99%
     - port 0 ``u_ram_high`` (VDD 0.87%), port 7 ``u_ram_low`` (VSS 0.76%)
     - 0.73%, 0.99%
   * - the same, macro halo 0.27 um above and below
     - run 15, routed, with this grid in place of its own
     - sign-off's ir check
     - 0.87%
     - 0.76%
     - port 0 ``u_ram_high`` (VDD), port 7 ``u_ram_low`` (VSS)
     - 0.73%, 0.64%
   * - the same, in the full flow
     - run 27, final
     - sign-off's ir check (run 28)
     - 0.84%
     - 1.00%
     - not in the check's node list
     - 0.84%, 1.00% (a ``clk_core`` buffer, the unpack register file's clock buffer)
   * - the same, in the full flow
     - run 31, final
     - sign-off's ir check (run 32)
     - 0.92%
     - 1.00%
     - not in the check's node list
     - 0.92%, 1.00% (a ``clk_core`` buffer, the unpack register file's clock buffer)
   * - the same, in the full flow
     - run 33, final
     - sign-off's ir check (run 34)
     - 0.92%
     - 1.00%
     - not in the check's node list
     - 0.92%, 1.00% (the same two buffers)

The M9 pairs first started 1.9 um from the core's west edge and ended 6.7 um from its east
edge, so port 7's ``u_ram_low`` stood wholly east of the last VSS strap and reached 1.03% on
VSS while every other macro stayed under 0.71%. Centred, they leave 4.3 um at either edge, and
the macros lie between 0.54% and 0.83% on both nets. The flow uses the centred grid.

For a sign-off figure of this grid, run 15's routed database had its grid replaced by this one
in an OpenROAD session, the cells, macros and signal wires staying where run 15 put them, and
sign-off's ir check ran on it with its own workload power (``signoff run signoff/csirx.toml
--only ir -D flow=DIR -D stage=6_final``). Its macros lie between 0.51% and 0.87%, as estimated
at placement. With the macro grid's halo at 0.54 um above and below, the rows' keep-out, the
worst VSS node (0.99%) was a clock buffer of port 0's read clock in the row just below a FIFO
macro: the core's M5 straps stopped short of that row's upper rail, which was then fed from the
channel along M1 and M2, up to 5 um away. With the halo at one row the straps cross that rail,
and both nets' worst nodes are macros again. The placed database has no clock buffers yet, so
the estimate does not show this.

The drop per level inside port 7's ``u_ram_low``, as the largest current times resistance of
one grid segment there (mV, VDD):

.. list-table::
   :header-rows: 1

   * - Grid
     - V8
     - M8
     - V7
     - M7
     - V6
     - M6
     - V5
     - M5
     - V4
     - M4
   * - run 15, routed, old grid
     - 0.5
     - 3.4
     - 1.5
     - 2.2
     - 2.1
     - 3.3
     - 1.0
     - 5.2
     - 4.1
     - 4.5
   * - run 19, placed, macro grid and centred M9
     - 0.4
     - 0.5
     - 0.5
     - 1.4
     - 0.7
     - 0.3
     - 0.4
     - 0.9
     - 1.4
     - 1.4

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Sinks
   * - ``clk_core``
     - 889 ps
     - north edge, centre
     - about 8,150 flops (engine, arbiter, read side of every tile, the register block's core
       side), the 22 macros' read clocks, the 6 context macros' write clocks, 77 clock gates
       (65 of them in the register block's core side)
   * - ``pN_byte_clk``
     - 3.2 ns
     - south edge, middle of port N's group
     - about 840 flops of port N's byte strip and tile write side, its two FIFO macros' write
       clocks, 96 clock gates (64 on the tag rows, 16 each in lane alignment and beat packing)
   * - ``reg_clk``
     - 5.0 ns
     - west edge, top of the register group
     - about 800 flops and 25 clock gates of the register block

Each byte clock gets a small tree inside its own tile, and ``reg_clk`` one in the west. The
``clk_core`` tree is built from the north centre. The RTL has 870 clock gates in all, which
the trees must balance against the free branches. The tree builder takes the gates as macro
sinks and holds every other branch back to match the deepest gated one, so the gates are
prepared before the tree is built (``flow/cts_pre.tcl``). A gate with more than 200 registers
is cloned into groups of about 150 nearby registers, each copy placed in the middle of its
group, so that each gated branch is local to its registers (the engine's pipeline gate, with
3,490 registers, becomes 24). Gates with more than 32 sinks are upsized from the synthesized
``ICGx1`` to ``ICGx3``. The trees are built of SLVT buffers, and the gates are clustered four at
most within 20 um, so that nearby gates see the same latency.

The macro clock pins are taken off the tree before clock tree synthesis and joined to the
register tree after it, so that they are clocked near the flops' latency rather than on a
separate macro tree: ``flow/cts_pre.tcl`` records every clock pin with its clock net, and
``flow/cts_post.tcl`` gives each register file's clock pin a copy of the leaf buffer that
drives the nearest flop which shared its net before the tree, placed beside the pin. It
connects any clock pin that the tree builder leaves open to the leaf net of such a flop, with
a warning, which happened to one clock gate in a trial (run 12). The constraints are then read
again with ``::clock_tree_built`` set, so the port budgets follow the tree, before setup and
hold repair.

Sign-off holds every register on a port path within 5% of the period of its clock's mean
latency (44.45 ps for ``clk_core``). The copies of the output stage's gate got trees a level
apart, and run 28 missed that limit by 1.4 ps on the output registers. ``flow/cts_post.tcl``
therefore finds the port registers (traced from each data port through logic to the first
registers) and puts each one that lies more than 1.35% of the period ahead of the port
registers' mean behind a new leaf buffer, in rounds until none does (run 29: 378 registers of
``clk_core``, 290 to 361 ps before and 337 to 361 ps after, 72 buffers). It measures against
the port registers' own mean, where sign-off takes the mean of all the clock's registers; on
run 29's globally routed block the port registers lie 10 to 35 ps after the latter on
placement estimates, on its routed block's extraction -15.3 to +27.7 ps at the slow corner, and
sign-off's port skew on run 31's and run 33's final blocks is 27.6 ps (runs 32 and 34).

With the stock settings (runs 12 and 13), ``clk_core`` reached its registers 370 to 500 ps
after the pin at the slow corner on the routed block, the byte clocks 210 to 285 ps. On a
trial placement with the settings above, ``clk_core`` reaches them at 280 to 367 ps and the
byte clocks at about 200 ps on estimated wires, against 347 to 519 ps and 228 to 247 ps for
run 13's tree on the same estimate (run 18). The byte clocks' 96 gates a port are reached at
120 to 150 ps and each adds about 70 ps, so their trees stay above the aim of 150 ps. Every sensor-port input is timed from its byte clock at
the pin with a minimum input delay of 0, so each input needs about its byte tree's insertion
delay of hold delay. The flow frees the kit's hold delay cells (HB1xp67 to HB4xp67) from the
tree on for this; with buffers alone the hold repair did not converge. The clock gates are the RTL's
``csirx_clock_gate`` wrappers, each mapped in synthesis to one ``ICGx1_ASAP7_75t_R`` with its
test enable on SE, so ``scan_en`` opens every gate.

Scan
----

Synthesis maps every flop to ``DFFHQNx1`` to ``x3`` (``DFFHQx4`` is not used, since it has no
scan twin). Right after the floorplan, ``flow/scan_swap.tcl`` replaces each of them by the
``SDFH`` flop of the same drive and threshold voltage, keeping its name, clock, D and QN, with
SE on ``scan_en``. The 44 flops of the reset synchronizers have an asynchronous reset, which
no ASAP7 scan flop has, and stay out of scan. Until the chains are stitched after global
placement, each scan flop's SI takes its own D, so the flop does the same whatever ``scan_en``
does. ASAP7's scan flops have only QN, so a stitched chain inverts at every flop.

``flow/scan_stitch.tcl`` stitches the chains right after global placement. It traces each
scan flop's clock from its CLK pin through clock gates to the clock port, so no chain mixes
clocks: ``scan_in[0]`` to ``[15]`` carry the 16 chains of ``clk_core``, ``[16 + n]`` the
chain of ``pN_byte_clk`` and ``[24]`` the chain of ``reg_clk``. The ``clk_core`` flops are cut
by height into 16 bands of equal count, chain 0 at the top like its pins. Each chain runs as a
snake over strips of its flops, east and west in turn, with an even number of strips so that
it starts and ends on the west side, where the scan pins are. Falling-edge flops, if any,
would lead their chain; a synchronizer's first stage never ends one. The last flop drives
``scan_out`` through a new buffer, in place of the tie cell that held the port low. The chains
are written to ``scan_chains.txt`` beside the placed database, which the flush simulation
(``make scan-flush``, ``scripts/scan_flush.py``) reads: it shifts a random stream through
every chain of the final netlist at 200 MHz and fails on any chain whose output is not its
input delayed by its length. At the committed RTL (run 12) the ``clk_core`` chains hold 508 or
509 flops, the byte-clock chains 836 each and the ``reg_clk`` chain 807; the byte-clock chains
set the shift time.

Constraints in the flow
-----------------------

Sign-off uses two modes, each with its own file:

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - ``scan_en``, ``scan_mode``
   * - func
     - ``flow/csirx_func.sdc``
     - 889 ps, 3.2 ns, 5.0 ns
     - 0, 0 by case analysis
   * - shift
     - ``flow/csirx_shift.sdc``
     - all 5.0 ns
     - 1, 1 by case analysis

The flow places and repairs with a third file, ``flow/csirx_flow.sdc``, which reads the
functional constraints and then frees ``scan_en`` and ``scan_mode``. Shift paths into SI are
then visible to hold repair after the chains are stitched, which the functional case analysis
would hide, and ``scan_mode`` gets a port buffer and a buffer tree to its 26 loads from the
placement's repair, which leaves a constant net alone. Because both are constant in both
sign-off modes, ``scan_en``'s own setup to the SE pins and the clock gates and every path from
``scan_mode`` are not timed in the flow. The scan inputs get their port buffers when the chains
are stitched, since the stock port buffering runs before the chains exist. OpenSTA's ``write_sdc`` drops derates, case analysis and
driving cells, so every stage reads this file itself rather than the copy that the stage
before wrote. The files are written to be read again after clock tree synthesis with
``::clock_tree_built`` set, which gives the port budgets their reference pins.

Checks in the flow
------------------

The flow stops with an error when:

- reading the constraints again after the scan swap gives any warning, such as a name that
  matches nothing, or ``check_setup`` finds an unconstrained endpoint, an unclocked register,
  a loop or a missing clock (``flow/checks.tcl``);
- a macro is not placed, stands in another orientation than N or FN, lies off the placement
  grid or outside the core, or overlaps another, after macro placement, after the grid and
  after detailed placement;
- a supply pin is not on its net, or ``check_power_grid`` finds VDD or VSS open, after the
  grid (fixed instances only) and after detailed placement (every instance);
- a row has a site more than 25 um from a tap, or a flop is left without its scan twin.

``scripts/check_floorplan.tcl`` then holds the placed database to this document: the core of
``TILE_SITES`` and ``CORE_ROWS``, utilization between 40% and 65%, no cell within a macro's
halo, pins on their edges in order at one pitch, macros in N or FN at their places, every
macro pin's centre on an M4 track and every pin column at least 14 nm from an M5 track, supply
pins only on M9, no signal on M8 or M9, an
obstruction on every reserved track and no supply shape or via on one, every flop but the
reset synchronizers' a scan flop with SE driven from ``scan_en``, every clock gate's SE too,
and SLVT on at most 32% of the standard cells. It exits with 1 on any miss. On the placed
database with one FIFO macro moved 12 nm down (``tests/cases/macro_off_track.tcl``) it fails
with ``MISS: g_port\[3\].u_port_fifo/u_ram/u_ram_low has 208 pins off the M4 tracks``.
