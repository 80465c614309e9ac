# Opaleye-CSIRX

Opaleye-CSIRX is the camera subsystem's CSI-2 receiver: eight four-lane D-PHY sensor ports,
each on its own byte clock, feed one shared stream engine on a 1.125 GHz core clock. The
engine decodes and checks packets, keeps 128 per-channel contexts in SRAM macros, and unpacks
RAW8 to RAW16, YUV422 8-bit and RGB888 onto a 256-bit AXI4-Stream output. It is one flat
ASAP7 block with 22 register-file macros and full scan.

<img src="runs/route26.png" width="360" alt="routed block">

The picture is the routed block of run 26 (this version's RTL) on the frozen outline: the 16 FIFO macros along the
south port tiles, the six context macros in the middle row, the engine around them and the
output stage under the north edge.

## Targets and results

Four sets of figures stand in this table, and the run column says which. The sign-off
figures come from run 13's routed block (RTL of commit 438b96c, flow of commit 3592210) and the
whole sign-off run 15 on it (`signoff run signoff/csirx.toml -j 5 --record`, 58 minutes,
`runs/signoff.csv`), with the own checks of `make signoff` on that block. The layout figures of
this flow come from run 24, the routing of the frozen outline with the RTL and flow of commit
cc852c3, measured by the flow and by our scripts on the routed database and its extraction;
its ECO stage was stopped in its routing, so it has no final database, GDS or sign-off run.
Run 26 routed this version's RTL with the flow of commit 7360278 (runs/26-route.rst); its
figures stand beside run 24's where they were measured, and its ECO stage, final database and
sign-off run are still to come.
The function figures are this version's (`make bench`, signoff's gatesim and rtl checks on
this version's synthesis, run 22, and `make mutants` in a clean clone, runs 20 and 24), and
the hand-off figures come from run 13's routed block (runs 23 and 24). Sign-off's timing is on
its own extraction at SS, TT and FF, in both modes, with 5% OCV, the 10% macro derate and
uncertainty; the register files have a typical view only, so paths through them are
estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| core clock 889 ps, setup | no negative slack at sign-off | -18.2 ps at SS in `func` on 10 engine endpoints (run 15); routed block of run 24 on its extraction: -58.1 ps, TNS -1,081 ps, on the engine's per-port CRC registers, after +10.3 ps on the global router's estimate; the ECO stage's repair did not reach a routed result; routed block of run 26 (this version) on its extraction: -13.7 ps, TNS -142 ps, same registers | run 15; runs 24 and 26 | open |
| hold | no negative slack at every corner | -1.7 to -5.8 ps on `scan_in` paths (run 15); -4.1 ps at FF on one scan input of the routed block of run 24, every other group +1.1 ps or more; +2.8 ps on run 26's routed block | run 15; runs 24 and 26 | open |
| slew | Liberty's and the SDC's limits | 52 to 58 pins, almost all on the unbuffered `scan_mode` net (run 15); 39 pins on the routed block of run 24, worst 339 ps against 320 in the read merge, `scan_mode` no longer among them; 6 pins on run 26's, worst 332 ps | run 15; runs 24 and 26 | open |
| port buffers | a buffer at every switching port | `scan_in[18]` to `[20]` without one (run 15); the ECO stage found no input of run 24's routed block without one | run 15; run 24 | open until signed off |
| sustained engine rate | at least 128 Gbps | 141.0 Gbps | `make bench`, run 20 | met |
| RAW8 engine rate | stated per lane count | 141.2 Gbps at 16 lanes | `make bench`, run 20 | measured |
| grant to first beat at the engine | at most 6 cycles | 5 (`PERF_LATENCY`, every event but those after `m_axis_tready` was low) | `make bench`, run 20 | met |
| engine input to output port | at most 9 cycles | 8 (same counter) | `make bench`, run 20 | met |
| bench runs | all pass | all 12 runs pass, 24 of 24 items, the directed run of the engine review included | `make bench`, run 20 | met |
| gate-level bench | all pass on synthesized and final netlists | all 12 runs pass on this version's synthesized netlist from three random starts and from all ones (24 of 24 items); the final netlist of this version waits for the full run (22 of 22 on run 13's, run 15) | run 22; run 15 | met on the synthesized netlist |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 caught, one of each proved equivalent by the tool; survivors: a reset value in the west merge station, and in control a stuck-at in the byte side's skip logic and one on the head beat's long-packet flag | `make mutants` in clean clones, runs 20 and 24 | met |
| coverage | 90% of lines and branches | 99.0% of lines, 99.0% of branches | `make mutants` in clean clones, runs 20 and 24 | met |
| standard cells | about 78,000 (estimate), at most 100,000 | 80,160 after synthesis of this version (80,245 before the step table's last entries were defined, 78,358 for RTL 438b96c) | run 22 | met |
| `PIXEL_LANES` | 12 to 16 | 16, the only value the RTL accepts: 12 is refused at elaboration (`make check-lanes`), since below 16 the grant bound would fail without the plan's burst-deep buffer | this version | set |
| die area | 37,650 to 38,060 um2 | 38,056 um2 (274.752 x 138.51 um), the frozen outline, now in the flow | run 19 | met |
| macros | 16 x 64x64 and 6 x 128x64, 5,431 um2 | 22, 5,431 um2, pins on the M4 tracks and off the M5 tracks at the floorplan (`make check-floorplan`, which fails on a macro moved off them) | run 19 | met |
| utilization | 50% at the start of placement | 46.7% of the frozen outline at placement of RTL cc852c3, 51.4% routed (run 24); 47% placed and 51.6% routed for this version (run 26) | run 21; runs 24 and 26 | met |
| SLVT share | at most 32% of cells | 16.3% at placement, 18.9% routed (run 24); 18.3% routed for this version (run 26) | run 21; runs 24 and 26 | met |
| scan | 16 chains on clk_core, one per byte clock, one on reg_clk | 25 chains, 15,630 flops; every chain of the final netlist flushes, and chain 18 alone fails when cut | `make scan-flush`, `scan-flush-broken` (run 13's block) | met |
| reserved M7 tracks, pins, macros, keep-outs | as planned | no shape on a reserved M7 track in the routed databases of runs 24 and 26; the check fails, naming the wire, on a planted one (run 13's block) | `check_floorplan.tcl` on the routed databases of runs 24 and 26; `make check-routed-broken` | met |
| placement, macros, grid | sign-off checks | pass on the routed block | run 15 | met |
| constraints, port skew, clock slew | sign-off checks | sdc, constrained, exceptions and port skew pass; clock-pin slew fails on 66 pins at TT (run 15); the new trees reach no clock pin later than 60 ps from the mean in the trial, 13 leaf pins over 60 ps on estimates | run 15; run 18 | open |
| clock trees | clk_core about 300 ps, every register within 60 ps of the mean; byte clocks under 150 ps; fewer hold cells | routed and extracted, slow corner: clk_core 258 to 380 ps (mean 317, 3 sinks more than 60 ps from it), byte clocks 185 to 211 ps mean, reg_clk 24 sinks more than 60 ps from its mean, 6,001 hold cells (run 13's tree on estimates: 347 to 519 ps, 228 to 247 ps, 6,453) | run 24 | open |
| crossings, structure, size, equiv | sign-off checks | pass on the final netlist | run 15 | met |
| global routing | no overflow | no overflow (this version's RTL) | run 26 | met |
| detailed routing | no violation | 0 violations after 7 iterations, 3 h 50 min on 14 threads, 37.5 GB (this version's RTL) | run 26 | met |
| RTL against the final netlist | sign-off's rtl check | every item passes on this version's synthesized netlist in about 11 minutes: 15,656 of 15,818 registers and 3,180 of 3,180 macro inputs proved, the other 162 registers (CRC and two header-decode registers) without a difference in 64 random runs; not yet run on a routed block of this version | run 22 | met on the synthesized netlist |
| LVS | no open, short or port miss | pass | run 15 | met |
| DRC | no marker of the flow's deck | 46 markers of V7.M7.EN.1 at the M7 strap ends (run 15); the new grid runs the M7 straps to the die's edges, and the deck finds none on them | run 15; run 19 | open |
| router's checker, opens, shorts | none | pass | run 15 | met |
| power, IR drop | IR drop at most 2% of the supply | 171 mW on the workload; VDD 2.57%, VSS 2.27% at a FIFO macro (run 15); with the macro grid put into run 15's routed block, sign-off's ir check reads 0.87% and 0.76% | run 15; run 19 | open |
| bus plan | stations, runs, layers as planned | routed blocks of runs 24 and 26: every segment keeps to the plan but one, the merge station of ports 4 to 7 to the engine input, with three repeaters on a path where the plan allows two (buffers of the repair at global routing); the ECO stage's bus step takes run 26's seven such paths back to two, and the report then passes on placement figures | `scripts/bus_report.tcl`, runs 24 and 26 | open |
| LEF abstract | the reserved tracks marked | every reserved M7 track (1,436) free in a 0.096 um band over the whole block, the rest of M1 to M8 obstructed; its check against database and GDS passes and fails, naming the track, with one track covered | `make check-abstract`, `check-abstract-broken` (run 13's block), run 23 | met on run 13's block |
| the top routes over the block unchanged | no violation, every net on its track | 0 violations, 1,436 of 1,436 crossing nets on their tracks, 51 of 51 M9 supply pins under a top strap; fails on the covered track | `make top-trial`, `top-trial-broken`, run 23 | met on run 13's block |
| hand-off views | each read back by the tool that uses it | GDS, LEF, netlist, SPEF and both modes' SDC read back; each port of the slow and fast Liberty within 0.01 ps of the flat block (tolerance 5 ps or 2%); fails on a model with one arc moved | `make check-handoff`, `check-handoff-broken` (run 13's block) | met on run 13's block |

## What is closed and what is open

Closed: the full RTL of every unit at full size, with the engine review's four findings
answered (E1, E3, E4 fixed, E2 not reproduced) and frozen again at this version; the testbench
and its reference model with the review's directed run; the Murphi models; the constraints of
both modes; scan stitching by location with its flush simulation on the final netlist; the
flow to a routed GDS with no router violation (run 13) and one whole `signoff run` on it (run
15, 22 checks pass); the frozen outline routed with the macro grid, the new trees and the
layer adjustments to no router violation (run 24). For the hand-off: the LEF abstract with the
reserved tracks and its check, the chip-level routing trial over it (CI runs it), `make
handoff` with every view read back (`make check-handoff`), and the integration notes, all
shown on run 13's routed block (runs 23 and 24).

Open:

- The block is not signed off: run 15 ended SIGNOFF FAIL, and no block of this flow has been
  through a sign-off run. The misses are the rows of `signoff/pending` (setup, hold, slew, port
  buffers, clock-pin slew, IR drop, one DRC rule, the bus plan), with run 24's figures where it
  measured them.
- Setup on the routed block of run 24 is -58.1 ps on its extraction, 70 ps of it the skew
  between two clones of the engine's pipeline gate. The global routing stage printed +10.25 ps
  after its setup repair but ended at -31.6 ps on that path after the hold repair and
  legalization that followed. The stage now repairs both again at its end and prints the
  figures of the database it writes (`flow/grt_post.tcl`, tried only in a session of its own on
  run 24's database); balancing the clone groups comes next.
- The ECO stage now routes the changed nets with every other routed net held as fixed special
  wiring (run 25): the router's incremental mode, tried first, would have taken about three
  hours a pass on this block, while the held nets left 20 changed nets to route clean in
  about four minutes. Its trials fixed the two faults of run 16's attempt (the router's crash
  on the earlier pin access, and the held nets' lost wires); its release of held nets that a
  violation names, and the whole stage to its end, have not yet run on a block. The stage also
  takes the bus paths back to the bus plan's repeater count (seven paths of the east merge
  station had three repeaters after global routing in run 26), and its second round repairs
  slew and setup as well as hold on the changed block's extraction.
- Run 26 routed this version's RTL (below); its ECO stage, final stage, hand-off and sign-off
  run come next from the routed database in the build folder. Detailed routing of the whole
  block takes about 3 h 50 min on 14 threads, so a full `make signoff` from an empty build
  folder spans more than one working session.
- The byte clocks reach their registers at 185 to 211 ps on average (run 24), against an aim
  of under 150 ps; trees of our own with the gates on the first level are the next step.
- The hand-off figures, the committed abstract (`lef/csirx.lef`) and the integration notes'
  tables come from run 13's routed block. `make lef`, `make handoff` and `make
  integration-figures` write them again from the final database, and sign-off holds the
  committed abstract equal to the one built. The Liberty models carry no OCV derate, and
  OpenROAD's global router sees no capacity on the reserved tracks, so the chip's nets over the
  block need guides of its own (integration notes, section Reserved tracks).
- The final netlist's workload figures (rate and both latency bounds from the gate-level
  bench) wait for a final netlist of this flow.
- Three mutants survive (run 20, and the same three in run 24's clean clone), each with a
  written argument in the run record that it changes nothing a port shows, but no proof: a
  reset value of the west merge station that is overwritten before use, a stuck-at in the byte
  side's skip logic on a state it never reaches, and a stuck-at on the head beat's long-packet
  flag, which matters only for a beat already being discarded.
- The bench sees only the ports, since sign-off refuses a bench that reaches into the design,
  so the per-event latency comes from the RTL's own counter (`PERF_LATENCY`), read after each
  directed sequence; the bench's port-level spacing check alone does not catch a missing read
  gap.
- The rtl check treated the RTL's undefined step-table entries as values of its own rather
  than as matching either value, and paired merged equal flops differently from run to run
  (run 22); the RTL now defines every entry and synthesis keeps those flops apart.

## RTL freeze and outline

The RTL is frozen at this version. Its changes since commit 438b96c answer the engine review
(design review, Review of the engine as built), the rtl check's memory use (the step tables
read as arrays) and the registers that it found different (the step table's undefined entries,
run 22); a later change needs a reason from a report, a review or a failing test.

The outline is the one that the floorplan document's rule gave for the RTL of commit 438b96c:
core 272.592 x 136.35 um (631 sites a tile by 505 rows), die 274.752 x 138.51 um with the
1.08 um margin, 38,056 um2. It is locked as a goal and is the flow's outline now. This
version's netlist is larger (80,245 cells and 11,779 um2 with scan flops at run 20, 80,160 cells at run 22), so the same rule would
give 634 sites by 507 rows; the outline stays as frozen and the starting utilization rises
by about one point.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, each stage from the saved stage before, rerun when its inputs' content changes; `eco` is the scripted change on the routed block (`flow/eco.tcl`), which `final` reads |
| `make early` | `signoff run --early` on the placed database |
| `make check-lanes` | the top must refuse 12 pixel lanes at elaboration and accept 16 |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make check-floorplan-broken` | `check-floorplan` on the placed database with one register file moved off the M4 tracks (`tests/cases/macro_off_track.tcl`), which must fail on that macro |
| `make signoff` | the flow to GDS, the scan flush (and its broken-chain twin), the routed-block check (and its planted-wire twin), the bus comparison, then `signoff run` of every check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make scan-flush`, `check-routed`, `bus-report` | those own checks one at a time |
| `make check-routed-broken` | `check-routed` on the routed database with a signal wire planted on a reserved M7 track (`tests/cases/reserved_wire.tcl`), which must fail on that wire |
| `make handoff` | GDS, LEF abstract, Liberty (slow, fast), netlist, SPEF, SDC and the bus plan in `build/handoff` |
| `make abstract`, `lef` | the LEF abstract from the routed block (`flow/abstract_lef.tcl`) in `build/handoff`; `lef` also copies it to the committed `lef/csirx.lef` |
| `make check-abstract` | the abstract held to the routed database and GDS: size, pins, free reserved tracks, the block's metal under its obstructions |
| `make check-abstract-broken`, `abstract-broken` | the check on a copy of the abstract with one reserved track covered, and the abstract script on a database with a pin planted on a reserved track (`tests/cases`), which must each fail naming that track or pin |
| `make top-trial`, `top-trial-broken` | chip-level routing over `lef/csirx.lef` (run by CI, 15 minutes each): nets on every reserved track, nets around the block and the supply on the block's M9 pins; the broken twin covers one track and must fail on its net |
| `make check-handoff`, `check-handoff-broken` | every hand-off view read back by the tool that uses it, the Liberty at a small top against the flat block (5 ps or 2%); the broken twin moves one arc and must fail on it |
| `make integration-figures` | the pin, clock insertion and scan tables of the integration notes from the final database |
| `make model` | the Murphi models of the credit loop and the context pipeline (outside CI) |

Test command: `make ci`.

## Documents

The documents are in `doc/`, in reStructuredText: the specification (the plan, with units,
the engine pipeline and resets), the floorplan document (floorplan, power grid, clocking and
scan), the bus plan, the model checking document, the interface document (everything seen at
the pins and registers), the integration notes, and the design review (findings and the test
or run that covers each). `runs/` holds the run table and a record of each run that decided
something.
