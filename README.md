# Opaleye-CSIRX

Opaleye-CSIRX is the camera subsystem's CSI-2 receiver: eight four-lane D-PHY sensor ports,
each on its own byte clock, feed one shared stream engine on a 1.125 GHz core clock. The
engine decodes and checks packets, keeps 128 per-channel contexts in SRAM macros, and unpacks
RAW8 to RAW16, YUV422 8-bit and RGB888 onto a 256-bit AXI4-Stream output. It is one flat
ASAP7 block with 22 register-file macros.

<img src="runs/place.png" width="360" alt="placed block">

The picture is the placed block of run 04 (macros, placed cells, south port tiles, context
macros in the middle row).

## Targets and results

Figures come from commit d011f90: the bench from `signoff run --only lock,design,bench`,
synthesis and placement from run 04 of `runs/` (the first synthesis, placed at the slow
corner, SS 0.63 V 100 C, with scan flops, clock gates, 5% OCV, the 10% macro derate and
uncertainty). The register files have a typical view only, so paths through them are
estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| core clock | 889 ps at SS | WNS -204 ps at placement | run 04 | open |
| placed WNS for this stage | no worse than -45 ps | -204 ps, 54 endpoints, all in the engine | run 04 | open |
| sustained engine rate | at least 128 Gbps | 141.2 Gbps | bench `workload` | met |
| RAW8 engine rate | stated per lane count | 141.2 Gbps at 16 lanes | bench `workload` | measured |
| grant to first beat at the engine | at most 6 cycles | 5 | bench `workload` | met |
| engine input to output port | at most 9 cycles | 11 | bench `workload` | missed |
| bench runs | all pass | 8 of 9 (workload fails on the latency above) | bench | open |
| mutants | 26 of 30, 14 of 20 in control | 21 of 30, 12 of 20 (workload run left out) | `signoff --only mutants` | open |
| standard cells | about 50,000 (estimate) | 107,697 at the first synthesis | run 01 | estimate was wrong |
| macros | 16 x 64x64 and 6 x 128x64, 5,431 um2 | 22, 5,431 um2 | run 04 | met |
| utilization at placement | 50% start | 45.8% | run 04 | met |
| SLVT share | at most 32% of cells | 27.3% | run 04 | met |
| reserved M7 tracks | one in three, empty | blocked from the floorplan on | `scripts/check_floorplan.tcl` | held at placement |
| IR drop, DRC, LVS, hold, extracted timing | every target | not run: the block is not routed | | open |


## What is closed and what is open

Closed: the full RTL of every unit at full size (eight ports, 16 virtual channels, 128
contexts of 384 bits in six macros, 16 pixel lanes, 256-bit output), the testbench and its
reference model, the Murphi models (`make model`), the constraints of both modes, and the
flow through detailed placement on the floorplan designed from the data flow, with the
early sign-off of constraints and taps and the floorplan check in CI.

Open, each listed in `signoff/pending` where sign-off judges it:

- The workload's engine latency is 11 cycles against the bound of 9. The engine takes an extra
  slot at every line end, and when line ends of different contexts come close together the
  beats behind them wait in the engine's input buffer. The plan's fix (a slot only when a beat
  makes two words, absorbed ahead of the engine input) is the next RTL change.
- Placed timing misses the stage's target: -204 ps against -45 ps. The worst paths are the
  engine's context merge (the read of the last group A write through the newest-copy select
  into the merge, 34 stages) and the CRC loop. The run record gives the paths.
- The mutant score is below the bar, and the mutants check is not in CI, since it needs
  every bench run to pass first.
- `PIXEL_LANES` stays at 16. The first synthesis counted 107,697 cells against the estimate of
  50,000, and 12 lanes would remove only a few thousand of them; the smaller setting was
  exercised by the engine's own tests but not yet by the top-level bench, so the estimate is
  recorded as wrong and the parameter is not yet lowered.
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

- `doc/specification.rst`: the plan, with units, floorplan and clocking, resets and the model
  checking results
- `doc/interface.rst`: everything seen at the pins and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the test or run that covers each
- `runs/`: the run table and a record of each run that decided something
