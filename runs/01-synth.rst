First synthesis of the full RTL
===============================

The first ``make synth`` on the complete RTL (all units linted clean) gave 107,697 cells, more
than twice the 50,000 of the size estimate in the specification. The count is per unit, from
the hierarchical netlist (``build/flow-synth1/cells_by_unit.txt``); every instance of a unit
counts. The RTL was the version that first linted clean, before the first integrated commit;
run 06 gives the counts of the committed RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
     - Estimate (cells)
   * - ``csirx_port_fifo``
     - 8
     - 27,333
     - 5,240
     - 3,488
     - 20,000 for the eight tiles
   * - ``csirx_beat_pack``
     - 8
     - 10,576
     - 2,160
     - 1,382
     - (tiles)
   * - ``csirx_lane_align``
     - 8
     - 8,956
     - 2,032
     - 1,223
     - (tiles)
   * - ``csirx_crc16``
     - 4
     - 14,328
     - 0
     - 2,249
     - 4,000 with the header
   * - ``csirx_hdr_decode``
     - 1
     - 138
     - 0
     - 20
     - (header)
   * - ``csirx_regs``
     - 1
     - 13,488
     - 2,336
     - 1,689
     - 2,000
   * - ``csirx_engine``
     - 1
     - 10,109
     - 1,524
     - 1,250
     - 5,000 with the context store
   * - ``csirx_ctx_store``
     - 1
     - 3,099
     - 520
     - 388
     - (context)
   * - ``csirx_out_pack``
     - 1
     - 6,230
     - 1,081
     - 738
     - 10,000 with the output stage
   * - ``csirx_out_stage``
     - 1
     - 6,099
     - 1,310
     - 788
     - (packer)
   * - ``csirx_unpack``
     - 1
     - 4,423
     - 513
     - 514
     - 7,000
   * - ``csirx_arbiter``
     - 1
     - 1,129
     - 78
     - 141
     - 2,000 with the merge
   * - ``csirx_read_merge``
     - 1
     - 703
     - 278
     - 122
     - (arbiter)
   * - synchronizers, clock gates, macro wrappers, top
     - 101
     - 1,086
     - 374
     - 174
     -
   * - total
     -
     - 107,697
     - 17,446
     - 14,166
     - 50,000

The port tiles (46,865 cells, 5,858 a port), the register block and the four CRC instances
(3,582 cells each, all XOR trees) account for most of the excess. About 8,000 of the cells are
buffers that ABC inserts and global placement removes again.

Run time was 12 minutes 13 seconds (11:30 in Yosys, 0:29 writing the database), one thread.

Threshold voltages
------------------

With LVT, RVT and SLVT all open to ABC, 36,179 cells (33.6%) came out SLVT, over the 32% limit.
6,007 of them are ABC's buffers, which timing-driven global placement removes, so the placed
share is lower (27.4% in the next run). A second synthesis with SLVT barred from ABC gave
107,488 cells, no SLVT, and a worst slack 114 ps worse after placement (run 03). The flow
therefore keeps SLVT open in synthesis, and the check script holds the placed share to 32%.

Outline
-------

``flow/cells_by_unit.py`` applies the outline rule of the floorplan document to this netlist:

::

    cell area with scan flops 15434.2 um2, macros 5430.7 um2
    outline at 50%: TILE_SITES=700 CORE_ROWS=560, core 302.40 x 151.20 um

The starting outline of 248.4 x 124.2 um is run 02, and run 04 uses the outline above. The
flow now uses the one that the committed RTL gives, 273.46 x 136.62 um (run 06).
