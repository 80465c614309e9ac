Opaleye-CSIRX integration notes
===============================

Opaleye-CSIRX is one flat ASAP7 hard block with 22 register files. The eight sensor ports
enter on the south edge, the 256-bit output stream leaves on the north edge, and the register
port and scan sit on the west edge. The chip top places the block once, brings it ten clocks
and ten resets, feeds it from M9 and routes over it on the M7 tracks that it leaves free.
What the block does at its pins is in the interface document. These notes give what the top
needs to place, clock, time, test and power it.

The block is not signed off yet. The open items are listed at the end.

Hand-off views
--------------

``make handoff`` writes every view to ``build/handoff`` from the flow's final database.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``csirx.gds``
     - layout, top cell ``csirx``, origin at the die's lower left corner
   * - ``csirx.lef``
     - LEF abstract: pins, supply pins and obstructions
   * - ``csirx_slow.lib``, ``csirx_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode
   * - ``csirx_slow_early.lib``, ``csirx_fast_early.lib``
     - the same models with each output's earliest clock-to-output, for hold
   * - ``csirx.v``
     - netlist, without the physical-only cells (taps, fill)
   * - ``csirx_slow.spef``, ``csirx_fast.spef``
     - the block's extraction
   * - ``csirx_func.sdc``, ``csirx_shift.sdc``
     - the block's constraints of each mode, with the port budgets
   * - ``bus_plan.rst``
     - the bus plan

The register files are empty cells (``fakeregfile_64x64``, ``fakeregfile_128x64``) in the GDS.
The kit has no layout for them, so the chip's merge must take them from wherever the top
takes the register files' layout.

The platform's extraction rules hold one process corner, so both SPEF files are the same
extraction. Sign-off times every corner on such an extraction too.

The project's constraints count each port budget from the mean arrival of its clock at the
block's registers, which the sign-off command's SDC helper finds when they are read. The
hand-off SDC files are written back by the timer from the routed block with its extraction
(``flow/handoff_sdc.tcl``), so each budget names the register clock pin it counts from and the
files need no helper.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session with only its own
corner loaded, on the block's extraction, with propagated clocks, no source latency and no
driving cell on the inputs. The chip's own drivers and clock tree then come on top of the
model. A model holds, for each input, its setup and hold requirement against its clock pin and,
for each output, a clock-to-output table over the load. Each clock pin carries the block's
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

``write_timing_model`` takes each output's table from its latest path alone, and on an output
with a long wire inside the block the table misses the flat arrival (by 10 ps on
``scan_out[0]`` at the fast corner). We therefore move every output's tables, edge by edge, so
that at the constraints' output load of 4 fF they give the flat block's latest arrival, and
write early models whose tables give its earliest. The top reads a corner's model with
``read_liberty -max`` and its early model with ``read_liberty -min``.

With ideal clocks OpenSTA takes the models' clock insertion out of their checks and outputs,
since it expects the top's tree to balance against it. The port figures below hold once the
top's clocks are propagated.

The models carry no OCV derate, because ``write_timing_model`` sets the derates aside. Sign-off
times the block with 5% on every cell and net, so an input's setup and hold requirement there
is larger than in the model by about 5% of its data and clock paths together.

Read-back
~~~~~~~~~

``make check-handoff`` reads every view back and fails on a view that does not read, on a
warning while the constraints are read, and on any port whose figures differ from the flat
block's by more than 5 ps or 2%, whichever is larger.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Read by
     - Checked
   * - LEF abstract
     - OpenROAD, on the technology LEF
     - class ``BLOCK``, one pin for each port of the netlist with the same direction, supply
       pins on M9 alone
   * - GDS
     - KLayout
     - one top cell ``csirx`` of the abstract's size, every layer in the platform's layer map,
       M1 to M9 and V0 to V8 drawn, no empty cell but the register files
   * - netlist and SPEF
     - OpenROAD, on the cell and macro LEFs
     - the netlist links, and each corner's SPEF annotates every driver that has a load
   * - SDC
     - OpenROAD, on the netlist
     - each mode reads with no warning and defines ten clocks
   * - Liberty
     - OpenROAD, instanced in a top with every port wired to a top port
     - each input's setup and hold requirement and each output's latest and earliest
       clock-to-output, for a rising and a falling port, against the flat block at the same
       corner on the same SPEF

For the port comparison the top reads the block's functional constraints without the driving
cell, so its clocks are the block's clocks at the same pins. Both sides then set every budgeted
port's delay to 0 from its own clock, with no uncertainty and no derate, and the figures are
read from the setup and hold slack. ``scan_en`` and ``scan_mode`` are constant in functional
mode and the resets have no budget, so neither is compared.

On run 33's final block (as on runs 13, 27 and 31) every view reads back, both modes' constraints read
with no warning, and every port of both corners' models agrees with the flat block within
0.01 ps. The same timer
writes and reads the models, so this mostly guards against a view written from the wrong
corner, extraction, constraints or clock setup.

``make check-handoff-broken`` runs the same check on the views with one setup arc of the slow
model moved by 30 ps (``tests/cases/liberty_arc_moved.py``), and passes only if the check fails
and names that port.

Pins
----

``flow/pins.tcl`` places every pin on the die edge, on its layer's track grid, in port order at
one pitch for each edge. The order follows the PHYs west to east on the south edge and the
pixel lanes west to east on the north edge. The table below comes from the final database.

.. include:: pins.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Notes
   * - ``clk_core``
     - 889 ps
     - subsystem PLL
     - enters at the north centre
   * - ``p0_byte_clk`` to ``p7_byte_clk``
     - 3.2 ns
     - each D-PHY's byte clock
     - may stop at any time, enters in the middle of its port's pins
   * - ``reg_clk``
     - 5.0 ns
     - register fabric clock
     - west edge

All ten clocks are asynchronous to each other, and the block needs no phase relation between
them. Every crossing inside the block goes through a synchronizer or is held and qualified by
one. The top should declare the clocks asynchronous where they meet outside the block. In scan
shift every clock runs at 200 MHz.

The block's trees reach its registers and register files with the insertion delays below, in
ps, on its own extraction without derate. The top balances its tree against the mean, since
every port budget counts from the mean arrival at the block's registers.

.. include:: clock_insertion.rst

Resets
------

Each reset is asynchronous and active low, asserted at once and released through a
synchronizer inside the block, so its release needs no timing from the top. Every reset must
be held for at least 80 ns, which is 16 cycles of the 200 MHz register clock (the
specification, section Minimum reset length). A byte clock that is stopped while its port's
reset is released keeps that port in reset inside the block until the clock runs.

Each reset may be applied alone. A port reset clears only that port and ends its packet on the
output with the error flag, ``core_rst_n`` also holds every port's byte side, and
``reg_rst_n`` restores the register defaults. The full effect of each is given in the interface
document, section Clocks and resets.

In functional mode each reset is bounded from its pin to the synchronizers by the period of
the fastest clock it reaches (889 ps for ``core_rst_n`` and the port resets, 5 ns for
``reg_rst_n``), with no hold or removal check.

Timing budgets
--------------

The block's constraints give the outside world these budgets. Each counts from the mean
arrival of its clock at the block's registers, except the sensor ports in functional mode,
which count from the byte clock at the pin. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Functional mode
     - Shift mode
   * - PPI inputs
     - 1.28 ns input delay, at least 0
     - 2.0 ns
   * - ``m_axis_*`` outputs
     - 445 ps output delay
     - 2.0 ns
   * - ``m_axis_tready``
     - 490 ps input delay
     - 2.0 ns
   * - register port
     - 2.0 ns in and out
     - 2.0 ns
   * - scan ports
     - 40% of the chain's clock period
     - 2.0 ns

The minimum of every input and output delay is 0.

Register map
------------

The register map, with the access protocol of the register port, is in the interface
document, section Register map.

Scan
----

The block has 25 chains, each on one clock, so no chain crosses a clock domain. Every flop is
on a chain except the reset synchronizers' flops, which ``scan_mode`` holds released. Every
ASAP7 scan flop gives QN, so a chain returns its input after as many shift clocks as it has
flops, inverted when that number is odd. The order of each chain is in ``scan_chains.txt``
beside the flow's final database (one line a chain: index, clock, length, then the flops in
shift order).

.. include:: scan_chains.rst

The tester holds ``scan_mode`` high for the whole test and ``scan_en`` high while it shifts.
Shift runs every clock at 200 MHz with a 2 ns budget on every port from its chain's clock
(``csirx_shift.sdc``). Neither control is timed as a signal in either mode, so each must have
settled at every load, as the table above gives, before the first clock edge after it changes.
``scan_en`` reaches about 16,500 loads and settles late, close to a whole shift period at the
slow corner, so the tester leaves one shift period without a clock edge after each change of
``scan_en``. In functional use both controls are tied low. No capture mode is constrained, so
capture with ``scan_mode`` high is timed by neither mode.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps in the pin table, across the whole core
height. M8 and M9 carry only power, and no signal of the block uses them.

The block's static drop was measured by sign-off's ir check at the workload's power, 171 mW
(run 15), with the register files at the specification's estimates of 1.5 and 2.5 mW. The
committed grid was measured on run 15's routed block with its grid replaced (run 19), and on
run 33's final block in the whole sign-off run 34, whose figures the table gives (the worst
node among the standard cells' supply pins, which the check's node list holds). The top has
the rest of the 2% budget of each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Worst node
     - Left to the top
   * - ``VDD``
     - 0.92% (6.45 mV)
     - a clock buffer of ``clk_core`` at (196.9, 54.3) um
     - 1.08%
   * - ``VSS``
     - 1.00% (7.00 mV)
     - the clock buffer of the unpack register file at (146.0, 83.7) um
     - 1.00%

Bus plan
--------

The bus plan is part of the hand-off. It places the pipeline stations of the eight FIFO read
buses and the output bus and gives their layers and repeater spacing. The output bus reaches the
north pins in pixel-lane order, so the top can run its stream west to east without crossing.

Reserved tracks
---------------

Every third M7 track over the block (index 0 mod 3 of its M7 grid, counted from the die origin)
is left empty for the chip's routes.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The figures are from the final block of run 33 and its abstract (``lef/csirx.lef``, which
``make lef`` wrote again unchanged from run 31's and run 33's final blocks), with run 13's
beside them. The frozen outline has 1,431 reserved M7 tracks (run 13's outline had 1,436).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - reserved tracks
     - M7, 0.192 um pitch, the first 0.016 um from the block's origin, 1,431 tracks
   * - free band in the abstract
     - 0.096 um centred on each track, over the whole height
   * - obstructed in the abstract
     - M1 to M6 and M8 whole, M7 outside the free bands
   * - supply pins
     - ``VDD`` and ``VSS`` straps on M9, 1.6 um wide, 10.8 um pitch per net

The block must be placed in R0 with its origin on a multiple of the chip's M7 pitch (0.064
um), so that its reserved tracks are tracks of the chip. A chip net crosses the block as a
minimum-width (0.032 um) M7 wire on one reserved track, straight from edge to edge, since M6
and M8 are blocked and no via can be placed over the block. No layer over the block is free for
east-west signals, which go around it. The chip's supply joins the block by M9 straps laid over
the block's M9 pins and run on to the chip's grid.

OpenROAD's global router merges a macro's obstructions on one layer into a single box and
widens it by the layer's largest spacing (0.072 um on M7), so it sees no capacity on the
reserved tracks. Nets over the block need route guides along their tracks from the chip's
own script, as the routing trial below gives them. The detailed router reads the abstract as
it is.

Routing trial
~~~~~~~~~~~~~

``make top-trial`` builds a small chip top in OpenROAD from the platform's LEFs and
``lef/csirx.lef`` alone. The block stands at (5.76, 8.64) um in a 287.136 x 156.060 um die.
Each reserved track carries a net between pins on the die's south and north edges, four nets
run from the west edge to the east edge around the block, and M9 straps over the block's
supply pins join an M8 and M9 ring. The trial fails on a detailed-routing violation, on a
crossing net with anything but M7 on its own track over the block, and on a supply pin with
no top strap of its net over it. The detailed router runs one pass, in which a sound abstract
routes clean. ``make top-trial-broken`` runs the trial on a copy of the abstract with one free
band covered and passes only when the trial fails on that track's net.

.. list-table::
   :header-rows: 1

   * - Result
     - Final block of run 33 (abstract of run 33)
     - Routed block of run 13 (run 23)
   * - detailed-routing violations
     - 0
     - 0
   * - crossing nets on their own track over the whole block
     - 1,431 of 1,431
     - 1,436 of 1,436
   * - block supply pins under a top strap
     - 50 of 50
     - 51 of 51
   * - run time and peak memory, two threads
     - 13 minutes, 2.4 GB (with ``make check-handoff`` beside it)
     - 15 minutes, 2.5 GB

.. image:: ../runs/top_trial.png

Estimates
---------

These figures rest on estimates:

- The register files have a typical Liberty view only. Both corners time them with it, with a
  10% derate in sign-off, so paths through them are estimates, and so are the insertion delays
  at their clock pins.
- The register files' power (1.5 mW for a 64x64 and 2.5 mW for a 128x64) is the
  specification's estimate, and the drop figures above rest on it.

Open items
----------

The pin, clock insertion and scan tables come from the final block of the repaired RTL (run
40; ``make integration-figures``), on which ``make check-handoff`` also reads every view back
with no miss. That block is signed off (run 41, SIGNOFF PASS) but not released. The other figures of this document come from run 33's final block,
which is release 1.0's (commit 44cf06a): the whole sign-off run 34 signed it off (SIGNOFF
PASS, with an empty pending list), and the same flow run from a clean clone with an empty build
folder gave the same final database and passed ``signoff run --release`` (SIGNOFF PASS, 30
checks; run 35). The pin table and the abstract are the same for both blocks.

On run 13's block each scan output of the byte and register chains is driven by one buffer
over a long wire to the west edge (``scan_out[23]``: 59 fF, a 539 ps transition at the pin at
the slow corner), and ``scan_en`` settles only near the end of a shift period (section Scan).
Both reach the top. On run 33's final block sign-off's electrical check finds no pin over a
slew or capacitance limit (run 34).
