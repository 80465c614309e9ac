# Opaleye-CSIRX

Opaleye-CSIRX is the camera subsystem's CSI-2 receiver: eight four-lane D-PHY sensor ports,
each on its own byte clock, feed one shared stream engine on a 1.125 GHz core clock. The
engine decodes and checks packets, keeps 128 per-channel contexts in SRAM macros, and unpacks
RAW8 to RAW16, YUV422 8-bit and RGB888 onto a 256-bit AXI4-Stream output. It is one flat
ASAP7 block with 22 register-file macros and full scan.

<img src="runs/route.png" width="360" alt="routed block">

The picture is the routed block (run 13): the 16 FIFO macros along the south port tiles, the
six context macros in the middle row, the engine around them and the output stage under the
north edge.

## Targets and results

The figures come from the RTL of commit 438b96c with the flow of commit 3592210 (routed block
of run 13): the whole sign-off run 15 (`signoff run signoff/csirx.toml -j 5 --record`, every
check in one run, 58 minutes, recorded in `runs/signoff.csv`), the own checks of `make
signoff` (check-routed, its planted-wire twin and the bus comparison run again on that block
with this version's scripts; the scan flush as of commit a10d5d2), and the bench, coverage
and mutants as that run made them. Sign-off's timing is on
its own extraction at SS, TT and FF, in both modes, with 5% OCV, the 10% macro derate and
uncertainty; the register files have a typical view only, so paths through them are
estimates. The scripted change on the routed block (`make eco`, run 16) postdates these
figures; its state is under "What is closed and what is open".

| target | limit | measured | run | status |
|---|---|---|---|---|
| core clock 889 ps, setup | no negative slack at sign-off | -18.2 ps at SS in `func` on 10 of 33,849 endpoints (-80.4 ps in all), an engine payload register; met in `shift` and at TT and FF | run 15 | open |
| hold | no negative slack at every corner | -1.7 ps (SS), -2.4 ps (TT), -5.8 ps (FF) on two or three `scan_in` paths to SI pins, in both modes | run 15 | open |
| slew | Liberty's and the SDC's limits | 52 to 58 pins over 0.32 ns a corner: the 26 loads of the unbuffered `scan_mode` net (worst 0.89 ns at port 7's reset synchronizers), a 65-load engine net (0.36 ns) and one scan-out buffer | run 15 | open |
| port buffers | a buffer at every switching port | `scan_in[18]` to `[20]` reach logic directly | run 15 | open |
| sustained engine rate | at least 128 Gbps | 142.6 Gbps | bench `workload` | met |
| RAW8 engine rate | stated per lane count | 142.8 Gbps at 16 lanes | bench `workload` | measured |
| grant to first beat at the engine | at most 6 cycles | 5 | bench `workload` | met |
| engine input to output port | at most 9 cycles | 9 | bench `workload` | met |
| bench runs | all pass | all 11 pass; also from three random starts and from all ones | bench, run 10 | met |
| gate-level bench | all pass on synthesized and final netlists | 22 of 22 runs pass on the synthesized and the final (routed) netlist | run 15 | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; sign-off's mutants check passes | `make mutants`, run 15 | met |
| coverage | 90% of lines and branches | 99.0% of lines, 99.1% of branches; sign-off's coverage check passes | `make mutants`, run 15 | met |
| standard cells | about 50,000 (estimate) | 78,358 after synthesis (16 lanes) | run 09, run 12 | estimate was wrong |
| `PIXEL_LANES` | 12 to 16, nearest 50,000 cells | 16 (12 does not synthesize in the flow's memory and time, and would save at most 2,800 cells) | run 09 | set |
| macros | 16 x 64x64 and 6 x 128x64, 5,431 um2 | 22, 5,431 um2 | run 12 | met |
| utilization | 50% at the start of placement | 46% of a 273.5 x 136.6 um core at placement, 50.7% routed | run 12; `make check-routed` | met |
| SLVT share | at most 32% of cells | 19.3% at placement, 17.4% routed | run 12; `make check-routed` | met |
| scan | 16 chains on clk_core, one per byte clock, one on reg_clk | 25 chains, 15,630 flops; every chain of the final netlist flushes, and chain 18 alone fails when cut | `make scan-flush`, `scan-flush-broken` | met |
| reserved M7 tracks, pins, macros, keep-outs | as planned | no shape on a reserved M7 track in the routed database; pins, macros and keep-outs held; the check fails, naming the wire, when a signal wire is planted on a reserved track | `make check-routed`, `check-routed-broken` | met |
| placement, macros, grid | sign-off checks | pass on the routed block | run 15 | met |
| constraints, port skew, clock slew | sign-off checks | sdc, constrained and exceptions pass; port-register skew passes; clock-pin slew fails on 66 of 15,690 pins at TT (worst 137.6 ps, limit 60 ps), the far sinks of 24 leaf nets | run 15 | open |
| crossings, structure, size, equiv | sign-off checks | pass on the final netlist (equiv compared with scan_en and scan_mode at 0) | run 15 | met |
| global routing | no overflow | no overflow, 675 mm of wire | run 13 | met |
| detailed routing | no violation | 0 violations after 5 iterations, 520 mm of wire, 899,172 vias; GDS streamed | run 13 | met |
| RTL against the final netlist | sign-off's rtl check | not decided: its read of the whole RTL into gates was killed by the machine's out-of-memory killer at 26 GB in run 15 (beside the run's other checks), and alone it had not finished after the default 15 minutes, at 36 GB; patience = 3 is now set | run 15, and an rtl-only run | open |
| LVS | no open, short or port miss | pass (metal and vias traced to every cell pin; the register files are black boxes) | run 15 | met |
| DRC | no marker of the flow's deck | 46 markers of V7.M7.EN.1 (V7 enclosure by M7) near the die's south edge, where the one-track M7 supply straps end on their V7 vias; every other rule clean | run 15 | open |
| router's checker, opens, shorts | none | pass: no marker, no open, short or wire outside the die; 520 mm of signal wire | run 15 | met |
| power, IR drop | IR drop at most 2% of the supply | 171 mW on the workload; static drop VDD 2.57%, VSS 2.27%, worst at port 7's east FIFO macro at the die's east edge | run 15 | open |
| bus plan | stations, runs, layers as planned | 4 of 7 segments over their planned runs on the routed block: read macro to tile 62.7 um (plan 50), tile to merge 137.4 um (90), merge to engine 103.2 um (100), output register to pin 48.7 um (30) | `make bus-report` | open |

## What is closed and what is open

Closed: the full RTL of every unit at full size (eight ports, 16 virtual channels, 128
contexts of 384 bits in six macros, 16 pixel lanes, the 256-bit output), the testbench and its
reference model, the Murphi models (`make model`), coverage, the constraints of both modes,
scan stitching by location after global placement with its flush simulation on the final
netlist, and the flow to a GDS of the routed block with no router violation (run 13), with
the early sign-off and the floorplan check in CI. One whole `signoff run` has been made on
that GDS (run 15): 22 checks pass, among them bench, gatesim on the final netlist, coverage,
mutants, size, structure, equiv, crossings, lvs, routing, placement, macros, grid, power and
the constraint checks.

Open:

- The block is not signed off: run 15 ended SIGNOFF FAIL. Its misses are the rows of
  `signoff/pending`: setup -18.2 ps on 10 engine endpoints at SS; hold -1.7 to -5.8 ps on two
  or three `scan_in` paths; 52 to 58 pins over the slew limit, almost all on the unbuffered
  `scan_mode` net, which the flow's repair leaves alone because the functional constraints
  hold it constant; 66 clock pins over 60 ps at TT, the far sinks of 24 leaf nets; three
  `scan_in` ports without a buffer; static drop of 2.57% (VDD) and 2.27% (VSS) at port 7's
  east FIFO macro; 46 DRC markers of one via-enclosure rule at the ends of the M7 supply
  straps; and the rtl check, which did not decide (its read of the RTL into gates was killed
  by the out-of-memory killer in the run, and alone had not finished within the default time
  at 36 GB; `patience = 3` is now set).
- The scripted change on the routed block, `make eco` (run 16), is not yet part of the chain to
  GDS. It mends the misses above but the IR drop and the rtl check: it buffers `scan_mode`
  from its port, moves the far sinks of the 24 clock leaf nets behind new leaf buffers, adds
  the three port buffers, repairs slew, setup and hold over the routed block's own extraction
  (which reads the same -18.17 ps as sign-off), and lengthens the M7 strap ends. After the
  edits it reads +4.1 ps setup and +6.1 ps hold on estimates. Routing only the 385 changed
  nets took five attempts: the router routes every net that has guides over the wires it
  already has (a million violations), crashes writing pin access back when it reads the .odb,
  and neither sees nor keeps a net made special with its wire as it was; the stage therefore
  routes from a DEF with every other net held as special wires and splices the new wiring into
  the edited DEF (`flow/eco_splice.py`). In the fifth attempt the router went from 532 to 7
  violations in three iterations and stopped there after 46: seven M2 shorts, each between a
  routed net and a held one, which the held side keeps it from mending; those held nets are
  to be routed again with the changed ones. The changed block, extracted by the stage itself
  (not by sign-off): setup +27.9 ps (from -18.2), slew mended but for the `scan_mode` trunk
  (0.47 ns at its far group buffers: it needs repeaters), clock pins over 55 ps at the slow
  corner 74 (from 176), but hold -36.8 ps (TNS -1,969 ps), mostly at register-file address
  pins whose macro clock now comes through a new leaf buffer that the hold repair's estimate
  underrated. So the next attempt leaves the register files' clock pins alone or repairs hold
  on the extraction after routing.
- The IR drop: in run 15 every register file's centre is the worst node of its area (port 7's
  east FIFO macro 2.57%, ports 4 and 1 2.09% and 2.06%, standard cells under 0.9%), which
  points to the macros' own feed (their M4 stripes meet only the M5 straps that cross them) and
  a denser macro grid. That changes the floorplan, so the whole flow runs again, about 5.5
  hours with detailed routing.
- Routing took 3 h 54 min on 8 threads (run 13), because global routing loads M2 and M3 with
  68% of its demand; a global-route trial with higher adjustments on M2 and M3 moved a
  quarter of M2's demand upward for the same wire length, not yet run through detailed
  routing.
- The repair after the trees and after global routing works on the worst tenth of the
  violating endpoints only (`TNS_END_PERCENT`); the flow's estimate after global routing was
  -14.1 ps on 7 engine endpoints, and sign-off's is -18.2 ps on 10.
- The tree builder's gated branches leave `clk_core` arriving 370 to 500 ps after the pin;
  on the routed block sign-off's port skew passes and its clock-pin slew fails on 66 pins.
- The register files are placed at their tile boundaries by the floorplan script, and only the
  routing stage moves them onto the M4 tracks and off the M5 tracks; the floorplan script
  should place them so (run 13).
- 12 pixel lanes was not reached: the engine's residue step table doubles below 16 lanes and
  its synthesis was killed at 35 GB (run 09), and the burst-deep buffer that the plan puts in
  front of the engine below 16 lanes is not built.
- Four mutants survive (28 of 30 and 18 of 20 caught): two change only a field of a word
  that is not valid, one a state that the byte side never reaches, and one the lane-count
  receiver in the byte clocks after a port reset before `PORT_CFG` is sent again. The tool's
  equivalence proof did not finish on a design of this size, so they count as survivors.
- The bus plan: four of seven segments run longer than planned on the routed block (table).
- The flow still uses the slightly larger outline of the first committed RTL (273.46 x 136.62
  um core), not the one that the outline rule gives for the frozen RTL (below).

## RTL freeze and outline

RTL freeze: the RTL of commit 438b96c (`rtl/` and `design.json` unchanged since). Later RTL
changes need a reason from a report, a review or a failing test.

Outline for 50% starting utilization on a 2:1 rectangle, by the rule of the floorplan
document (Outline), from the flow's synthesis of that commit (78,358 cells, 11,600 um2 with
scan flops, 5,431 um2 of macros; `build/flow/cells_by_unit.txt`): core 272.59 x 136.35 um
(631 sites a tile by 505 rows), die 274.75 x 138.51 um with the 1.08 um margin, 38,056 um2.

The sign-off command is `signoff`; only SIGNOFF PASS is signed off, and no run has given it
(run 15: SIGNOFF FAIL).
The block is flat, so sign-off's own timing, on the flat layout, is its flat timing; there is
no hierarchy whose timing a separate script would have to join.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Verilator, Icarus Verilog,
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), KLayout, and rumur for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: everything below that CI runs, with a closing `N passed, N failed` line |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make mutants` | the same with the mutants and coverage checks (run by CI) |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, each stage from the saved stage before, rerun when its inputs' content changes; `eco` is the scripted change on the routed block (`flow/eco*.tcl`, `flow/eco_splice.py`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make signoff` | the flow to GDS, the scan flush (and its broken-chain twin), the routed-block check (and its planted-wire twin), the bus comparison, then `signoff run` of every check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make scan-flush`, `check-routed`, `bus-report` | those own checks one at a time |
| `make check-routed-broken` | `check-routed` on the routed database with a signal wire planted on a reserved M7 track (`tests/cases/reserved_wire.tcl`), which must fail on that wire |
| `make handoff` | GDS, LEF abstract, Liberty (slow, fast), netlist, SPEF, SDC and the bus plan in `build/handoff` |
| `make model` | the Murphi models of the credit loop and the context pipeline (outside CI) |

Test command: `make ci`.

## Documents

The documents are in `doc/`, in reStructuredText: the specification (the plan, with units,
the engine pipeline and resets), the floorplan document (floorplan, power grid, clocking and
scan), the bus plan, the model checking document, the interface document (everything seen at
the pins and registers), the integration notes, and the design review (findings and the test
or run that covers each). `runs/` holds the run table and a record of each run that decided
something.
