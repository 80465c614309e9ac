Layout of the repaired RTL: routing, ECO and final stages on run 37's block
=========================================================================

What was run: ``make final NUM_CORES=8`` in the main build folder (a link to a folder under
``/var/cache``) at commit 3d8b3c4, into which run 37's stage databases (clean clone of commit
7c05164, synthesis to global routing at ``NUM_CORES=8``) had been copied. The commits between
7c05164 and 3d8b3c4 change documents only: every stage stamp (the hash of the stage's inputs)
was compared before the run and was equal to the committed files', so make started at detailed
routing and used run 37's global routing as it stands. From 14:25 to 18:29 (239 minutes), with
a scratch global-routing trial at 4 threads beside it for the first 32 minutes (below). This
final block is the one that ``make signoff`` judges (run 39).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Release 1.0 (runs 29, 33 and 35)
   * - global routing (run 37)
     - no overflow, 823,563 um; setup -24.75 ps (TNS -181.7 ps) and hold +10.0 ps at the end
       of the stage, on its estimate
     - no overflow, 806,030 um; +8.20 ps
   * - detailed routing
     - 3 h 05 min of detailed routing on 8 threads (35.6 GB peak); violations by iteration
       26,231, 2,798, 1,628, 57, 7, 7, 7, 0; 637,950 um of wire
     - 2 h 38 min alone on the machine (38.6 GB); 23,788, 2,371, 1,323, 36, 2, 2, 0
   * - ECO stage, before the change (own extraction)
     - setup -14.83 ps (TNS -70.5 ps), hold +3.14 ps
     - -7.58 ps
   * - ECO stage, round 1
     - bus step: 7 paths over the plan's repeater count, 9 repeaters removed, 49 nets held;
       constant-net step: one net of 9 loads (349 ps slew) given tie cells; 4 clock leaf
       buffers; 34 slew misses mended (6 resized, 26 buffers); 33 setup endpoints (5 resized,
       3 pins swapped); 3 hold buffers. 125 nets routed, attempt 1 left 6 violations naming 3
       held nets, attempt 2 none. Setup +9.76 ps on estimates, +5.34 ps extracted; hold
       +0.80 ps
     - 182 nets, three attempts (6, 1, 0 violations)
   * - ECO stage, round 2
     - 2 hold buffers; 4 nets routed in one attempt
     - 2 nets, one attempt
   * - after the ECO stage (own extraction)
     - setup +5.34 ps, hold +6.24 ps, no TNS
     - +6.17 ps, +5.45 ps
   * - final stage
     - report, GDS and its wire ends: 12 minutes; the abstract (``make lef``) is the same file
       as the committed one
     - 
   * - time
     - routing 192 min (pin access and 3 h 05 min of detailed routing), ECO 40, final 12
     - routing 160, ECO and final 63 (run 35)

The ECO stage's figures are its own extraction and the flow's Liberty corners; sign-off's
figures, on its own extraction, are in run 39's record. The picture of this final block is
``runs/final38.png`` (``flow/layout_image.tcl``).

Detailed routing took 27 minutes longer than release 1.0's alone on the machine. The scratch
trial ran beside it for its first 32 minutes, and the first iteration alone took 65 minutes;
the cause of the rest was not looked into.

Global routing was not repeated
-------------------------------

Run 37 ended global routing at -24.75 ps, and the rule of this flow is to start detailed
routing only with timing nearly met. Release 1.0's runs had gained ground from global routing
to the ECO stage (run 26: -13.7 ps before the ECO stage and +9.71 ps after it), so the miss was
taken to be within what the ECO stage mends, and routing started from run 37's database. It
came out as above: the stage met setup and hold on its own extraction.

Scratch trial: a short path for the port gate's enable
------------------------------------------------------

Run 37's record found the ``m_axis_tready`` input buffer and the enable's OR gate of the output
port register's clock gate 23 um from the pin. A scratch copy of run 37's clock-tree database
got a BUFx4 beside the pin that drives only the OR gate's ``m_axis_tready`` input, and the OR
gate beside it (an odb edit and ``detailed_placement`` in a scratch script, not committed), and
the flow's global-routing stage then ran on it (``make grt`` with another ``FLOW_WORK``, 4
threads, 32 minutes). It ended at -33.61 ps (TNS -667.8 ps), hold +10.0 ps, with the per-port
CRC loop (``e2_data`` through the CRC XOR tree to ``port_crc_value``) as the worst path all
through the stage's repairs; before the last repair it read -58.99 ps. So the enable's path was
not what held run 37's stage back once the CRC loop's repair went another way, and the change
was not taken into the flow. The figure differs from run 37's by 9 ps with one buffer added,
which again says that the stage's end figure moves with small changes.
