Sign-off of the repaired RTL's final block after the ECO-stage changes (run 40)
================================================================================

What was run: ``make lef`` (the abstract written again: the same file as the committed one),
then ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 5"`` at commit 5277747 on run 40's
final block, with an empty pending list, from 22:53; the run's log and ``report.json`` were
read after it ended.

Verdict: **SIGNOFF PASS**, 29 checks passed; frozen, antenna, levels and faults had nothing to
judge, and ``record`` wrote the 17 figures of ``runs/signoff.csv``, which this commit keeps as
the record of this block. ``make signoff`` itself ended with exit status 1, because its own
``bus-report`` found the same 5 misses against our bus plan as in run 39 (below); every other
own check passed.

The two misses of run 39
------------------------

- Hold: +6.24 ps at FF in both modes (run 39: -2.7 ps), +8.0 ps at SS and +9.2 ps at TT. The
  ECO stage's own figure after the change is the same +6.24 ps.
- Slew: no pin over a slew, capacitance or fanout limit at any corner or mode (run 39: 3 clock
  pins at 448 ps). Worst data pin 288.7 ps at SS (``u_engine/u_crc/_4033_/A``) against 320 ps.

Figures (the run's report)
--------------------------

- Setup: +9.74 ps at SS in ``func``, TT +139.95 ps, FF +181.66 ps; ``shift`` +2,073 ps at SS.
- Port skew 24.2 ps; clock-pin slew at most 47.2 ps against 60 ps.
- Power 172.6 mW on the workload; static drop 0.98% (6.8 mV).
- Area: 13,866 um2 of cells, 52.4% utilization, 94,541 placed cells, 81,669 cells after
  synthesis, 75,341 logic cells (buffers and ties aside); 636,002 um of wire, 940,269 vias.
- Routing: 0 markers of the router's checker. DRC: 0 markers of the judged rules on the deck's
  sample of 79 of the die's 392 windows (the other windows were not run); 49,619 markers in the
  rules that stock blocks break too, which sign-off does not judge.
- Bench 24 of 24, coverage 99.6% of lines and 98.3% of branches, mutants 96.7% (29 of 30) and
  90% in control (18 of 20), the same survivors as run 36.
- Gate-level runs (``gatesim``, 24 of 24 items, synthesized and final netlists): 1 KB workload
  142.59 Gbps, RAW8 143.16 Gbps; RAW8 lines of WC 26, 58 and 90 from a full backlog 128.17,
  144.00 and 139.03 Gbps; grant to first beat 5 cycles, engine input to output 8.

Own checks of ``make signoff``
------------------------------

- ``make handoff``: every view written.
- ``scan-flush``: all 25 chains of the final netlist flush; ``scan-flush-broken`` fails on
  chain 18 alone.
- ``check-routed``: the final database meets the floorplan and scan targets (52.4%
  utilization, SLVT 20.6% of the standard cells, 16,020 scan flops, 60 reset synchronizer flops,
  897 clock gates, no M7 shape on a reserved track); ``check-routed-broken`` fails on the
  planted wire.
- ``bus-report``: 5 misses, the same as run 39's: 28 of the output stage's entry registers lie
  below the north band, and for ``u_engine/head[107]`` (``ports 4-7 G4 merge to E0``) the
  report's search (8 cells back) finds none of its one sender. Misses against our own bus plan,
  not sign-off checks; left open.

After the run, on this block: ``check-handoff`` 0 misses (each Liberty port within 0.01 ps of
the flat block), and ``integration-figures`` regenerated ``doc/clock_insertion.rst`` (``reg_clk``
207 to 302 ps, where run 38's block read up to 408 ps; ``p4_byte_clk`` 1 ps later). Not run:
``check-abstract`` and ``top-trial`` (the abstract is the same file as before).
