Sign-off of run 42's final block (output entries moved into the north band)
============================================================================

What was run: ``make lef`` (the abstract written again: the same file as the committed one),
then ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 5"`` at commit 18b2a40 on run 42's
final block, with an empty pending list, from 08:51 to about 09:52; the run's log was read after
it ended. ``record`` wrote this block's figures to ``runs/signoff.csv``; that file was set back
to run 41's figures, which stay the record of the signed-off block.

Verdict: **SIGNOFF FAIL**, 27 checks passed; failed: ``routing`` and ``lvs``; frozen, antenna,
levels, faults and record had nothing to judge.

The two failures
----------------

Both lie at the 28 output entry registers that run 42's ECO stage moved into the north band:

- ``lvs``: 6 of 7 items; 17 shorts, for example ``u_engine/net9408`` to
  ``u_engine/u_out_stage/_00360_`` to ``_01719_`` (the SI and D nets of ``entry[0][1]``),
  ``net15737`` to ``u_engine/u_out_pack/_0979_`` to ``u_engine/u_out_stage/_01738_`` (at
  ``entry[0][20]``), the scan-enable nets ``net12027`` and ``net12028`` and two ``u_regs`` clock
  nets together, and cell insides of ``entry[1][0]`` and ``entry[0][1]``.
- ``routing``: 4 of 8 items; on M2 57 short markers, 15 end-of-line keep-out markers and 2
  corner-spacing markers, and 27 shorts, each between a moved entry register (or a net on its
  pins) and a net that the ECO stage held as special wiring, for example
  ``clknet_4_14_0_u_regs/core_cfg_held_clk_clone1`` and ``entry[2][0]`` at (40.167, 87.093 um).

The ECO stage's detailed router reported no violation: it put the moved registers' pin access
on M2 under held nets' wires, and held special wiring is not checked against it. The mend
(commit b0a9b32) routes again every routed net with M1 or M2 shapes, or vias reaching them,
within 0.1 um of a moved register; it had not been run when this record was written.

Figures (the run's report)
--------------------------

The timing and the other figures are those of run 41's block within rounding: setup +9.75 ps
at SS in ``func``, hold +6.26 ps, 13,866 um2 of cells, 636,380 um of wire, 172.65 mW; slack,
corners, electrical, power, ir, placement, macros, grid and DRC (0 judged markers on the
sample of 79 windows; 49,620 markers in the rules that stock blocks break) pass. Gate-level
runs 24 of 24 (workload 142.59 Gbps, RAW8 143.16 Gbps, latencies 5 and 8), bench 24 of 24,
mutants with the same three survivors as run 41.

Own checks of ``make signoff``
------------------------------

- ``make handoff``: every view written.
- ``scan-flush``: every chain flushes; ``scan-flush-broken`` fails on chain 18 alone.
- ``check-routed`` and ``check-routed-broken``: pass and fail as they should.
- ``bus-report``: no miss; the block keeps to the bus plan.

After the run, on this block: ``check-handoff`` 0 misses, and ``integration-figures`` wrote
``doc/pins.rst``, ``doc/clock_insertion.rst`` and ``doc/scan_chains.rst`` unchanged from run
40's block.
