ECO and final stage of run 29's routed block, with the constant-net step
=========================================================================

What was run: ``make final NUM_CORES=14`` in the build folder, from run 29's routed database
(unchanged, its stamp equal to the committed files), with the ECO stage of this commit: run
30's stage and the constant-net step (``csirx_eco_constant_nets``, run 30's record). The stage
and the final stage took 46 minutes (18:41 to 19:28). From 18:42 on, a clean clone's
synthesis, floorplan and placement ran beside it at ``nice 19`` (the release build's first
stages); the one-thread scratch reads of this record ran at the end. This final block is the
one that ``make signoff`` judges (run 32).

Sessions
--------

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Result
   * - ``eco_extract.tcl`` on ``5_route.odb``
     - 1 min
     - as in run 30
   * - ``eco.tcl``
     - 5 min
     - before the change: setup -7.58 ps, hold +0.45 ps; constant nets: ``net94`` (low, 9
       loads, 386 ps) and ``u_regs/u_byte_reset_seen/_33_`` (high, 8 loads, 367 ps) each load
       on a tie cell of its own (16 tie cells kept; the old tie cell, the inverter and the
       inverter's own new tie cell removed); bus: 12 repeaters removed, 84 nets held; clock:
       the same 3 leaf nets split as in run 30; slew: 41 found by the resizer, 3 cells resized, 37 buffers;
       setup: 28 endpoints, 10 cells resized, 5 pin swaps; hold: 6 buffers; 182 nets to route
       again; setup +8.12 ps, hold +6.08 ps on estimates for the changed nets
   * - ``eco_drt.tcl``, round 1, attempts 1 and 2
     - 11 and 10 min, 14 threads, 17.6 GB
     - 182 nets with 94,267 held; 2 violations against 2 held nets, which the second attempt
       released: 184 nets, 0 violations
   * - ``eco_extract.tcl`` and ``eco_round2.tcl``
     - 5 min
     - on the extraction after the first routing: setup +6.09 ps, hold +5.20 ps; two pins over
       the slew limit on one arbiter net (411 ps) and none on a constant net; 3 cells resized,
       4 buffers; 12 nets to route again
   * - ``eco_drt.tcl``, round 2
     - 3 min, 9.1 GB
     - 12 nets, 0 violations
   * - ``eco_finish.tcl``
     - 4 min
     - see below
   * - final stage
     - 8 min
     - ``gds_wires.py`` read 711,857 wire rectangles and added no piece

The changed block on its own extraction (``eco_finish.tcl``, flow constraints, slow and fast
corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage
     - After
   * - worst setup slack
     - -7.58 ps
     - +6.08 ps
   * - worst hold slack
     - +0.45 ps
     - +5.19 ps
   * - pins over the slew or capacitance limit
     - 20 (six on the two constant nets); the resizer, with its 15% margin, counted 41
     - none
   * - clock pins over 55 ps at the slow corner
     - 37
     - 0

``write_def`` of ``6_final.odb`` has 161,020 ``RECT`` entries (161,037 in the routed block's
DEF, run 30's record): the router's patches are kept. The picture of this final block is
``runs/final31.png``.
