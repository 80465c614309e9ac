# Opaleye-CSIRX

Opaleye-CSIRX is the camera subsystem's CSI-2 receiver: eight four-lane D-PHY sensor ports,
each on its own byte clock, feed one shared stream engine on a 1.125 GHz core clock. The
engine decodes and checks packets, keeps 128 per-channel contexts in SRAM macros, and unpacks
RAW8 to RAW16, YUV422 8-bit and RGB888 onto a 256-bit AXI4-Stream output. It is one flat
ASAP7 block with 22 register-file macros and full scan.

<img src="runs/final27.png" width="360" alt="final block">

The picture is the final block of run 27 (this version's RTL, run 26's routing after the ECO
and final stages) on the frozen outline: the 16 FIFO macros along the south port tiles, the six
context macros in the middle row, the engine around them and the output stage under the north
edge.

## Targets and results

The sign-off figures come from run 28, the whole sign-off run (`make signoff
SIGNOFF_ARGS="--record -j 5"`, whose last step is `signoff run signoff/csirx.toml --record -j
5`, `runs/signoff.csv`) on the final block of run 27: this version's RTL, routed in run 26 with
the flow of commit 7360278, then the ECO and final stages of commit 6a1f035 (runs/27-eco.rst,
runs/28-signoff.rst). Three later commits (f7a4e67, e358260, 1609d41) change the flow where run 28
found misses: the scan stitcher's synchronizer rule at placement, the ECO stage's extraction
sessions, the GDS's wire ends at the final stage and a port-register balance at the clock-tree
stage. Run 29 (runs/29-route.rst) took this version's RTL through placement, the clock trees,
global and detailed routing with the flow of commit 1609d41; its ECO, final and sign-off
stages have not run yet, so no block has been through the whole changed flow. Layout figures beside them come from runs 24 and 26, measured
by the flow and by our scripts. The function figures are this version's (`make bench`, run 20;
`make mutants` in clean clones, runs 20 and 24; sign-off's bench, gatesim, coverage, mutants
and rtl checks in run 28), and the hand-off figures come from run 27's final block (`make
handoff`, `check-handoff`, `check-abstract`, `top-trial`). Sign-off's timing is on its own
extraction at SS, TT and FF, in both modes, with 5% OCV, the 10% macro derate and uncertainty;
the register files have a typical view only, so paths through them are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| core clock 889 ps, setup | no negative slack at sign-off | +9.71 ps at SS in `func` (`u_engine/port_crc_value[4][1]`), every corner and mode met; the routed block before its ECO stage read -13.7 ps, TNS -142 ps on its own extraction (run 26), run 15's block -18.2 ps | run 28 | met |
| hold | no negative slack at every corner | +6.07 ps at FF (a FIFO macro's address input), +10.0 ps at SS, +10.4 ps at TT, both modes | run 28 | met |
| slew | Liberty's and the SDC's limits | no pin over a slew, capacitance or fanout limit at any corner (6 pins over on run 26's routed block before its ECO stage) | run 28 | met |
| port buffers | a buffer at every switching port | every digital port has one | run 28 | met |
| sustained engine rate | at least 128 Gbps | RTL 141.0 Gbps; final netlist 141.04 to 141.07 Gbps (gate-level workload runs from three random starts and from all ones) | RTL: `make bench`, run 20; final netlist: sign-off's gatesim, run 28 | met |
| RAW8 engine rate | stated per lane count | 141.2 Gbps at 16 lanes on RTL; 141.03 to 141.21 Gbps on the final netlist | run 20; run 28 | measured |
| grant to first beat at the engine | at most 6 cycles | 5 on RTL and on the final netlist (`PERF_LATENCY`, every event but those after `m_axis_tready` was low) | run 20; run 28 | met |
| engine input to output port | at most 9 cycles | 8 on RTL and on the final netlist (same counter) | run 20; run 28 | met |
| bench runs | all pass | all 12 runs pass, 24 of 24 items, the directed run of the engine review included | `make bench`, run 20 | met |
| gate-level bench | all pass on synthesized and final netlists | every run passes on the synthesized netlist and on run 27's final netlist, from three random starts and from all ones (24 of 24 items) | run 28 | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 caught, one of each proved equivalent by the tool; survivors: a reset value in the west merge station, and in control a stuck-at in the byte side's skip logic and one on the head beat's long-packet flag | `make mutants` in clean clones, runs 20 and 24 | met |
| coverage | 90% of lines and branches | 99.0% of lines, 99.0% of branches | `make mutants` in clean clones, runs 20 and 24 | met |
| standard cells | about 78,000 (estimate), at most 100,000 | 80,160 after synthesis of this version (80,245 before the step table's last entries were defined, 78,358 for RTL 438b96c) | run 22 | met |
| `PIXEL_LANES` | 12 to 16 | 16, the only value the RTL accepts: 12 is refused at elaboration (`make check-lanes`), since below 16 the grant bound would fail without the plan's burst-deep buffer | this version | set |
| die area | 37,650 to 38,060 um2 | 38,056 um2 (274.752 x 138.51 um), the frozen outline, now in the flow | run 19 | met |
| macros | 16 x 64x64 and 6 x 128x64, 5,431 um2 | 22, 5,431 um2, pins on the M4 tracks and off the M5 tracks at the floorplan (`make check-floorplan`, which fails on a macro moved off them) | run 19 | met |
| utilization | 50% at the start of placement | 47% placed, 51.6% routed and final (this version, runs 26 and 27) | runs 26 and 27 | met |
| SLVT share | at most 32% of cells | 18.3% of the final block's cells | `make check-routed`, run 27 | met |
| scan | 16 chains on clk_core, one per byte clock, one on reg_clk | 25 chains, 15,691 scan flops; every chain of run 27's final netlist flushes, and chain 18 alone fails when cut | `make scan-flush`, `scan-flush-broken` in run 28 | met |
| reserved M7 tracks, pins, macros, keep-outs | as planned | no shape on a reserved M7 track in the final database of run 27 (and the routed ones of runs 24 and 26); the check fails, naming the wire, on a planted one | `make check-routed`, `check-routed-broken` on run 27's final block | met |
| placement, macros, grid | sign-off checks | pass on run 27's final block | run 28 | met |
| constraints, port skew, clock slew | sign-off checks | sdc, constrained and exceptions pass; no clock pin over the slew limit; port skew fails in `func` at SS on `clk_core`: 45.9 ps against 44.45 ps, 22 of 360 port registers (the output registers arrive at about 252 ps against a mean of 298). The clock-tree stage now balances the port registers; on run 29's globally routed block they lie +10.4 to +34.7 ps from the mean on placement estimates (read with the sign-off SDC helper's latencies, which give run 27's final block -45.9 to +27.8 ps, as sign-off did) | run 28; run 29 | open: port skew |
| clock trees | clk_core about 300 ps, every register within 60 ps of the mean; byte clocks under 150 ps; fewer hold cells | final block, slow corner on the hand-off SPEF: clk_core 244 to 380 ps, mean 303 ps (the latest 77 ps past the mean); byte clocks 181 to 205 ps on average; reg_clk 215 to 336 ps (`doc/clock_insertion.rst`). Hold cells: 5,904 cells named by the hold repair on run 29's tree (`scripts/clock_report.tcl`; the repair's closing line says 8,442 inserted), where run 12's tree on the older netlist took 3,206: more, not fewer | `make integration-figures`, run 27's final block; run 29's tree | open: spread, byte clocks, hold cells |
| crossings, structure, size, equiv | sign-off checks | structure, size and equiv pass on the final netlist; crossings fails on one synchronizer whose first stage ends scan chain 5 and so also feeds `scan_out[5]` (the stitcher's rule missed synchronizers not named `*_sync`; fixed in the stitcher since, and no chain of run 29's placement ends at a first stage) | run 28; run 29 | open: crossings |
| global routing | no overflow | no overflow (this version's RTL; 806,030 um in run 29) | runs 26 and 29 | met |
| detailed routing | no violation | 0 violations after 7 iterations, 3 h 50 min on 14 threads, 37.5 GB (run 26), and again in run 29 with the changed flow (3 h 20 min, 38.0 GB); the ECO stage's changed nets (141 and 4 in its two rounds) routed to 0 violations (run 27); sign-off's routing check on the final block fails: about 31,800 markers, almost all minimum area and corner spacing, since the ECO stage's extraction dropped every patch of the router's wires (fixed in the stage since) | runs 26 to 29 | open |
| RTL against the final netlist | sign-off's rtl check | every item passes (7 of 7) on the final netlist of run 27 | run 28 | met |
| LVS | no open, short or port miss | every net, pin and port traced from the GDS as the database gives it; the GDS-against-database item fails on 8 M2 wire ends 6 nm shorter in the GDS (inside the flops' M2 pins), which the final stage now mends (lvs passes on run 27's GDS so mended; the final stage's GDS steps, run in their order on run 27's final database in a scratch folder, added the same 11 pieces) | run 28 | open: GDS wire ends |
| DRC | no marker of the flow's deck | V7.M7.EN.1 gone; M2.S.6 161, M3.S.6 1,145, V1.M2.EN.2 24,781 and V1.S.3 4 markers on 79 of 392 windows, from the router's patches that the ECO stage's extraction dropped | run 28 | open |
| router's checker, opens, shorts | none | the detailed router ends with no violation (runs 26 and 27); sign-off's routing check fails as in the row above | runs 26 to 28 | open |
| power, IR drop | IR drop at most 2% of the supply | 174.6 mW on the workload (sign-off's power check, register files at the specification's estimates); static drop VDD 0.84%, VSS 1.00% at the workload's power with the macro grid | run 28 | met |
| bus plan | stations, runs, layers as planned | the final block keeps to the plan on every segment; the ECO stage took the seven paths of the east merge station back to two repeaters (runs 24 and 26 had three) | `make bus-report` on run 27's final block | met |
| LEF abstract | the reserved tracks marked | every reserved M7 track (1,431 on the frozen outline) free in a 0.096 um band over the whole block, the rest of M1 to M8 obstructed; its check against database and GDS passes on run 27's final block, and fails, naming the track, with one track covered | `make lef`, `check-abstract`, `check-abstract-broken` on run 27's final block | met |
| the top routes over the block unchanged | no violation, every net on its track | 0 violations, 1,431 of 1,431 crossing nets on their tracks, 50 of 50 M9 supply pins under a top strap over run 27's abstract (1,436 and 51 of 51 over run 13's); fails on the covered track | `make top-trial` (run 27's abstract), `top-trial-broken` (CI) | met |
| hand-off views | each read back by the tool that uses it | GDS, LEF, netlist, SPEF and both modes' SDC read back (both SDC with no warning); each port of the slow and fast Liberty within 0.01 ps of the flat block (tolerance 5 ps or 2%); the check failed on a model with one arc moved on run 13's block, and was not run so on run 27's | `make handoff`, `check-handoff` on run 27's final block; `check-handoff-broken` on run 13's | met |

## What is closed and what is open

Closed: the full RTL of every unit at full size, with the engine review's four findings
answered (E1, E3, E4 fixed, E2 not reproduced) and frozen again at this version; the testbench
and its reference model with the review's directed run; the Murphi models; the constraints of
both modes; scan stitching by location with its flush simulation on the final netlist; the
flow to GDS on the frozen outline with the macro grid, the new trees, the layer adjustments
and the ECO stage (runs 26 and 27); on that final block in the whole sign-off run 28, setup,
hold, slew, port buffers, IR drop, power, the rtl check, equivalence, the gate-level bench with
the workload's rate and both latency bounds on the final netlist, and the bus plan. For the
hand-off: the LEF abstract with the reserved tracks and its check, the chip-level routing trial
over it (CI runs it), `make handoff` with every view read back (`make check-handoff`), and the
integration notes, all from run 27's final block.

Open:

- The block is not signed off: run 28 ended SIGNOFF FAIL (21 checks passed; ir, slack and electrical failed only on pending rows that had nothing left under them, now removed). Its misses, each a row of
  `signoff/pending` with its figure and cause:
  - port skew of `clk_core` at SS in `func`: 45.9 ps against 44.45 ps on 22 of 360 port
    registers; the tree builder made the output stage's gate copies a level apart. The
    clock-tree stage now puts early port registers behind leaf buffers (72 on run 29's
    tree). It measures them against their own mean, not against the mean of all the clock's
    registers that sign-off uses; on run 29's globally routed block they read +10.4 to +34.7
    ps from the latter on placement estimates;
  - crossings: the first stage of one synchronizer (`u_regs.u_core_cfg_request`) ends scan
    chain 5 and so also feeds `scan_out[5]`. The stitcher kept first stages off chain ends
    only for synchronizers named `*_sync`; it now keeps every one off (`flow/scan_stitch.tcl`),
    and no chain of run 29's placement ends at one;
  - lvs, GDS against database: eight M2 wire ends are 6 nm shorter in the GDS than in the
    database, where the router ended a wire with a zero-extension piece that KLayout's DEF
    reader takes as the end; each lies inside the M2 pin of the flop it reaches. The final
    stage now adds the database's wire ends to the GDS (`flow/gds_wires.py`; on a copy of run
    27's GDS it added 11 pieces, at most 18 nm);
  - routing and DRC: about 31,800 markers of sign-off's routing check and 26,091 of the DRC
    deck (79 of 392 windows), almost all minimum area, corner spacing and V1 enclosure on M2
    and M3. The ECO stage extracted the block in sessions that then wrote it, and
    `extract_parasitics` drops every patch of the router's wires (161,619 RECT entries in run
    26's routed DEF, 2,311 after the first ECO session). The stage now extracts only in
    sessions that write no database (`flow/eco_extract.tcl`).
- The flow changes above have not run through a whole flow: run 29 ends at detailed routing,
  and its ECO stage (with the new extraction sessions), final stage and sign-off run are next.
  Detailed routing of the whole block takes 3 h 20 min to 3 h 50 min on 14 threads, so a full `make
  signoff` from an empty build folder, which release 1.0 needs, spans more than one working
  session.
- The clock trees: `clk_core` reaches its registers at 244 to 380 ps (mean 303 ps, the latest
  77 ps past it) and the byte clocks at 181 to 205 ps on average, against aims of 60 ps and
  150 ps (run 27's final block); on run 29's tree, on estimated wires, 280 to 377 ps (mean
  326 ps) and 199 to 219 ps. The hold repair leaves 5,904 cells on run 29's tree, against the
  aim of fewer than run 12's 3,206. Trees of our own for the byte clocks and a balancing step
  for the pipeline gate's copies are the next steps; a balancing trial of those copies at the
  tree stage (run 26's record) cost 9 ps of setup and 31 ps of hold before repair. The port
  registers are balanced now (above).
- The ECO stage's first repairs see no parasitics on the nets they create or change (the
  second round repairs on the extraction of the changed block); held clock nets lose their
  non-default spacing while the changed nets route (run 25).
- The Liberty models carry no OCV derate, and OpenROAD's global router sees no capacity on the
  reserved tracks, so the chip's nets over the block need guides of its own (integration
  notes, section Reserved tracks).
- Three mutants survive (run 20, and the same three in run 24's clean clone), each with a
  written argument in the run record that it changes nothing a port shows, but no proof: a
  reset value of the west merge station that is overwritten before use, a stuck-at in the byte
  side's skip logic on a state it never reaches, and a stuck-at on the head beat's long-packet
  flag, which matters only for a beat already being discarded.
- The bench sees only the ports, since sign-off refuses a bench that reaches into the design,
  so the per-event latency comes from the RTL's own counter (`PERF_LATENCY`), read after each
  directed sequence; the bench's port-level spacing check alone does not catch a missing read
  gap.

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
(run 28: SIGNOFF FAIL).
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow, each stage from the saved stage before, rerun when its inputs' content changes; `eco` is the scripted change on the routed block (`flow/eco.tcl`, `eco_drt.tcl` for each detailed routing attempt in a session of its own, `eco_round2.tcl`, `eco_finish.tcl`), which `final` reads; `final` also gives the GDS the database's wire ends (`flow/gds_wires.py`) |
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
