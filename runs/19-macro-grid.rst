Frozen outline, register files on tracks and the macro grid
===========================================================

What was run: ``make place`` (floorplan and placement) on the frozen RTL (commit 438b96c, run
09's synthesis copied in) with the outline frozen with it (631 sites a tile by 505 rows), two
threads for placement, first with the old grid and then with the macro grid of
``flow/pdn.tcl``. Grid trials replaced the supply wiring of the first placed database in an
OpenROAD session (its special wires, M9 pins and M7 obstructions removed, then
``flow/pdn.tcl``, pdngen and ``flow/reserved_tracks.tcl``) and judged each with
``scripts/grid_drop.tcl`` (one session a net, run 15's instance power) and
``scripts/grid_levels.py``. The kit's DRC deck (``asap7.lydrc``, KLayout) ran on GDS clips of
the grid layers, made from each database's DEF. Sign-off's ir check ran on run 15's routed
database with the new grid in place of the old.

Register files on tracks
------------------------

``flow/macros.tcl`` now puts every register file on a row whose M4 tracks pass through its pin
centres and moves it up to 7 sites into its channel, to the column farthest from an M5 track::

    [INFO FLW-0916] g_port\[0\].u_port_fifo/u_ram/u_ram_high MY at (1.242, 10.8), pin column 0.022 um from an M5 track
    [INFO FLW-0916] g_port\[0\].u_port_fifo/u_ram/u_ram_low R0 at (26.568, 10.8), pin column 0.024 um from an M5 track
    ...
    [INFO FLW-0916] u_engine/u_ctx_store/g_word_ram\[0\].u_word_ram/u_macro MY at (50.922, 51.84), pin column 0.022 um from an M5 track

The floorplan check passes on the placed database and fails on the same database with port
3's ``u_ram_low`` moved 12 nm down (``tests/cases/macro_off_track.tcl``)::

    MISS: g_port\[3\].u_port_fifo/u_ram/u_ram_low has 208 pins off the M4 tracks
    MISS: g_port\[3\].u_port_fifo/rd_data\[5\]$_SDFF_PN0_ lies within the keep-out of g_port\[3\].u_port_fifo/u_ram/u_ram_low
    check_floorplan: 2 misses in build/macro_off_track.odb

Static drop
-----------

Run 15's sign-off ir check found every register file's centre the worst node of its area:
VDD 2.57% and VSS 2.27% at port 7's ``u_ram_low``, the standard cells under 0.9%.
``grid_drop.tcl`` on run 15's routed database gives the same VDD figure (2.57%, 17.99 mV at
that macro, 18 mV in sign-off). Read per level inside that macro, most of the drop lay in the
macro's own feed (M4 4.5 mV, V4 4.1 mV, M5 5.2 mV across one segment) and in M6 and M8 (3.3
and 3.4 mV), which carried the current sideways to the V6 and V7 stacks every 5.376 um.

On the placed database of the frozen outline, at run 15's workload power (171 mW, the placed
cells scaled by 1.73 for the clock trees, hold buffers and fill that a placed database lacks):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst macro
     - Standard cells (VDD, VSS)
   * - old: core M5 straps, M7 every 28th triple
     - 2.19%
     - 1.97%
     - port 5 ``u_ram_high`` (VDD), ``u_unpack_ram`` (VSS)
     - 0.88%, 0.94%
   * - five M5 pairs over each macro, M7 every fourth triple
     - 0.70%
     - 1.03%
     - port 7 ``u_ram_low``
     - 0.40%, 0.51%
   * - the same with the M9 pairs centred on the core
     - 0.83%
     - 0.76%
     - port 0 ``u_ram_high`` (VDD), port 7 ``u_ram_low`` (VSS)
     - 0.40%, 0.50%

In the second trial port 7's ``u_ram_low`` stood wholly east of the last VSS strap on M9 (the
M9 pairs then ended 6.7 um from the core's east edge), and every other macro stayed under
0.71%.
The third trial is the committed grid. With it, the largest drop across one segment inside
port 7's ``u_ram_low`` (VDD) is 1.4 mV on M4, 1.4 mV in V4, 0.9 mV on M5 and under 1.4 mV on
every level above.

Sign-off's ir check cannot run on a placed database (``--only ir -D stage=3_place`` on the
placed database with the new grid: "extraction found no routed net"). For a sign-off figure,
run 15's routed database had its grid replaced by the committed one, everything else as run 15
left it, and the check ran on that with its own workload simulation (20 minutes, 2 cores)::

    FAIL  ir           2 of 3 items passed, 1191 s
    drop/VDD  0.87143 % (at most 2), 6.1 mV at g_port[0].u_port_fifo/u_ram/u_ram_high (5.276, 25.248)
    drop/VSS  0.98986 % (at most 2), 6.93 mV at clkbuf_4_3_0_g_port[0].u_port_fifo/read_clk (41.634, 10.8)
    pending/drop/*  nothing fails under the pending row csirx:ir:drop/*: remove the row

The macros lie between 0.51% and 0.87%, as estimated at placement. The worst VSS node is a
clock buffer in the row just below a FIFO macro, whose upper rail had no M5 strap over it
within the macro's width and halo and was fed from the channel along M1 and M2. The third item
fails only because the pending list still holds the row for run 15's drop. With the macro
grid's halo cut to one row above and below (0.27 um), the core's M5 straps cross that rail,
and the same check gives::

    drop/VDD  0.87071 % (at most 2), 6.09 mV at g_port[0].u_port_fifo/u_ram/u_ram_high (5.276, 25.248)
    drop/VSS  0.76043 % (at most 2), 5.32 mV at g_port[7].u_port_fifo/u_ram/u_ram_low (270.316, 25.248)

with the standard cells at 0.73% (VDD) and 0.64% (VSS). That halo is committed.

M7 strap ends
-------------

The old grid's M7 straps stopped at the core and pdngen trimmed each back to its last V7, which
left 8 nm of M7 beyond the cut. Run on the M6 to M8 layers in bands of 275 x 10 um along the
south and north edges, the deck gives::

    old grid        south: 102 V7.M7.EN.1   north: 102 V7.M7.EN.1
    committed grid  south: 0                north: 0

On the old grid's full-die clip of the same layers the deck reported no V7.M7.EN.1 at all,
although the band clips of that very GDS show 204; only the band clips are taken as the
result. Around the macros of tile 0 (M4 to M8) both grids show only V4.M5.AUX.2, V5.M6.AUX.2,
V7.M8.AUX.2, M8.S.6 and M8.S.8, which stock blocks break too.

The flow's own run
------------------

With the committed grid the floorplan passed its supply and macro checks, and placement
ended with::

    worst slack max 1.3
    tns max 0.0
    worst slack min -12.5
    [INFO FLW-0961] Cells of flavour SL: 16321, 19.4%
    Design area 17172 um^2 46% utilization.

``grid_drop.tcl`` on that database gives VDD 0.83% and VSS 0.76%, as the trial did. The
floorplan check then failed with 1,420 misses, one for each end of each M7 strap::

    MISS: supply pin VSS has a shape on M7

pdngen gives the supply pins a shape at every strap end on the die's edge. ``flow/pdn_post.tcl``
now makes each supply pin again from its M9 shapes alone. With that step the floorplan and
placement ran again (4 threads, 30 min 17 s, 2.8 GB), to the same figures, and the floorplan
check passes. The one-row halo came last: with it the floorplan stage ran again and passed its
checks, and the placed database with its grid replaced by that one passes the floorplan check
and ``check_power_grid`` and gives the same drop estimate (VDD 0.83%).

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Peak memory
   * - floorplan (2_1 to 2_4)
     - 4
     - 3 min 41 s
     - 1.2 GB
   * - placement (3_1 to 3_5), old grid
     - 3
     - 34 min 22 s
     - 2.7 GB
   * - floorplan, committed grid
     - 2
     - 4 min 23 s
     - 1.2 GB
   * - placement, committed grid
     - 2
     - 30 min 30 s
     - 2.8 GB
   * - grid trial (new grid and one net's drop)
     - 1
     - about 3 min
     - 1.8 GB

What was not run: routing of the new floorplan, sign-off's ir check on it, and the deck on the
whole die.
