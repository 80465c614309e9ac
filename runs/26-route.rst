Routing of this version's RTL
=============================

What was run: ``make place NUM_CORES=14``, ``make grt NUM_CORES=12`` and ``make route
NUM_CORES=14`` in the build folder, from synthesis of this version's RTL (the step table's
last entries defined and two pointer bits kept apart, run 22) with the flow of commit 7360278
(global routing with ``flow/grt_post.tcl`` for the first time in a full run). The ECO stage's
trials of run 25 shared the machine during placement and the first half hour of detailed
routing; other jobs of one thread (bus reports, clock-gate latencies) shared it later. The ECO
stage, the final stage and the sign-off run did not fit into the session: the routed database
waits in the build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 80,160 cells, as in run 22
   * - floorplan
     - 3.5 min
     -
   * - placement
     - 26 min
     - 47% utilization; setup -0.5 ps, hold -12.5 ps on placement estimates before the trees
   * - clock trees and repair
     - 10.6 min
     - setup -412.4 ps and hold -218.8 ps with propagated clocks before repair (sensor
       inputs' hold), +9.4 ps and +6.6 ps after; area +4.7% in hold cells (the repair's
       closing line counts 65 hold buffers, but its table, whose buffer count restarts,
       passes 2,880 several times)
   * - global routing and repair
     - 39 min, 3.5 GB
     - no overflow, 800,303 um; setup -216.95 ps on the router's estimate before repair
       (``u_engine/e2_crc_prev``), +9.87 ps after the stage's own repair, -25.87 ps after its
       hold repair and legalization, and +9.55 ps setup, +10.00 ps hold at the end of the
       stage after ``grt_post.tcl`` repaired both again
   * - detailed routing
     - 3 h 50 min on 14 threads, 37.5 GB peak
     - 0 violations after 7 iterations (23,998, 2,206, 1,221, 25, 4, 4, 0); the last four
       were M3 spacing between signal wires and VSS shapes, mended in the stubborn-tile pass;
       623,430 um of wire, 916,648 vias
   * - fill
     - 2 min
     -

The clock trees of the pipeline gate's clones
---------------------------------------------

Run 24's worst path lost 70 ps to the skew between two copies of the engine's pipeline gate.
The latency from the clock pin to three sinks of each of its 24 copies (first, middle and
last on the gated net), slow corner, on run 24's databases: 293 to 385 ps on the clock tree
stage's estimate, 304 to 397 ps on the global router's, and 267 to 373 ps on the extraction.
The tree builder does not balance the copies against each other, and the spread, not the
wire estimate, is the cause. On run 26's tree the copies lie 296 to 363 ps apart on the same
estimate. A trial on run 26's tree database (not in the flow) delayed each copy more than 15
ps early by a buffer before its clock pin, up to four each: 33 buffers took the copies to 350
to 366 ps, but the setup slack of the whole block fell from +9.4 to +0.5 ps and the hold slack
from +0.4 to -31.1 ps before any repair, since paths from the gated registers to the rest of
the core launched later. It is not in this run; the ECO stage repairs the data paths instead.

The routed block
----------------

``scripts/check_floorplan.tcl`` on the routed database passes: 51.6% utilization of the core,
18.3% SLVT cells, 15,691 scan flops, 897 clock gates, no M7 shape on a reserved track.
``scripts/bus_report.tcl`` finds the one miss of run 24 again: ``ports 4-7 G4 merge to E0: 3
repeaters on one path, the plan allows 2``. The three repeaters on seven such paths are
buffers of the repair at global routing (``wire*`` and ``load_slew*``), the middle one placed
35 um south of the band that the bus runs in; they are not there on the tree stage's database.
The ECO stage's new bus step, tried on the globally routed database (``flow/eco.tcl``'s bus
section alone, then the report on placement figures), removes one of the three on each path and
moves the other two onto the straight way; the report then passes.

On its own extraction (the ECO stage's extraction and figures, ``csirx_eco_extract`` and
``csirx_eco_figures`` of ``flow/eco_common.tcl`` run on ``5_route.odb`` in a session of their
own, flow constraints, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, TNS (slow)
     - -13.71 ps, -142.14 ps; worst endpoints ``u_engine/port_crc_value[4][1]``, ``[7][1]``,
       ``[1][1]`` (-13.7, -13.6, -12.6 ps); run 24: -58.06 ps, -1,080.8 ps
   * - worst hold slack
     - +2.76 ps; run 24: -4.08 ps
   * - slew over the limit (slow)
     - 6 pins, worst ``g_port[4].u_port_fifo/_2509_/A`` 332.3 ps against 320; run 24: 39
   * - clock pins over 55 ps at the slow corner
     - 6; run 24: 34

Not run on this block in the session: the clock report, the ECO stage, the final stage, the
hand-off and the sign-off run.
