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

STATUS_TABLE

## What is closed and what is open

STATUS_TEXT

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
