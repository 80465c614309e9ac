ECO and final stage of run 29's routed block, first pass
=========================================================

What was run: ``make final NUM_CORES=14`` in the build folder, from run 29's routed database
(flow of commit 1609d41, every stage stamp up to detailed routing equal to the committed
files), with the ECO stage's extraction sessions (commit e358260; the flow of commit 67d574f) and the final stage's GDS
wire-end steps run in the flow for the first time. Nothing else ran on the machine. The stage
and the final stage took 47 minutes (17:31 to 18:18). Then ``make lef`` and ``make signoff
NUM_CORES=8 SIGNOFF_ARGS="--record -j 5"`` started; the sign-off run did not reach the
``signoff`` command (see "The lost final block" below).

Sessions
--------

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Result
   * - ``eco_extract.tcl`` on ``5_route.odb``
     - 1 min
     - the routed block's extraction (``5_4_eco_before.spef``)
   * - ``eco.tcl``: bus step, clock leaves, port buffers, first repairs
     - 5 min
     - before the change: setup -7.58 ps, hold +0.45 ps (flow constraints, slow and fast
       corners on the extraction); bus: 12 paths of the east merge station over the plan's
       repeater count, 12 repeaters removed, 84 nets held from the repairs; clock: 3 leaf nets
       split (12, 24 and 1 sinks behind new buffers); slew: 41 found by the resizer (with its 15% margin); setup: 28 endpoints;
       hold: 6 endpoints; 166 nets to route again; setup +8.12 ps, hold +6.08 ps on
       estimates for the changed nets
   * - ``eco_drt.tcl``, round 1, attempt 1
     - 11 min, 14 threads, 17.0 GB
     - 166 nets routed with 94,269 held as special wiring; 2 violations left against 2 held
       nets
   * - ``eco_drt.tcl``, round 1, attempt 2
     - 9 min
     - the two held nets released; 168 nets, 0 violations
   * - ``eco_extract.tcl`` and ``eco_round2.tcl``
     - 5 min
     - on the extraction after the first routing: setup +6.09 ps, hold +5.20 ps; 8 pins over
       the slew limit (two on an arbiter net, six on the constant nets below); 3 cells
       resized, 4 buffers; 12 nets to route again
   * - ``eco_drt.tcl``, round 2, attempt 1
     - 3 min
     - 12 nets, 0 violations
   * - ``eco_finish.tcl``
     - 4 min
     - on the changed block's extraction: setup +6.09 ps, hold +5.20 ps, no clock pin over
       55 ps at the slow corner; six pins over the 320 ps slew limit, all on two constant
       nets (347 to 378 ps)
   * - final stage (``6_report``, GDS, ``gds_wires.tcl``, ``gds_wires.py``)
     - 9 min
     - ``gds_wires.py`` read 712,028 wire rectangles and added no piece: no wire end of this
       block is shorter in the GDS than in the database (run 27's block needed 11)

The router's patches survive the stage now: ``write_def`` of ``5_route.odb`` has 161,037
``RECT`` entries and of ``6_final.odb`` 161,044 (run 27's final block had 2,311 of run 26's
161,619, which sign-off's routing and DRC checks then found, run 28).

The port registers on the routed block's own extraction, read with the sign-off SDC helper's
``clock_arrival::measure`` (the mean of all of ``clk_core``'s registers, each midway between
early and late; the scratch script that reproduced sign-off's figure on run 27's final block,
run 29's record): slow corner mean 305.2 ps, port registers -15.3 ps
(``u_engine/u_out_stage/out_hold``) to +27.7 ps (``m_axis_tdata[201]``'s register); fast
corner +4.1 to +25.2 ps. The limit is 44.45 ps; run 27's final block read -45.9 ps.

Constant nets over the slew limit
---------------------------------

The six pins are the reset gates of the register block's synchronizer of the eight byte
resets (``u_regs/u_byte_reset_seen``). The synchronizer is a kept module, and its reset input
is tied low where it is instanced, so synthesis left the reset logic on a constant: a buffer
of the tied input (a tie cell since the floorplan stage's tie repair) drove an inverter and
the eight gates' B inputs, and the inverter drove the eight gates' other inputs. Placement puts
each of the eight synchronizer stages beside its port's flops, so both nets run 212 um
(x = 35 to 248 um) with about 50 fF of wire. The nets were the same from placement to routing;
the ECO stage's repairs read the resizer's own estimate (EST-0027: no estimated parasitics on a
routed block) and did not buffer them. A net that carries a constant does not switch, but the
timer gives it a slew and sign-off's electrical check holds every pin to its limit.

The ECO stage now gives each load of such a net a tie cell of its own beside it
(``csirx_eco_constant_nets`` in ``flow/eco_common.tcl``, called in both rounds before
incremental global routing starts), where the net's driver carries a constant and some load
is over 272 ps (85% of the cells' 320 ps limit, the margin that ``repair_design`` keeps); a cell
then left driving nothing goes. Tried first in a scratch session on ``5_route.odb`` with its
extraction (18 s): the two nets, 16 tie cells, the old tie cell and the inverter removed. Run
31 is the stage again with it.

The lost final block
--------------------

The edit above changed the ECO stage's stamp while ``make signoff`` was running its first
steps on this final block. ``make signoff`` had built the hand-off views, passed the scan
flush (25 chains, no miss) and its broken twin (chain 18 fails when cut), and run
``check-routed``; its next step, ``check-routed-broken``, depends on the final database, so
make started the ECO stage again, which removes the stage's results and the final block
first. The run was stopped; sign-off's own checks had not started. The final database of this
pass is gone, and the figures above come from its logs. Run 31 repeats the stage from the same
routed database.

Also read
---------

The hand-off session reports 1,419 drivers without parasitics in the SPEF
(``report_parasitic_annotation``). Read by name on the hand-off netlist and slow SPEF: 1,358
are the clock tree's dummy loads (``clkload*``, which drive no net), 43 are register-file
data outputs that nothing reads, and 18 are input ports whose bits the design does not use
(``reg_addr[1:0]``, ``reg_wdata[31:16]``). None has a load, so none has a wire to extract.
