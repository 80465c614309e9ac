Release 1.0: the whole build from a clean clone, and the release bars
======================================================================

What was run: in a clean clone of this repository with an empty build folder (a link to a new
folder under ``/var/cache``), every stage of the flow and then ``make signoff NUM_CORES=8
SIGNOFF_ARGS="--release -j 5"``, whose last step is ``signoff run signoff/csirx.toml --out
build/signoff/full --release -j 5``. The clone was made at commit 67d574f and ran synthesis to
global routing there; it was then pulled to commit 44cf06a, the release commit, whose inputs
to those stages are the same (the content stamps of ``make synth`` to ``make grt`` matched, so
make did not run them again). Routing, the ECO stage, the final stage and sign-off ran at
commit 44cf06a with ``NUM_CORES=14`` (flow) at ``nice 19``. The release commit differs from
run 34's commit 40e426e in the ECO stage's limit of routing attempts (five in place of three,
``ECO_ATTEMPTS`` in ``flow/flow.mk``, not a stage input; this build used three, as run 33
did) and in documents.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Against the runs that the README's figures come from
   * - ``make synth``
     - 3.2 min
     - beside other work (runs 31 and 32 and scratch jobs), at commit 67d574f
   * - ``make floorplan``
     - 2.8 min
     - same
   * - ``make place``
     - 31.1 min (global placement 21.4)
     - same; run 29: 36.6 min
   * - ``make cts``
     - 11.8 min
     - same; run 29: 23.9 min with one-thread scratch jobs beside it
   * - ``make grt``
     - 26.3 min, 3.5 GB
     - same; run 29: 43.4 min
   * - ``make route``
     - 160 min (detailed routing 2 h 38 min, 38.6 GB peak; fill 1.6 min), alone on the machine
     - run 29: 3 h 20 min of detailed routing, with scratch jobs beside it. The same 7
       iterations (23,788, 2,371, 1,323, 36, 2, 2, 0 violations)
   * - ``make final`` (ECO and final stages)
     - 62.6 min: extraction 0.7, repair 4.7, round 1 routing attempts 16.4, 14.1 and 8.7
       (36.0 GB peak), extraction 0.7, round 2 repair 3.7, routing 1.7, fill and figures 3.6,
       final report 7.2, GDS 1.1
     - run 33: 64 min. The same course: 182 nets in round 1, attempt 1 left 6 violations
       naming 4 held nets, attempt 2 one naming 1, attempt 3 none; 2 nets in round 2, routed in
       one attempt. Setup -7.58 ps before, +8.12 ps on estimates, +6.17 ps and hold +5.45 ps on
       the extraction after
   * - ``make signoff`` with ``--release``
     - 64.3 min: the hand-off views, scan flush and its broken twin, the routed-block check and
       its planted-wire twin and the bus comparison, 19 min; then the sign-off run, 45 min
     - run 34 (``--record``): 69 min; the preview of the release bars on the main build: 55 min

From an empty build folder to the verdict: 362 minutes of stage time, on a machine that was
busy with other work for the first 75 of them.

The same result as runs 29, 33 and 34
-------------------------------------

- ``5_route.odb`` differs from run 29's in bytes, but its DEF (``write_def`` in a one-thread
  session) is the same file, byte for byte.
- ``6_final.odb`` and ``6_final.v`` have the same SHA-1 as run 33's. ``6_final.gds`` differs in
  its bytes; read record by record with the dates of its library and structure records left
  out, the two GDS files are the same (13,598,883 records, 255 of them dated). The script for
  that reading was a scratch script and is not committed.
- The sign-off run's input hashes equal run 34's but for the GDS (above); its figures equal run
  34's, but for the time of the RTL simulation (12.0 s against 13.0 s).

So the synthesis netlist, the databases of every stage and the final block do not depend on
the build folder or on the commit's documents, at a fixed thread count.

Own checks of ``make signoff``
------------------------------

- ``make handoff``: every view written.
- ``scan-flush``: every one of the 25 chains of the final netlist flushes; ``scan-flush-broken``
  fails on chain 18 alone.
- ``check-routed``: the final database meets the floorplan and scan targets;
  ``check-routed-broken`` fails on the planted wire.
- ``bus-report``: the block keeps to the bus plan.

The sign-off run with the release bars
--------------------------------------

``signoff run signoff/csirx.toml --release -j 5``, signoff 1.6d, with the pending list empty:
**SIGNOFF PASS**, 30 checks passed; frozen, antenna, levels and faults had nothing to judge
(the configuration freezes nothing; the kit has no antenna rules; no macro is a hardened block
without a netlist; no fault is listed). ``record`` passed 19 of 19 items: every figure of
``runs/signoff.csv`` (run 34's) was compared and held.

.. list-table::
   :header-rows: 1

   * - Check
     - Items and time
   * - lock, rebuilt, design, size, structure
     - 2, 1, 14, 2 and 7 items, 0 to 41 s
   * - equiv, lvs, crossings
     - 6, 7 and 5 items; 203, 471 and 771 s
   * - bench, placement, grid, coverage
     - 24, 4, 7 and 3 items; 823 to 935 s
   * - parasitics, electrical, slack, corners
     - 3, 13, 42 and 11 items; 1,151 to 1,154 s
   * - macros, power, rtl, ir, gatesim
     - 11, 12, 7, 2 and 24 items; 1,390 to 2,164 s
   * - constrained, clocks, exceptions, sdc
     - 19, 64, 3 and 29 items; 2,173 to 2,174 s
   * - routing, drc, mutants
     - 6, 3 and 4 items; 2,465, 2,548 and 2,719 s
   * - goals, record
     - 7 and 19 items

Figures (the run's report; the same as run 34's):

- Setup +6.17 ps at SS in ``func``; hold +5.45 ps at FF; 68,893 timed endpoints, 34
  exceptions covering 7,146 endpoints.
- Port skew of ``clk_core`` 27.6 ps against 44.45 ps; clock-pin slew at most 49.7 ps.
- Power 174.9 mW on the workload; static drop VDD 0.92%, VSS 1.00%.
- 80,160 cells after synthesis, 13,608 um2 of cells, 51.7% utilization, 623,342 um of wire.
- Routing: 0 markers. DRC: 0 markers of the judged rules; the deck ran on 79 of the die's 392
  windows, the sample that sign-off draws, and the other 313 were not run.
- Gate-level workload on the final netlist: 141.04 Gbps (RAW8 141.17 Gbps), grant to first
  beat 5 cycles, engine input to output 8 cycles.

Items that stay open at the release
-----------------------------------

None of sign-off's checks is open. The open items are aims of our own that sign-off does not
judge, and weaknesses of the method; each is listed in the README with its best figure and
what limits it. The hand-off checks that ``make signoff`` does not run (``check-handoff``,
``check-abstract``, ``top-trial``, ``integration-figures``) were not run on this build; they
ran on run 33's final block, which is the same database.
