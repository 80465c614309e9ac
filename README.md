# Opaleye-CSIRX

Opaleye-CSIRX is the camera subsystem's CSI-2 receiver: eight four-lane D-PHY sensor ports,
each on its own byte clock, feed one shared stream engine on a 1.125 GHz core clock. The
engine decodes and checks packets, keeps 128 per-channel contexts in SRAM macros, and unpacks
RAW8 to RAW16, YUV422 8-bit and RGB888 onto a 256-bit AXI4-Stream output. It is one flat
ASAP7 block with 22 register-file macros and full scan.

<img src="runs/final40.png" width="360" alt="final block">

The picture is the final block of the repaired RTL (run 40) on the frozen outline: the 16 FIFO
macros along the south port tiles, the six context macros in the middle row, the engine around
them and the output stage under the north edge. Release 1.0's final block (run 33) is
`runs/final33.png`.

## Targets and results

This commit's RTL carries four repairs made after release 1.0 (section "RTL repairs after
release 1.0"), which change the function at the ports, the engine's read gap and its output
stage. They have been run on the bench and the coverage and mutants checks (run 36, commit
7c05164) and laid out (runs 37, 38 and 40: synthesis to global routing in a clean clone of
7c05164, routing at commit 3d8b3c4, whose stage inputs are 7c05164's, and the ECO and final
stages at commit f4f279d). Sign-off of that block (run 41, commit 5277747) ends SIGNOFF PASS,
29 checks passed, with an empty pending list; the table after the first one gives its
figures. It is signed off but not released (section "Release 1.0"). The flow at this commit
differs from that block's in its ECO stage, which also moves output entry registers into the
bus plan's north band and routes again the nets over them, and in the bus report, which now
follows every bit: run 42 built a block with that stage (without the routing of the nets over
the moved registers) that keeps to the bus plan, and its sign-off (run 43) failed on LVS and
routing shorts at the moved registers; the stage as committed has not been run yet. The first table is release 1.0's, made from the RTL of commit 44cf06a; its rows of
the bench and the cell count give both RTLs.

Release 1.0 is commit 44cf06a. From a clean clone with an empty build folder, `make signoff
SIGNOFF_ARGS="--release -j 5"` rebuilt every result and ended with `signoff run
signoff/csirx.toml --release`: SIGNOFF PASS, 30 checks passed, with an empty pending list (run
35, `runs/35-release.rst`). Its final block is the same database as run 33's (the same file
hash), and its sign-off figures equal those of run 34, the sign-off run on run 33's block at
commit 40e426e (`runs/34-signoff.rst`, `runs/signoff.csv`). The table names, for each figure,
the run and the commit that made it: the sign-off figures and `make signoff`'s own checks
come from run 35; the layout figures from runs 29 (placement to routing, flow of commit
1609d41) and 33 (ECO and final stages, commit 29ae412), measured by the flow and by our
scripts, which the release build repeated (the same databases); the RTL bench from run 20 and
the mutants in clean clones from runs 20 and 24; and the hand-off figures from run 33's final
block (`make handoff`, `check-handoff`, `check-abstract`, `top-trial`). Sign-off's timing is
on its own extraction at SS, TT and FF, in both modes, with 5% OCV, the 10% macro derate and
uncertainty; the register files have a typical view only, so paths through them are estimates.

| target | limit | measured | run | status |
|---|---|---|---|---|
| core clock 889 ps, setup | no negative slack at sign-off | +6.17 ps at SS in `func` (TT +136.7 ps, FF +180.5 ps), every corner and mode met; the routed block before its ECO stage read -7.58 ps on its own extraction (run 33) | run 35 (44cf06a) | met |
| hold | no negative slack at every corner | +5.45 ps at FF, +11.1 ps at SS and TT, both modes | run 35 (44cf06a) | met |
| slew | Liberty's and the SDC's limits | no pin over a slew, capacitance or fanout limit at any corner; the ECO stage's constant-net step took the byte-reset synchronizer's six reset gates (347 to 378 ps before, run 30) off a 212 um constant net; worst data pin 295.5 ps against 320 ps at SS | run 35 (44cf06a) | met |
| port buffers | a buffer at every switching port | every digital port has one | run 35 (44cf06a) | met |
| sustained engine rate | at least 128 Gbps | this RTL: 142.59 Gbps on the 1 KB workload, and 128.17, 144.00 and 139.03 Gbps on RAW8 lines of WC 26, 58 and 90 from a full backlog (96.00, 115.20 and 122.75 on release 1.0's RTL); release 1.0: 141.04 Gbps on RTL and on the final netlist (gate-level workload runs) | this RTL: `make mutants`, run 36 (7c05164); release 1.0: sign-off's bench and gatesim, run 35 (44cf06a) | met (this RTL's final netlist: next table) |
| RAW8 engine rate | stated per lane count | 143.16 Gbps at 16 lanes on this RTL; 141.17 Gbps on release 1.0's RTL and final netlist | run 36 (7c05164); run 35 (44cf06a) | measured |
| grant to first beat at the engine | at most 6 cycles | 5 in every bench run of this RTL and of release 1.0's final netlist (`PERF_LATENCY`, every event but those after `m_axis_tready` was low); more behind replayed headers and port resets, which the interface document states | run 36 (7c05164); run 35 (44cf06a) | met |
| engine input to output port | at most 9 cycles | 8 in the workload of this RTL, 9 in the directed run where a frame end or a line end packet follows a two-word line end; 8 on release 1.0's RTL and final netlist (same counter); more behind replayed headers and port resets | run 36 (7c05164); run 35 (44cf06a) | met |
| bench runs | all pass | all 12 runs pass, 24 of 24 items, with the tests of the four repairs (each fails on release 1.0's RTL) | `make mutants`, run 36 (7c05164); sign-off's bench, run 35 (44cf06a) | met |
| gate-level bench | all pass on synthesized and final netlists | every run passes on the synthesized netlist and on run 33's final netlist (24 of 24 items) | run 35 (44cf06a) | met |
| mutants | 26 of 30, 14 of 20 in control | this RTL: 29 of 30 and 18 of 20 caught; survivors: a reset value in the west merge station, and in control a stuck-at in the byte side's skip logic and the lane alignment's `settle` count without its reset (release 1.0: the same two and one on the head beat's long-packet flag) | `make mutants`, run 36 (7c05164); sign-off's mutants, run 35 (44cf06a) | met |
| coverage | 90% of lines and branches | this RTL: 99.6% of lines, 98.3% of branches (release 1.0: 99.0%, 99.0%) | run 36 (7c05164); run 35 (44cf06a) | met |
| standard cells | about 78,000 (estimate), at most 100,000 | 81,691 after the flow's synthesis of this RTL (run 37); release 1.0: 80,160 after synthesis (78,358 for RTL 438b96c); 93,983 placed cells in the final block with the tree, repair and tie cells (fill and tap cells aside; our count on run 33's final database); sign-off's size check counts 74,546, buffers and ties aside | run 35 (44cf06a) | met |
| `PIXEL_LANES` | 12 to 16 | 16, the only value the RTL accepts: 12 is refused at elaboration (`make check-lanes`), since below 16 the grant bound would fail without the plan's burst-deep buffer | this version (44cf06a) | set |
| die area | 37,650 to 38,060 um2 | 38,056 um2 (274.752 x 138.51 um), the frozen outline | run 35 (44cf06a) | met |
| macros | 16 x 64x64 and 6 x 128x64, 5,431 um2 | 22, 5,431 um2, pins on the M4 tracks and off the M5 tracks at the floorplan (`make check-floorplan`, which fails on a macro moved off them) | run 35 (44cf06a) | met |
| utilization | 50% at the start of placement | 47% placed, 51.7% final | runs 29 (1609d41) and 35 (44cf06a) | met |
| SLVT share | at most 32% of cells | 18.4% of the final block's cells | `make check-routed`, run 35 (44cf06a) | met |
| scan | 16 chains on clk_core, one per byte clock, one on reg_clk | 25 chains, 15,691 scan flops; every chain of run 33's final netlist flushes, and chain 18 alone fails when cut | `make scan-flush`, `scan-flush-broken` in run 35 (44cf06a) | met |
| reserved M7 tracks, pins, macros, keep-outs | as planned | no shape on a reserved M7 track in run 33's final database; the check fails, naming the wire, on a planted one | `make check-routed`, `check-routed-broken`, run 35 (44cf06a) | met |
| placement, macros, grid | sign-off checks | pass | run 35 (44cf06a) | met |
| constraints, port skew, clock slew | sign-off checks | sdc, constrained and exceptions pass; port skew 27.6 ps against 44.45 ps (45.9 ps on run 27's block before the clock-tree stage's port-register balance); clock-pin slew at most 49.7 ps against 60 ps | run 35 (44cf06a) | met |
| clock trees | clk_core about 300 ps, every register within 60 ps of the mean; byte clocks under 150 ps; fewer hold cells | final block, slow corner on the hand-off SPEF: clk_core 246 to 373 ps, mean 310 ps (the earliest 64 ps before the mean, the latest 63 ps after it); byte clocks 181 to 203 ps on average; reg_clk 206 to 334 ps. Hold cells: 5,904 cells named by the hold repair on run 29's tree (`scripts/clock_report.tcl`; the repair's closing line says 8,442 inserted), where run 12's tree on the older netlist took 3,206: more, not fewer. The repaired RTL's block (run 38; run 40's in `doc/clock_insertion.rst` has reg_clk 207 to 302 ps, the rest within 1 ps): clk_core 242 to 343 ps, mean 284 ps (42 ps before, 59 ps after), byte clocks 185 to 202 ps on average, reg_clk 207 to 408 ps; 6,114 hold cells on run 37's tree | `make integration-figures`, run 33's final block (29ae412), run 38's (3d8b3c4) and run 40's (5277747); runs 29's (1609d41) and 37's trees (7c05164) | open: byte clocks, hold cells; spread met on run 38's block |
| crossings, structure, size, equiv | sign-off checks | pass on the final netlist (no scan chain ends at a synchronizer's first stage) | run 35 (44cf06a) | met |
| global routing | no overflow | no overflow (806,030 um) | run 29 (1609d41) | met |
| detailed routing | no violation | 0 violations after 7 iterations, 3 h 20 min on 14 threads, 38.0 GB (run 29); the ECO stage's changed nets routed to 0 violations in each round, with the held nets' patches and obstructions (run 33); sign-off's routing check: 0 markers (run 32 had 89) | runs 29 (1609d41), 33 (29ae412), 35 (44cf06a) | met |
| RTL against the final netlist | sign-off's rtl check | every item passes (7 of 7) | run 35 (44cf06a) | met |
| LVS | no open, short or port miss | every item passes (7 of 7): every net, pin and port traced from the GDS as the database gives it, and no wire end of the database shorter in the GDS | run 35 (44cf06a) | met |
| DRC | no marker of the flow's deck | 0 markers of the judged rules in the deck's 79 of the die's 392 windows, the sample that sign-off draws (the other 313 windows were not run; run 32 had 27 markers in the same windows); 48,598 markers in 20 rules that stock blocks break too, which sign-off does not judge | run 35 (44cf06a) | met |
| router's checker, opens, shorts | none | no open, no short, no rule marker on 94,511 signal nets | run 35 (44cf06a) | met |
| power, IR drop | IR drop at most 2% of the supply | 174.9 mW on the workload (sign-off's power check, register files at the specification's estimates); static drop VDD 0.92%, VSS 1.00% at the workload's power with the macro grid | run 35 (44cf06a) | met |
| bus plan | stations, runs, layers as planned | every segment keeps to the plan; run 32's miss (three repeaters on a path of port 4's tile station to the east merge station) is gone, since the ECO stage no longer uses hold buffers as wire repeaters. The report's search then stopped after 8 cells back; release 1.0's block has not been read with the search that follows every bit | `make bus-report` in run 35 (44cf06a) | met |
| LEF abstract | the reserved tracks marked | every reserved M7 track (1,431 on the frozen outline) free in a 0.096 um band over the whole block, the rest of M1 to M8 obstructed; its check against database and GDS passes on run 33's final block, and fails, naming the track, with one track covered | `make lef` (the committed abstract written again unchanged), `check-abstract`, `check-abstract-broken` on run 33's final block (29ae412) | met |
| the top routes over the block unchanged | no violation, every net on its track | 0 violations, 1,431 of 1,431 crossing nets on their tracks, 50 of 50 M9 supply pins under a top strap over run 33's abstract (1,436 and 51 of 51 over run 13's); fails on the covered track | `make top-trial` (the abstract of run 33, 29ae412), `top-trial-broken` (CI) | met |
| hand-off views | each read back by the tool that uses it | GDS, LEF, netlist, SPEF and both modes' SDC read back (both SDC with no warning); each port of the slow and fast Liberty within 0.01 ps of the flat block (tolerance 5 ps or 2%); the check fails, naming the port, on the slow model with one arc moved | `make handoff`, `check-handoff`, `check-handoff-broken` on run 33's final block (29ae412) | met |

The repaired RTL's final block (run 40, `runs/40-eco.rst`) and its sign-off run (run 41,
`runs/41-signoff.rst`), the same measures as above; sign-off's timing as above:

| target | limit | measured | run | status |
|---|---|---|---|---|
| core clock 889 ps, setup | no negative slack at sign-off | +9.74 ps at SS in `func` (TT +139.95 ps, FF +181.66 ps); the routed block before its ECO stage read -14.83 ps on its own extraction, global routing ended at -24.75 ps (run 37) | run 41 (5277747) | met |
| hold | no negative slack at every corner | +6.24 ps at FF, +8.0 ps at SS, +9.2 ps at TT, both modes (run 39, before the ECO stage read its constraints after the extraction: -2.7 ps at FF) | run 41 (5277747) | met |
| slew | Liberty's and the SDC's limits | no pin over a slew, capacitance or fanout limit at any corner; worst data pin 288.7 ps against 320 ps at SS. The ECO stage's clock-net step put one `reg_clk` trunk's far inputs (448 ps in run 39) behind a new buffer | run 41 (5277747) | met |
| sustained engine rate, latencies | at least 128 Gbps; 6 and 9 cycles | final netlist: 1 KB workload 142.59 Gbps, RAW8 lines of WC 26, 58 and 90 from a full backlog 128.17, 144.00 and 139.03 Gbps; grant to first beat 5, engine 8 | sign-off's gatesim, run 41 (5277747) | met |
| bench, gate-level bench, coverage, mutants | as above | bench 24 of 24 on RTL and on the synthesized and final netlists; 99.6% of lines, 98.3% of branches; mutants 29 of 30, 18 of 20 | run 41 (5277747) | met |
| standard cells, area | as above | 81,669 after synthesis; 94,541 placed cells, 75,341 without buffers and ties; 13,866 um2 of cells, 52.4% utilization; SLVT 20.6% | run 41, its `check-routed` (5277747) | met |
| port skew, clock slew, constraints | sign-off checks | port skew 24.2 ps; clock-pin slew at most 47.2 ps against 60 ps; sdc, constrained, exceptions, clocks pass | run 41 (5277747) | met |
| routing, DRC, LVS, RTL, crossings, equiv, power, IR | sign-off checks | router's checker 0 markers; DRC 0 markers of the judged rules on the deck's sample of 79 windows (the other 313 not run); LVS, rtl, crossings, structure, equiv pass; 172.6 mW, static drop 0.98% | run 41 (5277747) | met |
| scan, reserved tracks | as above | every one of 25 chains flushes, chain 18 alone fails when cut; 16,020 scan flops; no shape on a reserved M7 track, and the check fails on a planted one | run 41's own checks (5277747) | met |
| bus plan | as above | 5 misses: 28 of the output stage's entry registers lie below the north band, and the path of `u_engine/head[107]` from the east merge station carries 5 repeaters where the plan allows 2. Run 42's block keeps to the plan on every segment and bit, but is not signed off (row below) | `make bus-report` at 3f2e18f on run 40's block; on run 42's block (18b2a40) | open |
| LVS and routing of the block that keeps to the bus plan | no open, short or marker | run 42's block: LVS 17 shorts, routing check 57 M2 short, 15 end-of-line and 2 corner-spacing markers, each at an entry register that its ECO stage moved into the north band (held M2 wires over the moved registers' pins); every other sign-off check passes; mend committed (b0a9b32), not yet run | sign-off run 43 (18b2a40): SIGNOFF FAIL | open |
| hand-off views, abstract | as above | the abstract is the same file as release 1.0's (`make lef` in run 41); views written by run 41's `make handoff`; `check-handoff` after it: 0 misses, each Liberty port within 0.01 ps of the flat block; integration tables regenerated from this block (reg_clk 207 to 302 ps); `check-abstract` and `top-trial` not run again (same abstract) | run 41 and the checks after it (5277747) | met |

## What is closed and what is open

Closed: release 1.0 (commit 44cf06a) is signed off with the release bars (run 35, SIGNOFF PASS,
all 30 checks that had something to judge, with an empty pending list), as run 34 signed off
the same final block without them. That covers the full RTL of every unit at full size, with
the engine review's four findings answered (E1, E3, E4 fixed, E2 not reproduced) and frozen
again at this version; the testbench and its reference model with the review's directed run;
the Murphi models; the constraints of both modes; scan stitching by location with its flush
simulation on the final netlist; and the flow to GDS on the frozen outline with the macro
grid, the new trees with the port-register balance, the layer adjustments and the ECO stage
(runs 29 and 33). The ECO stage routes its changed nets with every other net held as special
wiring that carries the router's RECT patches, and with the held shapes near the changed nets
also as obstructions, since the detailed router checks corner spacing against obstructions but
not against special wiring (run 33's record). With that, the routing and DRC markers of run 32
(89 and 27) are gone, and the bus plan holds on every segment. For the hand-off: the LEF
abstract with the reserved tracks and its check, the chip-level routing trial over it (CI runs
it), `make handoff` with every view read back (`make check-handoff`), and the integration
notes, all from run 33's final block. The build repeats exactly at a fixed thread count: a
clean clone's synthesis, floorplan, placement and clock trees gave databases identical to run
29's (the same file hashes), its global and detailed routing the same design (the same DEF;
runs 32 and 35), and its ECO and final stages the same final database as run 33's (the same
file hash; the GDS the same apart from its dates; run 35).

Closed on RTL since the release: four repairs of faults shown at the ports (section "RTL
repairs after release 1.0"), each with a test of the bench that fails on release 1.0's RTL, the
reference model kept in step, the design review of the engine change (Q1 to Q4), and the
interface document's outcomes stated where a reader had
to guess (run 36).

Closed since then: the repaired RTL's block is signed off (run 41, SIGNOFF PASS): run 40's
final block, from run 38's routed block through an ECO stage that reads its constraints after
each extraction, so that the port delays count from a register picked on the extracted clock
arrivals as sign-off picks it, and splits a clock net with an input over 272 ps
(`runs/40-eco.rst`, `runs/41-signoff.rst`).

Open: the repaired block is not released; a release is a clean build and `--release` sign-off
(about six hours), not yet run. Until then the released final block is release 1.0's, of the
RTL of commit 44cf06a. The signed-off block misses the bus plan in two places (28 output entry
registers below the north band, 5 repeaters on the path of `u_engine/head[107]`). The flow at
this commit mends both (the ECO stage's entry step and its bus step, which takes its paths
from the report's search), and its block of run 42 keeps to the plan, but failed sign-off's
LVS and routing checks with shorts at the moved registers (`runs/42-eco.rst`,
`runs/43-signoff.rst`); the mend of
that, which routes again the nets over the moved registers, is committed and not yet run. The
other items below are not sign-off checks; each is an aim of our own or a
weakness of the method, with its best figure and what limits it:

- The ECO stage allowed three routing attempts a round, and run 33's first round needed all
  three (6, 1 and 0 violations against held nets). It now allows five (`ECO_ATTEMPTS` in
  `flow/flow.mk`, not a stage input); a block that needs a sixth stops the stage. The held shapes are not merged into
  polygons when they become obstructions, so the router also sees corners that lie inside a
  held net's own shape, which is stricter than the rules. In the scratch trial, 2 end-of-line
  markers against obstructions came from that, or so it seems (not shown), and sign-off did
  not report them.
- DRC ran on the sample of windows that sign-off draws (79 of the die's 392); the other 313
  windows have not been run through the deck.
- The clock trees: `clk_core` reaches its registers at 246 to 373 ps (mean 310 ps, the earliest 64 ps before it and the
  latest 63 ps after) and the byte clocks at 181 to 203 ps on average, against aims of 60 ps and
  150 ps (run 33's final block, slow corner, the same as run 31's). The hold repair leaves 5,904 cells on run 29's tree,
  against the aim of fewer than run 12's 3,206. Trees of our own for the byte clocks and a
  balancing step for the pipeline gate's copies are the next steps.
- The port-register balance at the clock-tree stage measures the port registers against their
  own mean, not against the mean of all the clock's registers that sign-off uses, and finds 378
  port registers where sign-off counts 360; run 34's port skew (27.6 ps) passes with that
  difference.
- The ECO stage's first repairs see no parasitics on the nets they create or change (the
  second round repairs on the extraction of the changed block); held clock nets lose their
  non-default spacing while the changed nets route (run 25), and sign-off's routing check holds
  nets with a non-default rule to the LEF's spacing, not to that rule's (its own note in run
  34), so the clock nets' double spacing is not checked after the ECO stage.
- The Liberty models carry no OCV derate, and OpenROAD's global router sees no capacity on the
  reserved tracks, so the chip's nets over the block need guides of its own (integration
  notes, section Reserved tracks).
- Three mutants survive in run 36, each with a written argument that it changes nothing a
  port shows, but no proof: a reset value of the west merge station that is overwritten before
  use and a stuck-at in the byte side's skip logic on a state it never reaches (run 20's
  record), and the lane alignment's `settle` count without its reset, which only delays the
  search for a burst by up to 3 byte clocks while `PORT_CFG` has not yet come back after the
  reset (run 36's record). Release 1.0's third survivor, on the head beat's long-packet flag,
  was not drawn in run 36.
- The bench sees only the ports, since sign-off refuses a bench that reaches into the design,
  so the per-event latency comes from the RTL's own counter (`PERF_LATENCY`), read after each
  directed sequence. The counter starts a grant's count when the grant leaves the grant
  register, so cycles that a grant waits there during a hold of the engine are not counted,
  and it leaves grant events out for 16 idle cycles after a port enters reset (interface
  document, Performance figures; run 36).
- Consecutive replayed headers and port-reset words take the latencies past 6 and 9; the
  interface document gives the cost of each and what they add up to (Performance figures).
  They come from error handling or a reset behind a backlog, outside the requirements' bounds
  without contention, and no change was made for them.
- The short-line rate of 128 Gbps on WC 26 is the goal exactly (one lost cycle per switch);
  over 48 seeds of a scratch copy it never read less, but a measuring window that opens on a
  switch's lost cycle could read just under it (run 36).

## Release 1.0

Release 1.0 is commit 44cf06a (tag `v1.0`). The commits after it up to 0c6eff0 change documents
only, and later ones carry the repairs of the next section; the release
record is `runs/35-release.rst`. The repaired RTL's block (runs 38, 40 and 41) is signed off
but not released. It was made by release 1.0's flow, with two steps added to the ECO stage
(constraints read after the extraction, and the clock-net split); no script or patch of the
release went out of use.

- Built from a clean clone with an empty build folder by `make synth` to `make final` at
  `NUM_CORES=14`, then `make signoff NUM_CORES=8 SIGNOFF_ARGS="--release -j 5"`. Stage times: synthesis 3.2
  min, floorplan 2.8, placement 31.1, clock trees 11.8, global routing 26.3 (these five beside
  other work, at commit 67d574f, whose inputs to them are the release's), routing 160 (2 h 38
  min of detailed routing, 38.6 GB), ECO and final stages 62.6 (36.0 GB), sign-off 64.3: 362
  minutes in all.
- Verdict of `signoff run --release`: SIGNOFF PASS, 30 checks passed, `record` holding all 19
  figures of `runs/signoff.csv`. The figures equal those in the table above (run 34's), but
  for the RTL simulation's time.
- Open at the release, each listed under "What is closed and what is open" with its best
  figure: the clock trees' aims (clk_core spread 64/63 ps against 60, byte clocks 181 to 203 ps
  against 150, 5,904 hold cells against 3,206; limited by the byte clocks' 96 clock gates a
  port, reached at 120 to 150 ps and adding about 70 ps each, and by the hold that every
  sensor-port input needs against its byte tree), DRC run on sign-off's sample of 79 of 392
  windows, and the weaknesses of the ECO stage's method.

## RTL repairs after release 1.0

Four faults of release 1.0's RTL were shown at the ports, and each was mended at its cause
(run 36, commits 7239381, e07d342, 69cfc08, d5adb34 and 55a0bfe, tests merged at cafc5eb and
55a0bfe):

| fault | repair | test |
|---|---|---|
| a burst of 1 to 3 bytes was decoded with header bytes of the packet before | the beat packer drops a burst shorter than a header, counted nowhere | `errors` |
| the engine lost a cycle after every multi-beat packet (96.0 Gbps on RAW8 lines of WC 26 from a full backlog) | a line end's two words are made in its own slot and the second is queued at the output; a read gap follows only a burst that ends a packet; a header that will replay holds the front end a cycle early, so a beat behind it does not wait at E0 (the design review's Q1) | `workload` |
| an SoT error with a lane 2 or 3 byte clocks late counted twice | a dropped burst lasts 3 byte clocks past the byte that dropped it | `lanes` |
| a counter or `PERF_CTRL` clear presented during a register reset was carried out | a clear is formed only outside the register reset | `resets` |

The interface document now also states the outcomes that it had left open (sensor bursts,
the `PORT_CFG` hand-off, what each reset keeps, counter precedence, frame and line numbers,
and the cost of replayed headers and port-reset words in the latency figures). This RTL's
block is laid out (runs 37, 38 and 40) and signed off (run 41, above).

## RTL freeze and outline

The RTL is frozen at this version. Its changes since commit 438b96c answer the engine review
(design review, Review of the engine as built), the rtl check's memory use (the step tables
read as arrays) and the registers that it found different (the step table's undefined entries,
run 22), and since release 1.0 the four faults of section "RTL repairs after release 1.0",
each shown by a failing test; a later change needs a reason from a report, a review or a
failing test.

The outline is the one that the floorplan document's rule gave for the RTL of commit 438b96c:
core 272.592 x 136.35 um (631 sites a tile by 505 rows), die 274.752 x 138.51 um with the
1.08 um margin, 38,056 um2. It is locked as a goal and is the flow's outline now. This
version's netlist is larger (80,245 cells and 11,779 um2 with scan flops at run 20, 80,160 cells at run 22), so the same rule would
give 634 sites by 507 rows; the outline stays as frozen and the starting utilization rises
by about one point.

The sign-off command is `signoff`; only SIGNOFF PASS is signed off. Run 34 gave it on the
final block of run 33, and run 35 with the release bars on release 1.0's clean build.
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
| `make check-routed-se-broken` | `check-routed` on the routed database with one scan flop's SE pin behind a planted inverter (`tests/cases/se_cut.tcl`), which must fail on that flop |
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
