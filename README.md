# Opaleye-CSIRX

Opaleye-CSIRX is the camera subsystem's CSI-2 receiver: eight four-lane D-PHY sensor ports,
each on its own byte clock, feed one shared stream engine on a 1.125 GHz core clock. The
engine decodes and checks packets, keeps 128 per-channel contexts in SRAM macros, and unpacks
RAW8 to RAW16, YUV422 8-bit and RGB888 onto a 256-bit AXI4-Stream output. It is one flat
ASAP7 block with 22 register-file macros.

<img src="runs/place.png" width="360" alt="placed block">

The picture is the placed block of run 06: FIFO macros along the south port tiles, the six
context macros in the middle row, and the placed cells.

## Targets and results

The bench and mutant figures come from `signoff run --only design,bench,mutants` on the
content of commit a517fc4 (the workload run of the top-level bench reads the block's own
performance registers); run 08 records it. Synthesis and placement come from run 07, a
clean-clone CI run of commit d011f90, which differs from a517fc4 in the engine's line-end
slot rule and in the bench. Timing is at the slow corner (SS, 0.63 V, 100 C) with scan
flops, clock gates, 5% OCV, the 10% macro derate and uncertainty, ideal clocks and placement
parasitics. The register files have a typical view only, so paths through them are
estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| core clock 889 ps, setup at placement | WNS no worse than -45 ps at this stage | -1.9 ps, TNS -4.9 ps | run 07 | met for placement |
| sustained engine rate | at least 128 Gbps | 142.6 Gbps | run 08, `workload` | met |
| RAW8 engine rate | stated per lane count | 142.8 Gbps at 16 lanes | bench `workload` | measured |
| grant to first beat at the engine | at most 6 cycles | 5 | bench `workload` | met |
| engine input to output port | at most 9 cycles | 9 | bench `workload` | met |
| bench runs | all pass | all pass | bench | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | run 08 | met |
| standard cells | about 50,000 (estimate) | 77,861 | run 07 | estimate was wrong |
| macros | 16 x 64x64 and 6 x 128x64, 5,431 um2 | 22, 5,431 um2 | run 07 | met |
| utilization at placement | 50% start | 45.7% of a 273.5 x 136.6 um core | run 07 | met |
| SLVT share | at most 32% of cells | 16.5% | run 07 | met |
| reserved M7 tracks, pin sides and order, macro orientation | as planned | held | `scripts/check_floorplan.tcl`, run 07 | met at placement |
| constraints and taps | sign-off's early checks | SIGNOFF PARTIAL, no miss | `signoff run --early`, run 07 | met |
| hold at FF, extracted timing, IR drop, DRC, LVS | every target | not run: no clock tree, not routed | | open |

## What is closed and what is open

Closed: the full RTL of every unit at full size (eight ports, 16 virtual channels, 128
contexts of 384 bits in six macros, 16 pixel lanes, the 256-bit output), the testbench and
its reference model, the Murphi models (`make model`), the constraints of both modes, and the
flow through detailed placement on the floorplan designed from the data flow, with the early
sign-off of constraints and taps and the floorplan check in CI.

Open:

- `PIXEL_LANES` stays at 16. The count is 77,861 cells against the estimate of 50,000, so 12
  lanes would come nearest, but at 12 the bench's `unpack` run fails: its line-end test finds
  no engine-latency sample, because the unpacker's stall keeps the hold asserted. The
  estimate is recorded as wrong, and the setting waits until that run is settled.
- Four mutants survive: two change only a field of a word that is not valid, one a state
  that the byte side never reaches, and one the lane-count receiver just after a port reset,
  which the interface document does not time. The tool's equivalence proof did not finish on
  a design of this size, so they count as survivors.
- Hold at placement is -16.4 ps with ideal clocks, from the register files' hold requirement,
  and is left to the clock-tree stage.
- The specification does not yet bound when a `PORT_CFG` write reaches the byte side, nor the
  gap between bursts after a lane-count change; the bench assumes 16 register and 16 byte
  clocks, and 10 byte clocks.
- From a random start state, the `stopped_clock` run reads non-zero `ECC_ERR` and `SOT_ERR`
  on the port whose byte clock never ran (seen with Verilator's random reset). Gate-level
  simulation from random starts is not run yet.
- Clock trees, scan stitching, routing, GDS, the full sign-off run, coverage and the bus plan
  are not started. The block is not signed off.

The sign-off command is `signoff`; only SIGNOFF PASS is signed off, and no run has given it.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Verilator, Icarus Verilog,
Yosys with its built-in `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), and rumur for `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command: everything below that CI runs, with a closing `N passed, N failed` line |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make mutants` | the same with the mutants check |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make synth`, `make floorplan`, `make place` | the flow through detailed placement, each from the saved stage before |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make model` | the Murphi models of the credit loop and the context pipeline (outside CI) |

Test command: `make ci`.

## Documents

The documents are in `doc/`, in reStructuredText: the specification (the plan, with units,
the engine pipeline and resets), the floorplan document (floorplan, power grid and
clocking), the model checking document, the interface document (everything seen at the pins
and registers), the integration notes, and the design review (findings and the test or run
that covers each). `runs/` holds the run table and a record of each run that decided
something.
