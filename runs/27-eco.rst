ECO and final stage of run 26's routed block
============================================

What was run: ``make final NUM_CORES=14`` in the build folder, from run 26's routed database
(this version's RTL, flow of commit 7360278 up to detailed routing), with the ECO stage of
commit f2ebd6e. Three starts: the first two stopped on faults of the stage, which the third
start's stage no longer has; the third ran to the GDS. Nothing else ran on the machine during
the third start.

Faults found on the way
-----------------------

1. ``remove_buffers`` in the bus step stopped with GRT-0703 ("No segment was found in the
   routing that connects to the pin position"). The bus step ran after ``global_route
   -start_incremental``, so the resizer merged the two nets' global routes, and the guides of a
   routed block no longer meet every pin. In a trial of the step on the globally routed
   database (run 26's record) incremental global routing had not been started. The bus step now
   runs before it; the paths' nets lose their guides, so the global router routes them with
   the whole block before detailed routing.
2. The second detailed routing attempt stopped with DRT-0218 ("Guide is not connected to
   design") on the two held nets released after the first attempt, whose pins the router
   found outside every guide. Guides taken from the nets' old wires (``csirx_guides_from_wire``)
   failed the same way. A trial on ``5_route.odb`` showed the cause: one net routed, then a
   second net released and routed in the same session fails, while the second net alone in a
   fresh session routes clean with the same guides. A second ``detailed_route`` in one session
   updates the router's design from the first instead of reading it again, so a net held as
   special wiring in the first stays special to it. Each detailed routing attempt now runs in a
   session of its own (``flow/eco_drt.tcl``), and the stage is five kinds of session:
   ``eco.tcl`` (first repairs), ``eco_drt.tcl`` (each attempt), ``eco_round2.tcl`` (second
   repairs), ``eco_drt.tcl`` again, ``eco_finish.tcl`` (fill, figures).

The third start
---------------

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Result
   * - ``eco.tcl``: extraction, bus step, clock leaves, port buffers, first repairs,
       legalization, global routing
     - 15 min
     - bus: 7 paths over the plan's repeater count, 7 repeaters removed, 14 moved onto the
       way, 49 nets held from the repairs; clock: two leaf nets of the pipeline gate's copies
       split (1 and 8 sinks behind new buffers); no input without a port buffer; slew: 33
       pins within the 15% margin, 6 resized, 26 buffers; setup: 28 endpoints, 15 cells
       resized, 4 pin swaps; hold: 6 buffers; 139 nets to route again
   * - ``eco_drt.tcl``, round 1, attempt 1
     - 18 min, 14 threads, 16.6 GB
     - 139 nets routed, 94,095 held as special wiring; 303 violations after the first pass, 2
       left from the fourth iteration to the twelfth (M2 shorts against two held nets of port
       4's FIFO tile, ``_2060_`` and ``_0473_``)
   * - ``eco_drt.tcl``, round 1, attempt 2
     - 9 min, 15.8 GB
     - the two nets released with guides from their wires; 141 nets, 0 violations
   * - ``eco_round2.tcl``: extraction, second repairs
     - 7 min
     - on the extraction after the first routing: setup +9.72 ps, hold -1.44 ps at the fast
       corner (``u_engine/u_out_pack/e3_keep[3]`` scan input); 1 slew buffer, 1 hold buffer,
       no setup violation; 4 nets to route again
   * - ``eco_drt.tcl``, round 2, attempt 1
     - 2 min, 6.2 GB
     - 0 violations
   * - ``eco_finish.tcl``: bus nets freed, fill, extraction, figures
     - 6 min
     - see below
   * - final stage (``6_report`` and the GDS)
     - 14 min
     -

The ECO stage took 57 minutes in all.

The changed block on its own extraction (``eco_finish.tcl``, flow constraints, slow and fast
corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO stage
     - After
   * - worst setup slack, TNS
     - -13.71 ps, -142.14 ps
     - +9.71 ps, 0
   * - worst hold slack
     - +2.76 ps
     - +6.07 ps
   * - pins over the slew or capacitance limit
     - 6
     - none
   * - clock pins over 55 ps at the slow corner
     - 6
     - 0

On ``6_final.odb``: ``scripts/bus_report.tcl`` reports that the block keeps to the bus plan (the
merge station of ports 4 to 7 now reaches the engine input through two repeaters on every
path); ``scripts/check_floorplan.tcl`` passes (51.6% utilization, 18.3% SLVT, 15,691 scan
flops, 897 clock gates, no M7 shape on a reserved track). The stock report of the final stage
gives a static drop of 6.53% with its own default sources and power, which is not the
project's figure: sign-off's ir check is.

A cell named like a net
-----------------------

The first ``make signoff`` on this final database stopped at the scan flush: Icarus refused
the final netlist, since ``u_engine/split`` was declared as a wire (the engine's net
``split``) and again as a cell, a buffer that the resizer had added in run 26 and named
uniquely among cells only. The same clash made OpenSTA drop 19 coupling entries of that net
from the SPEF (STA-1652). The final stage's hook (``flow/final_pre.tcl``) now renames any cell
that has a net's name (one on this block, to ``u_engine/split_cell``), and the final stage ran
again from the same ECO result; the sign-off run that had started was stopped.

Weaknesses seen and left
------------------------

- Found by the sign-off run 28: the stage's sessions extracted the block and then wrote it, and
  ``extract_parasitics`` drops every patch of the router's wires, so the final block has 2,311
  of run 26's 161,619 (routing and DRC markers in run 28). The stage now extracts in sessions
  that write no database (commit e358260).

- The first repair round's repairs see no parasitics on the nets they create or change
  (EST-0027, "no estimated parasitics"): the extraction of the block holds for every other
  net. The second round repairs on the extraction of the changed block for that reason.
- The ECO stage's own extractions (before, between, after) still read the block with the
  clash of the cell named ``u_engine/split``, so their figures leave out 19 coupling entries of
  that one net; the final stage's and sign-off's extraction read the renamed cell.
- The detailed router spent 8 of its 12 iterations of the first attempt on the two violations
  against held nets that only a release could mend.
