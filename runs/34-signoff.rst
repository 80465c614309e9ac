Sign-off of run 33's final block
================================

What was run: ``make lef`` and then ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 5"``
at commit 40e426e on run 33's final block (this version's RTL; placement, clock trees and
routing of run 29 with the flow of commit 1609d41; ECO and final stages of commit 29ae412),
from 01:00 to 02:09, with nothing else on the machine. The pending list was empty for this
run.

Own checks of ``make signoff``
------------------------------

- ``make handoff``: every view written.
- ``scan-flush``: every one of the 25 chains of the final netlist flushes; ``scan-flush-broken``
  fails on chain 18 alone.
- ``check-routed``: the final database meets the floorplan and scan targets (51.7%, SLVT 18.4%,
  15,691 scan flops, 60 reset synchronizer flops, 897 clock gates, no M7 shape on a reserved
  track); ``check-routed-broken`` fails on the planted wire.
- ``bus-report``: the block keeps to the bus plan. Run 32's miss (a path of port 4's tile
  station to the east merge station with three repeaters) is gone. That segment now has at
  most 1 repeater on a path (0.23 a path on average), since the ECO stage no longer uses hold
  buffers as wire repeaters (run 33's record). The east merge station's paths to the engine
  input have two repeaters.

The sign-off run
----------------

SIGNOFF PASS: 29 checks passed; frozen, antenna, levels, faults and record had nothing to
judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items and time, or reason
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - rebuilt
     - PASS
     - 1 of 1 items passed, 0 s
   * - design
     - PASS
     - 14 of 14 items passed, 2 s
   * - size
     - PASS
     - 2 of 2 items passed, 36 s
   * - structure
     - PASS
     - 7 of 7 items passed, 41 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 141 s
   * - crossings
     - PASS
     - 5 of 5 items passed, 327 s
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - lvs
     - PASS
     - 7 of 7 items passed, 668 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 1045 s
   * - placement
     - PASS
     - 4 of 4 items passed, 1062 s
   * - bench
     - PASS
     - 24 of 24 items passed, 1126 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 1381 s
   * - electrical
     - PASS
     - 13 of 13 items passed, 1381 s
   * - slack
     - PASS
     - 42 of 42 items passed, 1386 s
   * - corners
     - PASS
     - 11 of 11 items passed, 1386 s
   * - power
     - PASS
     - 12 of 12 items passed, 1432 s
   * - grid
     - PASS
     - 7 of 7 items passed, 1438 s
   * - rtl
     - PASS
     - 7 of 7 items passed, 1675 s
   * - macros
     - PASS
     - 11 of 11 items passed, 1730 s
   * - ir
     - PASS
     - 2 of 2 items passed, 1832 s
   * - gatesim
     - PASS
     - 24 of 24 items passed, 2278 s
   * - routing
     - PASS
     - 6 of 6 items passed, 2639 s
   * - clocks
     - PASS
     - 64 of 64 items passed, 2707 s
   * - constrained
     - PASS
     - 19 of 19 items passed, 2707 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 2707 s
   * - sdc
     - PASS
     - 29 of 29 items passed, 2708 s
   * - drc
     - PASS
     - 3 of 3 items passed, 2875 s
   * - mutants
     - PASS
     - 4 of 4 items passed, 3062 s
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 7 of 7 items passed, 0 s
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 17 figures were written to runs/signoff.csv, not compared

Figures (``runs/signoff.csv`` and the run's report):

- Setup: +6.17 ps at SS in ``func`` (``u_engine/e2_sop`` to ``port_crc_value[7][1]``), TT
  +136.7 ps, FF +180.5 ps; ``shift`` +2,112.7 ps at SS.
- Hold: +5.45 ps at FF (``g_port[6].u_port_fifo/rd_data[2]`` to ``rd_data[3]``, a scan shift
  path), +11.1 ps at SS and TT; both modes.
- Port skew: ``clk_core`` 27.6 ps against 44.45 ps at SS; byte clocks 3.1 to 11.1 ps and
  ``reg_clk`` 15.0 ps, against 160 and 250 ps.
- Clock-pin slew: at most 49.7 ps against 60 ps. ``clk_core``'s mean arrival at its port
  registers: 304.7 ps at SS.
- Power and IR drop: 174.9 mW on the workload. Static drop: VDD 0.92%, VSS 1.00%.
- Area and wiring: 13,608 um2 of cells, 51.7% utilization; 623,342 um of wire and 919,429
  vias.
- Routing: 0 rule markers, 0 opens, 0 shorts on 94,511 signal nets.
- DRC: 0 markers of the deck's judged rules. The deck ran on 79 of the die's 392 windows, a
  sample that sign-off draws (another ``--seed`` draws other windows); the other 313 windows
  were not run. 48,598 markers lie in 20 rules that stock blocks break too, which sign-off does
  not judge.
- Gate-level workload on the final netlist: 141.04 Gbps (RAW8 141.17 Gbps), grant to first
  beat 5 cycles, engine input to output 8 cycles.

Against run 32 (run 31's final block): routing falls from 89 markers to 0 and DRC from 27 to 0
on the same windows, after the ECO stage's change to the held nets (run 33's record). Setup,
hold, port skew, clock slew, power and IR drop are within 0.3 ps, or the same.

After the sign-off run
----------------------

On the same final block and the views that ``make signoff`` wrote, from 02:09 to 02:52:
``make check-handoff`` (21 min) and ``make top-trial`` (13 min) side by side, then
``check-handoff-broken`` (21 min) and ``integration-figures`` (3 min) side by side, then
``check-abstract`` and ``check-abstract-broken`` (18 s each).

- ``check-handoff``: 0 misses. Every view reads back, and both modes' constraints read with no
  warning. Every port of the slow and fast Liberty is within 0.01 ps of the flat block. 1,419
  drivers have no parasitics in the SPEF, none of them with a load, as on run 31's block.
- ``check-handoff-broken``: fails on the moved arc (``p3_rx_byte_hs[5]`` setup rise, +30.0 ps
  against 5.0 allowed).
- ``integration-figures``: the pin table is unchanged. The clock insertion table differs from
  run 31's by 1 ps in two entries, and the scan settling table in two lines. ``clk_core`` at
  the slow corner: 246 to 373 ps, mean 310 ps, as before.
- ``check-abstract``: 0 misses, 1,431 reserved M7 tracks free. ``check-abstract-broken`` fails
  on track 2145.
- ``top-trial`` over the committed abstract (written again unchanged by ``make lef``):
  0 violations, 1,431 of 1,431 crossing nets on their tracks, 50 of 50 supply pins under top
  straps, 2.4 GB.

A preview of the release bars
-----------------------------

From 02:57 to 03:52, ``signoff run signoff/csirx.toml --release -j 5`` (its own ``--out``) ran
on the same build, with nothing else on the machine. This is not release 1.0: that needs the
same run on a clean clone's build from an empty folder, which has not been made. Result:
SIGNOFF PASS, 30 checks passed. ``record`` passed 19 of 19 items, the figures of
``runs/signoff.csv`` compared. frozen, antenna, levels and faults had nothing to judge. The
DRC deck again ran on 79 of the die's 392 windows.
