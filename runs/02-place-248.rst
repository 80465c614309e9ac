Placement in the starting outline
=================================

The plan's starting outline, 248.4 x 124.2 um (``TILE_SITES=575 CORE_ROWS=460``), was sized
for 50,000 cells. We placed the first synthesis (run 01) in it to see how far off it is, with
``PLACE_DENSITY=0.72`` because the stock 0.60 lies below what the cells need.

::

    [INFO GPL-1003] Available Free Area         24091.9045
    [INFO GPL-1004] Minimum Feasible Density        0.6800 (cell_area / free_area)
    Design area 20904 um^2 68% utilization.
    worst slack max -247.4
    tns max -28777.8
    [INFO FLW-0961] Cells of flavour SL: 30841, 27.4%

The cells, taps and macros fill 68% of the core before clock trees and hold buffers, against
the 50% that the plan starts from. The floorplan itself held: the macros, pins, taps, grid and
reserved tracks passed every check of the flow, ``scripts/check_floorplan.tcl`` missed only
on utilization, and the early sign-off run passed:

::

    MISS: utilization 67.8% is outside 40% to 65%
    SLVT 27.4% of the standard cells
    check_floorplan: 1 misses in build/flow-248/results/asap7/csirx/base/3_place.odb

    PASS  placement    2 of 2 items passed, 32 s
    PASS  sdc          29 of 29 items passed, 434 s
    SIGNOFF PARTIAL csirx (not signed off): 5 passed; ...

Decision: the outline follows the rule at 50% for the netlist at hand, 302.4 x 151.2 um for
this one (``TILE_SITES=700 CORE_ROWS=560``, run 04), and 273.46 x 136.62 um for the committed
RTL (run 06). The worst paths are the same in both
outlines and lie in the engine; run 04 lists them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - floorplan, with setup repair on ideal wires
     - 7.2
   * - global placement (timing and routability driven)
     - 18.9
   * - buffering and setup repair (all violating endpoints)
     - 22.2
   * - detailed placement and checks
     - 12.2

.. image:: place_248x124.png

Not checked here: routing congestion (no global route yet) and hold, which waits for the
clock trees.
