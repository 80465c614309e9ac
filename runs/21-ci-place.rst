Placement of this version in a clean clone
==========================================

What was run: ``.ci/run`` (``make ci``) in a fresh clone of commit 66cd7c0 with an empty build
folder and an empty HOME, 45 minutes in all: the bench, coverage and mutants, ``make
xcheck``, ``make check-lanes``, synthesis, floorplan and placement (8 threads), ``make early``,
``make check-floorplan`` and ``make check-floorplan-broken``. Every step passed (7 of 7). Then
``scripts/bus_report.tcl`` with ``BUS_PLACED=1`` on that placed database, by hand. This is the
first placement of this version's RTL with the frozen outline, the macro grid, the bus
stations, the free ``scan_mode`` and the repair margins together; nothing after placement ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis, floorplan, placement
     - 5, 5 and 28 minutes
   * - worst setup slack, TNS at placement (estimates, slow corner)
     - +4.6 ps, 0
   * - worst hold slack before the tree
     - -12.5 ps
   * - utilization of the 272.59 x 136.35 um core
     - 46.7%
   * - SLVT share
     - 16.3%
   * - scan flops, reset synchronizer flops, clock gates
     - 15,683, 60, 870

The floorplan check passes, and it fails, naming the macro, on the same database with one
register file moved 12 nm off the M4 tracks. Sign-off's early checks (placement, sdc,
constrained, exceptions) pass.

Bus report on the placed block (``BUS_PLACED=1``, layers not compared): every segment keeps to
the plan. Longest runs against the plan: macro to tile station 7.3 um (10), tile to merge
station 97.3 um (105), merge station to engine input 83.8 um (90), credits 166.3 um (190),
packer to output entries 78.7 um (90), entries to output register 33.6 um (90), output
register to pin 2.6 um (5). The 20 ps of setup that the fixed stations cost in run 17 did not
come back here: placement ended at +4.6 ps.

The same commit's inputs placed again in the project's build folder on 12 threads (39 minutes
from synthesis) gave the same slack and utilization; ``runs/place_frozen_outline.png`` is that
placed block: the 16 FIFO macros on the south port tiles, the six context macros in the middle
row, and the logic spread over the frozen outline.
