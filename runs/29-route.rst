Routing with the port-register balance
======================================

What was run: ``make place NUM_CORES=14`` and then ``make route NUM_CORES=14`` in the build
folder, with the flow of commit 1609d41: synthesis and floorplan were not run again (their
inputs are unchanged since run 26), placement ran again for the scan stitcher's synchronizer
rule (commit f7a4e67), and the clock-tree stage has the port-register balance for the first
time. One-thread scratch jobs (the balance's trial on run 26's tree, the GDS wire-end step
on run 27's final block, and the port-register readings below) shared the machine during
placement, the clock trees and global routing. The whole routing stage (``make route``, from
the clock trees on) took 4 h 29 min. The ECO stage, the final stage and the sign-off run did
not fit into the session: the routed database waits in the build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 36.6 min (26 min in run 26, alone on the machine)
     - 47% utilization; setup -0.5 ps, hold -12.5 ps on placement estimates, as in run 26;
       25 chains, 15,691 scan flops, and no chain ends at a synchronizer's first stage
       (``scan_chains.txt``: the last flop of every chain read, none is a ``meta`` stage)
   * - clock trees and repair
     - 23.9 min (10.6 min in run 26: the balance reads the constraints again in each of its
       checks)
     - setup -412.4 ps and hold -218.8 ps before repair, +9.4 ps and +6.6 ps after, as in run
       26; 72 balance buffers in five rounds
   * - global routing and repair
     - 43.4 min, 3.6 GB
     - no overflow, 806,030 um; +8.20 ps setup and +10.00 ps hold at the end of the stage
       (run 26: +9.55 ps, +10.00 ps)
   * - detailed routing
     - 3 h 20 min on 14 threads, 38.0 GB peak
     - 0 violations after 7 iterations (23,788, 2,371, 1,323, 36, 2, 2, 0); 625,899 um of
       wire, 917,491 vias (run 26: 3 h 50 min, 623,430 um, 916,648 vias)
   * - fill
     - 1.8 min
     -

The routed block's picture is ``runs/route29.png`` (``flow/layout_image.tcl`` on
``5_route.odb``).

Port registers
--------------

Sign-off holds every register on a port path of a clock within 5% of the period (44.45 ps for
``clk_core``) of the mean latency of all that clock's registers, each taken midway between its
early and late latency, at every corner. Run 28 missed it by 1.4 ps at the slow corner: the
output stage's clock gate is cloned into three groups (``cts_pre.tcl``) whose trees the tree
builder made a level apart, and the group of ``m_axis_tuser[26]`` arrived 45.9 ps before the
mean.

The clock-tree stage now finds the port registers by tracing from each data port through logic
to the first registers (clock ports, ``scan_en`` and ``scan_mode`` aside; 378 registers for
``clk_core``, where sign-off counts 360) and puts those more than 1.35% of the period ahead of
the port registers' own mean behind a new leaf buffer, a leaf at a time. On run 29's tree:
290.0 to 361.1 ps before, 336.7 to 361.1 ps after five rounds (72 buffers), on estimated wires
at the slow corner.

The balance measures against the port registers' own mean, not against the mean of all the
clock's registers that sign-off uses. Read with the SDC helper's latencies (``/opt/signoff/sdc.tcl``'s
``clock_arrival::measure``, the one the constraints' ``at_mean_arrival`` uses) in scratch
sessions at the slow corner:

.. list-table::
   :header-rows: 1

   * - Database, wires
     - clk_core mean
     - port registers from the mean
   * - run 26's tree, placement estimates
     - 303.8 ps
     - -32.1 to +36.0 ps
   * - run 27's final block, hand-off SPEF
     - 298.1 ps
     - -45.9 to +27.8 ps (sign-off's own figure in run 28: -45.9 ps at the same register)
   * - run 29's global routing, placement estimates
     - 305.2 ps
     - +10.4 to +34.7 ps

From run 26's tree to its final block the port registers moved 8 to 14 ps earlier against the
mean. The same move on run 29's block would leave them about -4 to +27 ps from it; this is an
estimate, and the block has not been through the ECO stage or sign-off.

Clock trees on estimated wires (``scripts/clock_report.tcl`` on the tree stage's database, slow
corner): ``clk_core`` 280.2 to 377.2 ps, mean 325.7 ps, the farthest register 51.5 ps from it;
the byte clocks' means 198.6 to 218.9 ps; ``reg_clk`` 262.0 to 335.5 ps. The report counts
5,904 hold cells (run 24's tree: 6,001; run 12's, on the older netlist, 3,206), so the aim
of fewer hold cells is not met.

Not run on this block in the session: the block's own extraction, the clock report after
routing, the bus report, the routed-block check, the ECO stage, the final stage, the hand-off
and the sign-off run.
