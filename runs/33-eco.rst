ECO and final stage with the held nets' patches and obstructions
=================================================================

What was run: ``make final NUM_CORES=14`` in the build folder at commit 29ae412, from run 29's
routed database (unchanged, its stamp equal to the committed files). Only the ECO stage's
inputs had changed since run 31, so the stage and the final stage ran again, from 23:46 to
00:50 (64 minutes), with nothing else on the machine but one-thread reads. This final block is
the one that ``make signoff`` judges (run 34).

What changed in the stage (commit 29ae412)
------------------------------------------

- Held nets: while the changed nets route, every other routed net is held as a copy in special
  wiring. The copy now also takes the router's RECT patches (``scripts/wire_patches.tcl``, from
  a DEF of the block), and each held shape within 0.5 um of a changed net's guides or pins is
  also an obstruction while the router runs (``csirx_eco_obstruct`` in
  ``flow/eco_common.tcl``). Cause: the detailed router does not check corner spacing against
  special wiring. One of run 32's markers (M3 corner spacing between
  ``u_read_merge/net21041``, routed again, and a via of the held
  ``g_port[4].u_port_fifo/_0021_``) was read with the router's ``check_drc`` on run 31's final
  block in a 6 um box, four ways. With both nets as routed, the marker is found. With the held
  net as special wiring, it is not found, with or without its wire and with its vias as
  rectangles. With the held net's shapes as obstructions, it is found (twice: obstructions are
  not merged, so the end of the wire's rectangle inside its via counts as a corner as well).
  A violation against an obstruction names the held nets whose shapes touch the marker, and
  those are released in the next attempt, as before.
- Trial before the run: the first routing attempt of run 31's first round, redone in a scratch
  session from run 31's repaired block with these changes (17 min, 14 threads, 36.5 GB).
  Sign-off's routing check alone on that block found the router's own 2 shorts and nothing
  else. Run 31's own first attempt had 85 markers; a trial with the patches but without the
  obstructions had 58.
- Repair cells: the hold buffers (``HB*``) are barred from ``repair_design`` and setup repair
  in both rounds and freed again for hold repair (``csirx_eco_repair``). In run 31,
  ``repair_design`` had used HB1xp67 cells as wire repeaters. Three of them (``wire21076`` in
  the first round, ``wire21093`` and ``wire21094`` in the second) stood on one path from
  port 4's tile station to the east merge station, where the bus plan allows two repeaters.
  In this run ``wire21076`` is a BUFx2_ASAP7_75t_SL, and the second round added none on that
  path.

Sessions
--------

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Result
   * - ``eco_extract.tcl`` on ``5_route.odb``
     - 1 min
     - as in run 31
   * - ``eco.tcl``
     - 5 min
     - before the change: setup -7.58 ps, hold +0.45 ps. Constant nets as in run 31.
       Bus step: 12 repeaters removed, 84 nets held. Clock step: the same 3 leaf nets split.
       Slew: 41 violations found, 3 cells resized, 37 buffers inserted, every wire repeater a
       BUF cell (before the bar, the ``wire2xxxx`` repeaters included HB1xp67 cells). Setup:
       28 endpoints, 10 cells resized, 5 pin swaps. Hold: 6 buffers. 182 nets to route again.
       On estimates for the changed nets: setup +8.12 ps, hold +6.08 ps.
   * - ``eco_drt.tcl``, round 1, attempt 1
     - 17 min, 14 threads, 36.0 GB
     - 182 nets routed, 94,267 nets held (1,620,101 shapes, 158,893 patches, 848,484
       obstructions). 6 violations (1,338 after the first pass, then 24, 13 and 6), naming 4
       held nets (``u_engine/_10358_``, ``u_regs/_08614_``, ``g_port[4].u_port_fifo/_1257_``
       and ``g_port[4].u_port_fifo/net10718``). This attempt's report is not kept: the next
       attempt writes the same file.
   * - attempt 2
     - 15 min, 31.0 GB
     - 186 nets; 1 violation, naming 1 held net (``g_port[4].u_port_fifo/_1333_``)
   * - attempt 3
     - 9 min, 30.5 GB
     - 187 nets, 0 violations. The stage allows three attempts a round, so this round used
       the last one.
   * - ``eco_extract.tcl`` and ``eco_round2.tcl``
     - 5 min
     - on the extraction after the first routing: setup +6.17 ps, hold +5.45 ps. Slew: 2
       violations, 1 buffer inserted. No setup or hold violation. 2 nets to route again.
   * - ``eco_drt.tcl``, round 2
     - 2 min, 5.5 GB
     - 2 nets (9,304 obstructions), 0 violations
   * - ``eco_finish.tcl``
     - 4 min
     - see below
   * - final stage
     - 8 min
     - ``gds_wires.py`` read 711,943 wire rectangles and added no piece

The changed block on its own extraction (``eco_finish.tcl``, flow constraints, slow and fast
corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage
     - After (run 31)
     - After (this run)
   * - worst setup slack
     - -7.58 ps
     - +6.08 ps
     - +6.17 ps
   * - worst hold slack
     - +0.45 ps
     - +5.19 ps
     - +5.45 ps
   * - clock pins over 55 ps at the slow corner
     - 37
     - 0
     - 0

Checks on the final block, before the sign-off run
--------------------------------------------------

- ``signoff run signoff/csirx.toml --only routing`` (its own ``--out``, with run 32's two
  pending rows still in place): 0 markers, no open, no short. The check failed only because
  the pending rows had nothing left to cover, so the rows were removed.
- ``make bus-report``: the block keeps to the bus plan. The path of run 32's miss (port 4, G3)
  has 1 repeater at most on a path (0.23 a path on average, run 97.0 um against 105).
- ``make lef`` wrote the committed abstract again unchanged.

What this run leaves open
-------------------------

- The first round's routing needed all three of its attempts. A block that needs a fourth
  stops the stage; the limit is in ``flow/flow.mk`` (``eco_route``).
- Obstructions are not merged, so the router also sees the corners of a wire's rectangle that
  lie inside the held net's own shape, which is stricter than the rules. In the scratch trial,
  the first attempt ended with 2 end-of-line keep-out markers against obstructions that
  sign-off's routing check of that block did not report; the unmerged corners are the likely
  reason, not shown. The obstructions also raised the router's peak memory from 17.6 GB
  (run 31) to 36.0 GB.

The picture of this final block is ``runs/final33.png``.
