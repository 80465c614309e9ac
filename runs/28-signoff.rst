Sign-off of run 27's final block
================================

What was run: ``make lef`` and then ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 5"``
on run 27's final block (this version's RTL, routing of run 26, ECO and final stages of commit
6a1f035), from 08:20 to 10:28. ``make top-trial`` ran beside it for its first 21
minutes, and ``make check-handoff``, ``make integration-figures``, ``make check-abstract`` and
``check-abstract-broken`` after the hand-off views were written; the checks' times are longer
than on an idle machine. A first start, an hour earlier, stopped at the scan flush on the cell
named like a net (run 27's record); it was stopped there, and its figures are not used.

Own checks of ``make signoff``
------------------------------

- ``make handoff``: every view written (13 minutes).
- ``scan-flush``: every one of the 25 chains of the final netlist flushes; ``scan-flush-broken``
  fails on chain 18 alone.
- ``check-routed``: the final database meets the floorplan and scan targets (51.6%, SLVT 18.3%,
  15,691 scan flops, 897 clock gates, no M7 shape on a reserved track); ``check-routed-broken``
  fails on the planted wire.
- ``bus-report``: the final database keeps to the bus plan on every segment.

Beside it: ``make check-handoff`` (0 misses; every port of the slow and fast Liberty within
0.01 ps of the flat block; both modes' SDC read with no warning), ``make check-abstract`` (0
misses, 1,431 of 4,293 M7 tracks reserved and free in the abstract) and
``check-abstract-broken`` (fails on track 2145), ``make integration-figures`` (the pin, clock
insertion and scan tables of the integration notes), and ``make top-trial`` over the new
abstract (0 violations, 1,431 of 1,431 crossing nets on their tracks, 50 of 50 supply pins
under top straps, 21 minutes on two threads).

The sign-off run
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items and time, or reason
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - rebuilt
     - PASS
     - 1 of 1 items passed, 0 s
   * - design
     - PASS
     - 14 of 14 items passed, 4 s
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - size
     - PASS
     - 2 of 2 items passed, 99 s
   * - structure
     - PASS
     - 7 of 7 items passed, 111 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 492 s
   * - grid
     - PASS
     - 7 of 7 items passed, 495 s
   * - placement
     - PASS
     - 4 of 4 items passed, 502 s
   * - lvs
     - FAIL
     - 6 of 7 items passed, 607 s; GDS wire ends (8 on M2)
   * - crossings
     - FAIL
     - 4 of 5 items passed, 614 s; a synchronizer first stage ends scan chain 5
   * - bench
     - PASS
     - 24 of 24 items passed, 1421 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 1743 s
   * - electrical
     - FAIL
     - 13 of 15 items passed, 1743 s; only the pending rows of slew and port buffers, which had nothing under them
   * - slack
     - FAIL
     - 42 of 44 items passed, 1750 s; only the pending rows of setup and hold, which had nothing under them
   * - corners
     - PASS
     - 11 of 11 items passed, 1751 s
   * - power
     - PASS
     - 12 of 12 items passed, 2059 s
   * - macros
     - PASS
     - 11 of 11 items passed, 2233 s
   * - ir
     - FAIL
     - 2 of 3 items passed, 2718 s; only the pending row of the drop, which had nothing under it
   * - coverage
     - PASS
     - 3 of 3 items passed, 3399 s
   * - rtl
     - PASS
     - 7 of 7 items passed, 3691 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 3925 s
   * - constrained
     - PASS
     - 19 of 19 items passed, 3926 s
   * - clocks
     - FAIL
     - 63 of 65 items passed, 3926 s; port skew of clk_core at SS in func; the pending row of clock-pin slew had nothing under it
   * - sdc
     - PASS
     - 29 of 29 items passed, 3928 s
   * - routing
     - FAIL
     - 5 of 20 items passed, 4932 s; about 31,800 markers: the router's patches dropped by the ECO stage's extraction
   * - drc
     - FAIL
     - 2 of 8 items passed, 5336 s; 26,091 markers from the same dropped patches, the 8 GDS wire ends, and the pending row of V7.M7.EN.1 with nothing under it
   * - gatesim
     - PASS
     - 24 of 24 items passed, 5347 s
   * - mutants
     - PASS
     - 4 of 4 items passed, 5720 s
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 7 of 7 items passed, 0 s
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 17 figures were written to runs/signoff.csv, not compared

Verdict: SIGNOFF FAIL, 21 checks passed; failed: crossings, routing, ir, drc, lvs, slack, clocks,
electrical (ir, slack and electrical only on pending rows with nothing left under them). The run
of ``signoff run`` took 95 minutes with ``-j 5`` and ``make signoff`` 128 minutes; the figures
are in ``runs/signoff.csv`` (setup +9.71 ps, hold +6.07 ps, power 174.6 mW, cell area 13,588 um2,
wire 621,922 um).

Figures: setup +9.71 ps (SS, ``func``, ``u_engine/port_crc_value[4][1]``), hold +6.07 ps (FF, a
FIFO macro's address input), +10.0 ps at SS and +10.4 ps at TT; static drop VDD 0.84%, VSS
1.00%; on the final netlist the gate-level workload runs from three random starts and from
all ones read 141.04 to 141.07 Gbps, RAW8 141.03 to 141.21 Gbps, a grant latency of 5 cycles
and an engine latency of 8.

The misses and their causes
---------------------------

- routing and drc: the tool's own note says it, "no wire has a patch: extract_parasitics drops
  them". Run 26's routed database, written as DEF, has 161,619 RECT patches; the first ECO
  session's database has 2,311, and a scratch session on ``5_route.odb`` has 161,619 after
  incremental and full global routing and 2,311 after ``extract_parasitics`` alone. The ECO
  sessions of run 27 extracted the block and then wrote it. The ECO stage now extracts only in
  sessions that write no database (``flow/eco_extract.tcl``; ``eco_finish.tcl`` writes the
  block before its extraction), not yet run on a block; ``eco_extract.tcl`` alone was run on
  ``5_route.odb`` and wrote its SPEF.
- lvs and drc, GDS against database: eight M2 wire ends are 6 nm shorter in the GDS than in the
  database. The router ended each wire with a piece of zero extension ("( 156750 11223 ) (
  156753 * 0 )"); OpenROAD's database extends the segment before it by half a width past the
  last point, KLayout's DEF reader ends the wire there. Each end lies inside the M2 pin of the
  scan flop that the wire reaches, so the metal is there through the cell. The final stage now
  adds the database's wire ends to the GDS (``flow/gds_wires.tcl``, ``flow/gds_wires.py``). On a
  copy of run 27's GDS the script added 11 pieces (at most 18 nm long), and sign-off's lvs check
  alone on that copy (``signoff run --only lvs -D flow=...``) passes every item but the new
  pending row's.
- crossings: ``u_regs.u_core_cfg_request.meta``, the first stage of a synchronizer, ends scan
  chain 5, so it drives ``scan_out[5]`` besides its second stage. The stitcher's rule that no
  synchronizer first stage ends a chain matched only instances named ``*_sync``; it now matches
  every ``meta`` stage of ``csirx_sync`` (``flow/scan_stitch.tcl``), which takes a new run from
  placement.
- port skew of ``clk_core`` (``func``, SS): 45.9 ps against 44.45 ps; 22 of 360 port registers,
  the output registers arriving at about 252 ps against a mean of 298 ps. Not worked on.

Pending rows: the rows of setup, hold, slew, port buffers, IR drop, clock-pin slew, the bus
report and V7.M7.EN.1 had nothing left under them and are gone; the misses above are rows now.
