Committed RTL through placement
===============================

The first integrated version of the RTL, as committed, run through the whole flow from
synthesis: ``make synth floorplan place``, on 4 threads. Runs 01 to 04 used the RTL as it
stood when every unit first linted clean; ten units changed before the commit. The flow and
its settings are those of run 04, with the outline that the 50% rule gives for this netlist,
273.46 x 136.62 um (``TILE_SITES=633 CORE_ROWS=506``). This is what ``make place`` builds
from the checkout, in ``build/flow/``.

Synthesis
---------

::

    total                                 79916   15676    10594.8     22
    cell area with scan flops 11734.3 um2, macros 5430.7 um2
    outline at 50%: TILE_SITES=633 CORE_ROWS=506, core 273.46 x 136.62 um

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - ``csirx_port_fifo``
     - 8
     - 19,285
     - 5,240
     - 2,701
   * - ``csirx_engine``
     - 1
     - 13,273
     - 1,465
     - 1,551
   * - ``csirx_regs``
     - 1
     - 11,525
     - 2,383
     - 1,492
   * - ``csirx_lane_align``
     - 8
     - 6,252
     - 1,736
     - 901
   * - ``csirx_out_pack``
     - 1
     - 6,192
     - 1,081
     - 734
   * - ``csirx_unpack``
     - 1
     - 4,423
     - 513
     - 514
   * - ``csirx_beat_pack``
     - 8
     - 4,376
     - 1,080
     - 570
   * - ``csirx_out_stage``
     - 1
     - 4,342
     - 987
     - 565
   * - ``csirx_crc16``
     - 1
     - 3,463
     - 0
     - 547
   * - ``csirx_ctx_store``
     - 1
     - 3,320
     - 504
     - 403
   * - ``csirx_clock_gate``
     - 870
     - 870
     - 0
     - 228
   * - ``csirx_read_merge``
     - 1
     - 703
     - 278
     - 122
   * - ``csirx_arbiter``
     - 1
     - 679
     - 35
     - 75
   * - synchronizers, header decoder, macro wrappers, top
     - 90
     - 1,213
     - 374
     - 191
   * - total
     -
     - 79,916
     - 15,676
     - 10,595

The CRC now has one instance instead of four, and the tiles lost a third of their cells. The
RTL has 870 clock gates, where the earlier version had 12. SLVT is 24.4% of the synthesized
cells. Synthesis took 5.8 minutes.

Placement
---------

::

    [INFO RSZ-0098] No setup violations found                 (floorplan, ideal wires)
    0* |  ...  |  -67.230 |  ...  |    307 | u_engine/port_crc_value[2][6]   (after global placement)
    final |  ...  |  -2.424 |  ...  |     23 | u_engine/port_crc_value[1][3]   (setup repair, worst 10%)
    Design area 17326 um^2 46% utilization.
    worst slack max -2.7
    tns max -15.3
    worst slack min -16.4
    [INFO FLW-0961] Cells of flavour SL: 15411, 18.0%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (earlier RTL)
     - This run
   * - worst setup slack, slow corner
     - -204.1 ps
     - -2.7 ps (target -45 ps: met)
   * - total negative slack
     - -5.19 ns
     - -15.3 ps
   * - violating endpoints
     - 54
     - 12
   * - worst hold slack, ideal clocks
     - -16.2 ps
     - -16.4 ps
   * - placer overflow
     - 0.099
     - 0.100
   * - detailed placement violations
     - 0
     - 0
   * - utilization
     - 45.8%
     - 46.4%
   * - cell area without macros
     - 15,494 um2
     - 11,895 um2
   * - SLVT share
     - 27.3%
     - 18.0%

Figures are at the slow corner with scan flops, clock gates, 5% OCV, the 10% macro derate and
uncertainty, ideal clocks and placement parasitics; paths through the register files are
estimates.

The 12 endpoints left are the per-port CRC registers ``u_engine/port_crc_value``, at most
2.7 ps short. The path runs from the E2 context register (``e2_ctx``) through the select of
the port's running CRC, which the resizer buffers in three levels for its fan-out of the
eight ports, into the 16-byte CRC update in ``u_crc`` (14 stages, mostly XNOR) and back into
the port's register: 24 stages, 9 of them buffers that the resizer added. The long merge path of run 04 is gone.

Checks
------

::

    utilization 46.4% of a 273.46 x 136.62 um core
    scan flops 15632, reset synchronizer flops 44, other flops and latches 0, clock gates 870
    SLVT 18.0% of the standard cells
    check_floorplan: build/flow/results/asap7/csirx/base/3_place.odb meets the floorplan and scan targets

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 16 s
    PASS  constrained  19 of 19 items passed, 230 s
    PASS  exceptions   3 of 3 items passed, 231 s
    PASS  sdc          29 of 29 items passed, 231 s
    SIGNOFF PARTIAL csirx (not signed off): 5 passed; ...

The flow's own checks passed at every stage: the constraints read clean after the scan swap
of 15,632 flops, the 22 macros stayed legal, every supply pin reached the grid, and every
row met the tap rule (2,524 end caps, 1,635 taps). 1,436 of the 4,307 M7 tracks carry a
reservation.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 5.8
   * - floorplan: setup repair on ideal wires, scan swap, checks
     - 2.4
   * - macros, taps, power grid
     - 1.3
   * - global placement (pins already placed)
     - 12.4
   * - buffering and setup repair
     - 6.2
   * - detailed placement and checks (of which checks 2.6)
     - 7.4
   * - total
     - 35.5

.. image:: place.png

Not checked here: hold with real clocks, routing congestion, IR drop and the scan chains,
which come with the clock trees, routing and stitching.
