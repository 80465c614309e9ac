Synthesis without SLVT
======================

The first synthesis put 33.6% of its cells in SLVT (run 01). To see what the limit of 32%
would cost if synthesis kept to it, we synthesized again with every SLVT cell barred from ABC
(``*_ASAP7_75t_SL`` added to the synthesis run's don't-use list) and placed the result in the
50% outline of that netlist (701 sites by 561 rows, 302.8 x 151.5 um), with the same flow
otherwise. Repair may use SLVT where timing needs it.

::

    107488 cells, 17442 flops, no SLVT (synthesis)
    final |  ...  | -216.206 |  ...  (setup repair on ideal wires, floorplan)
    final |  ...  | -329.429 |  ...  (setup repair after global placement, worst 10%)
    worst slack max -331.5
    tns max -30403.5
    [INFO FLW-0961] Cells of flavour SL: 1579, 1.4%

.. list-table::
   :header-rows: 1

   * - Figure
     - SLVT barred in synthesis (this run)
     - SLVT open (run 04, same macro order)
   * - worst setup slack, slow corner
     - -331.5 ps
     - -217.8 ps
   * - total negative slack
     - -30.4 ns
     - -6.75 ns
   * - SLVT share after placement
     - 1.4%
     - 27.3%

The context macros stood in name order in both runs (group A at the east pair); run 04 gives
the order that the flow now uses.

The worst paths are the same engine paths as in the other runs, about 110 ps slower here
because their cells are LVT and RVT. Timing-driven global placement removes ABC's buffers,
about a sixth of the SLVT cells, so the placed SLVT share with SLVT open stays under the limit
(27.4% in run 02). Decision: synthesis keeps SLVT open, and the placed share is checked by
``scripts/check_floorplan.tcl``.

Stage times: floorplan 10.6 minutes (setup repair on ideal wires 5.1 of them), global
placement 21.7, buffering and setup repair 18.9, detailed placement and checks 16.1.
