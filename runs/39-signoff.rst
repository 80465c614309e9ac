Sign-off of the repaired RTL's final block (run 38)
===================================================

What was run: ``make lef`` (the abstract written again: the same file as the committed one),
then ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 5"`` at commit 3d8b3c4 on run 38's
final block, from 18:29 to 19:22, with nothing else on the machine but the scratch reads and
the own checks listed below. The pending list was empty for this run.

Verdict: **SIGNOFF FAIL**, 27 checks passed, ``slack`` and ``electrical`` failed; frozen,
antenna, levels and faults had nothing to judge. ``--record`` wrote this run's figures to
``runs/signoff.csv``; that file was set back to release 1.0's figures (run 34's), since a run
that fails is no record to compare a release against. The figures are below.

The two failures
----------------

- ``slack``: hold -2.7 ps at FF in both modes, 2 endpoints missing by 3.0 ps in all:
  ``scan_in[0]``'s port buffer at the west edge (2.5, 56.4 um) straight to the SI pin of
  ``u_engine/u_out_stage/m_axis_tdata[4]`` under the north edge (24.6, 136.3 um), about 100 um
  of wire. SS +6.0 ps and TT +3.4 ps. The ECO stage's own extraction read the block's worst
  hold as +6.24 ps (run 38), so its repair had no miss there to mend. Sign-off's path at FF
  (``timing/func/FF/hold.rpt``): the input delay counts from the clock at
  ``u_engine/e2_frame[14]`` (166.1 ps), the data takes 31.0 ps (port buffer 19.8 ps, wire
  10.6 ps), and the capturing register, the first of chain 0 and an output port register, is
  clocked at 186.8 ps behind the port-register balance's buffer, with 8 ps of uncertainty and
  5 ps of hold time. The ECO stage's own reading of this path was not looked up.
- ``electrical``: 3 pins over the 320 ps slew limit at every corner and mode, the inputs of
  ``reg_clk``'s leaf buffers ``clkbuf_leaf_25`` and ``clkbuf_leaf_26`` (448 ps at SS) and a
  third: one BUFx12f repeater, ``wire12352`` at (115.3, 51.0 um), drives the leaf buffers
  ``clkbuf_leaf_25`` to ``clkbuf_leaf_28`` from x 130 to 265 um along the south edge. The ECO
  stage's clock step splits only leaf nets with far flop or gate clock pins, so it did not
  reach this net.

Both go on the pending list, with these reasons; each wants a step in the ECO stage (a hold
margin for port-to-SI paths, or a delay cell on such a net, and a split of a clock net whose
input pins pass a slew bound), a new run of that stage and the final stage, and sign-off
again. None was tried here.

Figures (the run's report)
--------------------------

- Setup: +5.34 ps at SS in ``func``, TT +140.0 ps, FF +181.7 ps; ``shift`` +2,071 ps at SS.
- Hold: -2.7 ps at FF (above), +6.0 ps at SS, +3.4 ps at TT; both modes.
- Port skew: 24.2 ps; clock-pin slew at most 47.2 ps against 60 ps.
- Power 172.7 mW on the workload; static drop 0.98% (6.8 mV).
- Area: 13,865 um2 of cells, 52.4% utilization, 94,538 placed cells, 81,669 cells after
  synthesis, 75,341 logic cells (buffers and ties aside); 636,150 um of wire, 940,245 vias.
- Routing: 0 markers of the router's checker. DRC: 0 markers of the judged rules on the
  deck's sample of windows (the other windows were not run); 49,614 markers in the rules that
  stock blocks break too, which sign-off does not judge.
- Bench 24 of 24, coverage 99.6% of lines and 98.3% of branches, mutants 96.7% (29 of 30) and
  90% in control (18 of 20), the same as run 36.
- Gate-level runs (``gatesim``, 24 of 24 items) on the final netlist: 1 KB workload 142.59
  and 142.79 Gbps, RAW8 lines 142.77 to 143.16 Gbps; RAW8 lines of WC 26, 58 and 90 from a full
  backlog 128.17, 144.00 and 138.17 to 139.03 Gbps; grant to first beat 5 cycles, engine input
  to output 8 cycles in the workload and 9 in the directed run where a one-beat line end
  follows a burst's line end.

Own checks of ``make signoff``
------------------------------

- ``make handoff``: every view written.
- ``scan-flush``: every one of the 25 chains of the final netlist flushes;
  ``scan-flush-broken`` fails on chain 18 alone.
- ``check-routed``: failed with 16,917 misses, every one "SE is not driven from scan_en" (scan
  flops and clock gates). Cause: hold repair put a hold delay cell (HB4xp67, ``hold15819``)
  between the ``scan_en`` pin and its input buffer, and the check followed only cells named
  BUF*. The check now also follows HB* cells, as the bus report does (a hold delay cell is a
  buffer). Run again after that change (19:30): the final database meets the floorplan and
  scan targets (52.4% utilization, SLVT 20.6% of the standard cells, 16,020 scan flops, 60
  reset synchronizer flops, 897 clock gates, no M7 shape on a reserved track).
  ``check-routed-broken``, also after the change, fails on the planted wire. A new twin,
  ``make check-routed-se-broken`` (``tests/cases/se_cut.tcl``), puts one scan flop's SE pin
  behind a planted inverter on this block; the changed check fails on it with that flop alone
  named (19:49).
- ``bus-report``: 5 misses. The output stage's entry registers: 28 of them (``entry[0]``'s
  bits among them) lie below the north band, where the bus plan puts the output entries; the
  repaired output stage with its third entry fills a band from y 88 to 137 um (run 37's
  record). And ``ports 4-7 G4 merge to E0``: for ``u_engine/head[107]`` the report found none
  of its one sender within its search (8 cells back); not looked into further. These are
  misses against our own bus plan, not sign-off checks, and stay open.

After the sign-off run, on the same block and a copy of the views that ``make signoff`` wrote:

- ``check-handoff``: 0 misses; every port of the slow and fast Liberty within 0.01 ps of the
  flat block. ``check-handoff-broken`` fails on the moved arc (``p3_rx_byte_hs[5]`` setup
  rise, +30.0 ps against 5.0 allowed).
- ``integration-figures``: the pin table is unchanged; the clock insertion and scan tables
  are new (``clk_core`` at SS: 242 to 343 ps, mean 284 ps, the earliest 42 ps before the mean
  and the latest 59 ps after it; byte clocks 185 to 202 ps on average).
- ``check-abstract``: 0 misses; ``check-abstract-broken`` fails on track 2145.
- ``top-trial`` was not run again: the abstract is the same file as the one it ran over.
- ``scripts/clock_report.tcl`` on run 37's tree-stage database (estimated wires): 6,114 hold
  cells (run 29's tree: 5,904).
