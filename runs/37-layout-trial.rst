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

What this leaves: the repaired RTL does not yet meet setup after global routing, on a path
(the CRC loop) that release 1.0's placement met, and on the new output queue's clock-gate
enable. Whether the CRC loop's miss comes from the engine change (a fuller north band of the
engine) or from placement alone is not known.
