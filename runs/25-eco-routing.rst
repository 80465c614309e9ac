Routing the changed nets of a routed block
==========================================

What was run: four trials of the ECO stage's detailed routing on run 24's routed database
(``5_route.odb``, RTL and flow of commit cc852c3), each in an OpenROAD session of its own with
the platform's and the flow's layer settings (``fastroute.tcl``, ``flow/grt_pre.tcl``), and a
start of the whole ECO stage (``flow/eco.tcl``) on a copy of that block. In each trial the
wires of 20 signal nets of two or three pins (every 2,000th such net) were destroyed and those
nets routed again; the scripts were scratch files in the build folder, the procedure that came
of them is ``csirx_eco_detailed`` in ``flow/eco_common.tcl``. The main flow's routing (run 26)
shared the machine during the last trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - What the router saw
     - Result
   * - 1, 4 threads
     - every other net routed, with its guides: the router's incremental mode, which keeps
       routed nets in its first three iterations and routes only the nets without wire
     - pin access 17 min; track assignment of 425,039 vertical and 324,114 horizontal wires;
       the first iteration's first tenth of the die in 18 min 30 s at 14.7 GB, 0 violations;
       stopped, since the whole pass would take about three hours. Run 24's ECO stage had
       used the same mode with the unchanged nets' guides removed and reached 978,042
       violations a third of the way through at 38 GB.
   * - 2, 4 threads
     - every other routed net (93,298, 1,618,519 shapes) held: its wire copied into special
       wiring of the same shapes (44 s in Tcl), the net marked special, its guides removed
     - 12 violations after the first iteration, 0 after the second (3 min 36 s, 6.7 GB);
       then the router crashed writing its pin access back (signal 11 in
       ``dbITerm::setAccessPoint`` from ``updateDbAccessPoints``), as run 16's third attempt
       had
   * - 3, 6 threads
     - as 2, with the 21,876 access points of the earlier routing destroyed and the masters'
       pin access cleared before the router, and the filler cells removed
     - no crash, 0 violations (293 s); but every held net (93,298) had lost its wire: the
       router's writer destroys the wire of a special net
   * - 4, 6 threads
     - as 3, with each held net's wire detached from the net before the router and attached
       again after it
     - 0 violations (252 s, 6.9 GB); the router wired no held net, and after the wires were
       attached again no net of two or more pins was unrouted. Against run 24's database,
       the number of wire entries differs on 8 of 93,381 nets, all among the 20 routed again.
   * - ECO stage, 4 threads
     - ``flow/eco.tcl`` with trial 4's procedure on a copy of run 24's block: extraction,
       clock-leaf splits, slew, setup and hold repair (setup -58.06 to +8.43 ps and hold
       -4.08 to +6.07 ps on estimates of the changed nets), then 181 changed nets routed
       with 93,184 held
     - the first iteration reached 60% of the die with 289 violations at 18.2 GB; stopped
       there, since with the main flow's routing beside it the machine had 3 GB left. Not
       yet run to its end: whether its violations are against held nets, which the stage now
       releases (below), is not known.

The stage's routing now
-----------------------

``csirx_eco_route`` legalizes the new and resized cells with every other cell locked, destroys
the wires of every net whose pins changed or moved, routes those nets globally
(``global_route -end_incremental``), and calls ``csirx_eco_detailed``, trial 4's procedure,
with 12 router iterations at most. The router's report then names the nets of each
violation. A violation against a held net cannot be mended while it is held (run 16's fifth
attempt ended with 7 M2 shorts between routed and held nets after 46 iterations), so the held
nets that the report names join the nets to route, the block is routed globally again for
their guides, and the router runs again, three times at most; a violation that names no held
net stops the stage, as does any held net that the router wired. The procedure's release step
has not yet run on a block.

Held as special wiring, the held clock nets keep their shapes but not their non-default rule
for the router, so a changed net may be routed at the default spacing beside a clock wire;
the rule is the flow's choice for the clock trees, not a design rule of the kit.

Not done: the whole ECO stage to its end on a block, its second round (hold on the extraction
of the changed block), and a check of the changed block by sign-off's drc and lvs groups.
