Layout trial of the repaired RTL to global routing
==================================================

What was run: a clean clone of commit 7c05164 with an empty build folder (a link to a new
folder under ``/var/cache``) ran ``make grt NUM_CORES=8``, 58 minutes, beside other jobs
(a release 1.0 build at 6 threads and the bench). Nothing after global routing was run: no
detailed routing, ECO stage, final stage, hand-off or sign-off, and no gate-level run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit 7c05164 (run 37)
     - Commit cafc5eb (run 36's trial)
     - Release 1.0 (run 29)
   * - synthesis
     - 81,691 cells
     - 81,870 cells
     - 80,160 cells (run 22)
   * - placement, placement estimates
     - setup -1.4 ps, hold -12.4 ps
     - setup +1.9 ps, hold -12.4 ps
     - setup -0.5 ps, hold -12.5 ps
   * - clock trees and repair
     - setup +10.9 ps, hold +9.3 ps; 8,297 hold buffers inserted
     - setup +8.2 ps, hold +7.9 ps; 4,980 hold buffers
     - setup +9.4 ps, hold +6.6 ps
   * - global routing and repair
     - no overflow, 823,563 um; setup -214.8 ps at the first repair's start, -36.2 ps before
       the last repair, -24.75 ps (TNS -181.7 ps) at the end; hold +10.0 ps
     - no overflow, 846,507 um; -334.3 ps at the first repair's start, -110.5 ps at the end
     - no overflow, 806,030 um; +8.2 ps at the end

The first repair of the stage starts on the CRC loop of each port (``e2_data`` through the CRC
XOR tree to ``port_crc_value``) in both trials. In run 37 the last repair ends on the enable of
the output stage's clock gate (``u_out_stage/u_port_gate``), which the new queue's hold drives,
at -5.6 ps, and the stage's closing timing after the hold repair and the last incremental route
reads -24.75 ps. The two trials differ by 86 ps at the end with RTL that differs only in the
replay's hold, so the figure moves a lot with placement.

A scratch session that routed each trial's database again with the flow's layer adjustments
(not the stage's own routes) read -165 ps and -213 ps on the CRC loop, so its wires are not
those of the stage, and those figures are not used above.

Release 1.0 built again
-----------------------

To tell the change from placement, release 1.0 (commit 44cf06a) was built again in a clean
clone to global routing with ``make grt NUM_CORES=6`` beside run 37 (run 29 used 14 threads, so
the databases differ). Its global routing ends at +8.20 ps setup with no TNS, as run 29's did.
Its first repair also starts on the CRC loop (-297.0 ps at ``port_crc_value``), and it stands at
-34.97 ps before the last repair, close to run 37's -36.15 ps, which its last repair brings to
+10.2 ps. So the CRC loop misses by as much on release 1.0's RTL before repair and is not what
the change broke.

What differs is the end: run 37's last repair stops at -5.6 ps on the enable of a copy of the
output port register's clock gate, and the stage ends at -24.75 ps. The enable is ``~m_axis_tvalid
| m_axis_tready | rst``, the same logic as in release 1.0, and ``m_axis_tready`` arrives 490 ps
after the clock's mean arrival, while the gate's clock is taken early, near the tree's root.
Placement (5% to 95% of each unit's cells on the placed database):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0, built again
     - Commit 7c05164 (run 37)
   * - output stage
     - 4,124 cells, x 47 to 234 um, y 116 to 137 um
     - 6,142 cells, x 48 to 228 um, y 88 to 137 um
   * - packer
     - 5,941 cells, y 71 to 126 um
     - 5,622 cells, y 85 to 112 um
   * - CRC
     - 3,778 cells, x 146 to 208 um, y 51 to 72 um
     - 3,691 cells, x 160 to 212 um, y 52 to 72 um

The output stage with its third entry fills a band twice as tall under the north edge. The
clock gate's three copies, one for each group of port registers, stand at the same places in
both builds (x 58.9, 133.7 and 210.9 um at the north edge), but the ``m_axis_tready`` input
buffer and the enable's OR gate sit farther from the pin (at x 120 um, y 114 um, the pin at y
138.3 um; the release built again has them at y 120.7 um), with one more buffer ahead of the
OR gate. In the repaired output stage ``m_axis_tready`` also drives the queue's pointers,
count and the hold's look-ahead, and that logic pulls its driver south into the taller stage.
The next layout run has to give the gate's enable its own short path from the pin, or take the
gate's branch of the tree later; that is not tried here. On placement estimates, a scratch
report of run 37's stage database gives the first copy +17.6 ps and the third +31.3 ps, so the
miss comes with the routed wires.
