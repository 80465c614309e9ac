ECO and final stages again on run 38's routed block, with the bus plan's two misses mended
=========================================================================================

What was run: ``make final NUM_CORES=8`` in the main build folder, from run 38's routed block
(``5_route.odb``); every stage stamp up to detailed routing was equal to the committed files',
so make started at the ECO stage. The stage's inputs are those of commit 18b2a40. This final
block is the one that run 43's sign-off judges; it failed there on LVS (17 shorts at the moved
entry registers, and the routing check's markers there; ``runs/43-signoff.rst``), so it is not
signed off.

The stage ran twice. The first time (05:13 to 06:24) it started at commit 3f2e18f; at 05:17,
while it ran, a comment of ``flow/eco_common.tcl`` was changed (commit 18b2a40, no procedure
changed), so the sessions after the first ECO session read the new comment. The next ``make``
call (``make bus-report`` at 06:25) found the stage's inputs changed, removed the stage's
results and started the stage again; it was stopped in its first routing attempt, and
``make final NUM_CORES=8`` at 18b2a40 ran the stage once more from 06:55 to 08:14. Both
complete runs printed the same ECO lines (every step, figure and routing attempt below).

Causes found before the run
---------------------------

- ``u_engine/head[107]``, sender not found (run 41's bus report). Its D pin is reached from the
  east merge station's ``station_data[107]`` through five buffers of the routing stage's repair
  (``u_read_merge/wire20851`` to ``wire20855``, which take the wire from (203, 50) up to
  (194, 97) um and back to the merge's NAND at (146, 50) um), the merge's NAND and three gates
  of E0's select: ten drivers, where the report's search stopped after eight. The report now
  enters only nets from which a sender can be reached, through any number of cells
  (``reaches_sender`` in ``scripts/bus_report.tcl``), and read this path on run 40's final block
  with 5 repeaters where the plan allows 2: the ECO stage's bus step takes its list from the
  same search, so it had not seen this path either. Every other segment's figures were the
  same with the new search. A trial with ``BUS_PATH_LIMIT=3`` on run 40's final block reported
  1,307 searches stopped and failed.
- 28 output entry registers below the north band (bits 0 to 10 of the three entries and a few
  others, at x 40 to 48 um beside the first context macro, up to 6 um below its top). Placement
  is not held to the band. The ECO stage's new step ``csirx_eco_north_entries``
  (``flow/eco_common.tcl``) moves each entry register below the context macros' top to the
  nearest free sites on a row above it, before the timing repair; ``csirx_eco_entries_check``
  fails the stage if one is below the band after the round's legalization. A trial on run
  38's routed block (fillers removed) moved the 28 by up to 9.4 um, and ``check_placement``
  passed.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 42
     - Run 40 (the same routed block)
   * - before the change (own extraction)
     - setup -14.83 ps (TNS -70.5 ps), hold -2.28 ps
     - the same
   * - round 1
     - bus step: 8 paths over the plan's count (run 40's 7 and ``head[107]``'s), 12 repeaters
       removed (3 of ``head[107]``'s five: ``wire20852`` to ``wire20854``, 72 to 111 um off the
       way; ``wire20851`` and ``wire20855`` moved onto the straight way), 56 nets held;
       constant-net step (one net of 9 loads); entry step: 28 of 960 entry registers moved
       into the north band; clock-net step: ``net12335``, 3 of 4 inputs behind a new
       BUFx12f; 4 clock leaf buffers; 34 slew misses (6 resized, 26 buffers); 5 setup
       endpoints resized, 3 pins swapped; 5 hold buffers. 208 nets routed; attempt 1 left 33
       violations naming 6 held nets, attempt 2 left 7 naming 2, attempt 3 none
     - bus step 7 paths, 9 removed, 49 held; no entry step; 131 nets, two attempts
   * - round 2 (on the extraction of round 1's block)
     - setup +9.75 ps, hold +0.78 ps before; 2 slew misses, 2 hold buffers; 4 nets routed in
       one attempt
     - setup +9.74 ps, hold +0.78 ps before; 2 hold buffers, 4 nets
   * - after the change (own extraction)
     - setup +9.75 ps, hold +6.26 ps
     - setup +9.74 ps, hold +6.24 ps

Bus report on this final block (``scripts/bus_report.tcl`` on a copy of ``6_final.odb``, and
again as ``make signoff``'s own check in run 43): no miss; the block keeps to the bus plan.
Every output entry register lies in the north band; ``ports 4-7 G4 merge to E0`` now finds
every bit's sender, with at most 2 repeaters on a path (0.73 a path on average) and a longest
stretch of 89.5 um; the entries' run to the output register is at most 81.8 um (run 40's
block: 84.1 um) and the packer's run to the entries at most 23.9 um, within the plan's 90 um.
The other segments read as on run 40's block.

What the entry step missed
--------------------------

Sign-off (run 43) found 17 LVS shorts and, in its routing check, 57 M2 short, 15 end-of-line and
2 corner-spacing markers, each at a moved entry register: the detailed router
put the register's pin access on an M2 track of a net held as special wiring, and reported no
violation. One of them, read from this block: ``u_engine/net9408``'s held M2 wire
(x 41.92 to 42.97 um at y 86.51 um) runs over the SI pin of ``entry[0][1]``, and the via pad of
that pin's net ``u_engine/u_out_stage/_00360_`` (x 42.84 um) lies on it. A scratch check on
this block found no wire or via of another net on M1 over any moved register. The mend
(commit b0a9b32, not yet run): the routed nets with M1 or M2 shapes, or vias reaching them,
over a moved register are routed again with the changed nets, with guides from their old
wires; a trial on run 38's routed block finds 112 such nets, 11 of them clock nets.

The picture of this final block is ``runs/final42.png`` (``flow/layout_image.tcl``).
