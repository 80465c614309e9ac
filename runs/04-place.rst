Placement of the first RTL at 50%
=================================

The first synthesis (run 01) placed in the 50% outline, 302.4 x 151.2 um (700 sites by 560
rows), with the context macros of group A in the centre pair. The RTL was the version
that first linted clean, before the first integrated commit (run 06 has the committed RTL).
Its databases are in ``build/flow-first-rtl/``.

::

    final |  ...  | -163.817 |  ...  (setup repair on ideal wires, floorplan)
    final |  ...  | -202.803 |  ...  | 52 | u_engine/e2_boundary[2]  (setup repair, worst 10%)
    Design area 20925 um^2 46% utilization.
    worst slack max -204.1
    tns max -5186.9
    worst slack min -16.2
    [INFO FLW-0961] Cells of flavour SL: 31096, 27.3%

Timing at the slow corner
-------------------------

Figures are at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV, the
10% macro derate and uncertainty, ideal clocks, and placement parasitics. The register files
have a typical view only, so paths through them are estimates.

All 54 violating endpoints are in ``csirx_engine``. Grouped by start and end register:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - From
     - To
   * - -204.1
     - 8
     - ``u_ctx_store/merge_address_q``
     - ``e2_boundary``
   * - -196.0 to -134.7
     - 19
     - ``u_ctx_store/merge_address_q``
     - ``e2_end_follows``, ``e2_state``, ``e2_line_end``, ``e2_extra``, ``e2_end_due``
   * - -69.2 to -0.3
     - 9
     - ``u_ctx_store/merge_address_q``
     - ``e2_components``, ``e2_line``
   * - -22.9, -21.1
     - 16
     - ``e1_valid``
     - ``e1_payload``, ``e1_crc_count``
   * - -4.5
     - 2
     - an engine register that synthesis named ``_17966_``
     - ``e1_enabled``

The worst path has 34 stages, which is where the time goes; five of them are buffers that the
resizer added.
It starts at the merge read address in ``csirx_ctx_store``, where the compare with the last
group A write (``merge_hit``) picks between that write and the macro's read data
(``merge_view``, 9 stages, 381 ps). In ``csirx_engine`` the newest-copy select against E2 to
E4 follows, then the merge itself: residue step, word count, line end and the burst boundary
(25 stages, 663 ps). The planned budget is 12 to 14 stages. The RTL can take the last-write
compare a cycle early, as it already does for the E2 to E4 matches, and move the boundary and
line-end decisions behind the E2 register.

The E1 paths (24 stages) run from the E1 valid register through a wide enable, which the
resizer buffers in three levels (109 ps), into the payload and CRC byte counts, 23 ps short.
All other units meet 889 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, slow corner
     - -204.1 ps (target -45 ps: missed)
   * - total negative slack
     - -5.19 ns, 54 endpoints
   * - worst hold slack, ideal clocks
     - -16.2 ps (the macros' 50 ps hold, repaired after the trees)
   * - placer overflow at the end of global placement
     - 0.099
   * - detailed placement violations
     - 0
   * - utilization (cells, taps, macros over the core)
     - 45.8%
   * - cell area without macros
     - 15,494 um2
   * - SLVT share
     - 27.3%

``scripts/check_floorplan.tcl`` passes (the run's databases were in ``build/flow/`` then):

::

    utilization 45.8% of a 302.40 x 151.20 um core
    scan flops 17402, reset synchronizer flops 44, other flops and latches 0, clock gates 12
    SLVT 27.3% of the standard cells
    check_floorplan: build/flow/results/asap7/csirx/base/3_place.odb meets the floorplan and scan targets

The early sign-off run (``signoff run signoff/csirx.toml --early
build/flow/results/asap7/csirx/base/3_place.odb --out build/flow/early``) passes:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 28 s
    PASS  exceptions   3 of 3 items passed, 387 s
    PASS  constrained  19 of 19 items passed, 388 s
    PASS  sdc          29 of 29 items passed, 389 s
    SIGNOFF PARTIAL csirx (not signed off): 5 passed; ...

Context macro order
-------------------

An earlier run of the same netlist and outline (``build/flow-run2``) put the context macros
in name order, the first two partial-word macros in the centre and group A at the east pair.
Moving group A to the centre, next to the merge stage that reads it, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Group A east
     - Group A centre
   * - worst setup slack
     - -217.8 ps
     - -204.1 ps
   * - total negative slack
     - -6.75 ns
     - -5.19 ns
   * - violating endpoints
     - 113
     - 54
   * - wire length estimate (HPWL)
     - 475,868 um
     - 452,092 um

Stage times
-----------

On 4 threads, with a second flow running beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis (run 01)
     - 12.2
   * - floorplan: setup repair on ideal wires, scan swap, checks
     - 4.5
   * - macros, taps, power grid
     - 1.7
   * - global placement (pins already placed)
     - 26.5
   * - buffering and setup repair
     - 13.0
   * - detailed placement and checks (of which checks 5.0)
     - 14.3
   * - total from synthesis
     - 72.2

.. image:: place_first_rtl.png

Not checked here: hold with real clocks, routing congestion, IR drop and the scan chains,
which come with the clock trees, routing and stitching.
