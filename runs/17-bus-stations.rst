Bus stations fixed at placement
===============================

What was run: placement alone (the harness's ``do-place`` on 3 threads) from run 13's
floorplan database, with ``flow/stations.tcl`` fixing the bus station registers before global
placement, twice. Then ``scripts/bus_report.tcl`` on each placed database (``BUS_PLACED=1``),
on the same database without it, and on run 13's routed block, and
``scripts/check_floorplan.tcl`` on the second placement. Nothing was routed. Run 12's
placement is the reference: a control run of the same flow without the hook, on 3 threads,
wrote a global placement identical to run 12's (the same database hash, f9efd094) and was
stopped there.

Run 13 against the plan
-----------------------

Run 13 placed the stations where the placer put them. On its routed block the report fails
with 107 misses (``make bus-report``)::

    port 7 G2 macro to tile       128  run   48.8 ( 10)  mean  20.2  ...
    port 7 G3 tile to merge       128  run  137.7 (105)  mean  88.1  ...
    ports 0-3 G4 merge to E0      128  run  102.9 ( 90)  mean  83.2  ...
    output register to pin        256  run   48.7 (  5)  mean  17.7  ...
    bus_report: 107 misses against the bus plan in .../6_final.odb

The tile stations spill out of their channels into the byte strip, the merge stations sit in
the south strip near tiles 2 and 5, and the output registers stand up to 49 um below their
pins. This is the report's failing case on a bad input.

Stations fixed
--------------

The hook logs each station::

    [INFO FLW-0992] port 0 tile station: 144 registers fixed, at most 5.5 um from their targets
    [INFO FLW-0992] half 0 merge station: 139 registers fixed, at most 8.1 um from their targets
    [INFO FLW-0992] engine input: 128 registers fixed, at most 7.8 um from their targets
    [INFO FLW-0992] output register: 323 registers fixed, at most 1.6 um from their targets

The first trial packed the merge stations and E0 into solid blocks. The second gave them every
other slot. Both keep to the plan at placement, and the second reads (ports 0 and 7 shown)::

    port 0 G2 macro to tile       128  run    6.1 ( 10)  repeaters 0 (0)  stretch   6.6 ( 10)
    port 0 G3 tile to merge       128  run   97.6 (105)  repeaters 1 (2)  stretch  74.1 (100)
    port 7 G3 tile to merge       128  run   93.5 (105)  repeaters 1 (2)  stretch  72.5 (100)
    ports 0-3 G4 merge to E0      128  run   83.0 ( 90)  repeaters 1 (2)  stretch  84.9 (100)
    port 7 credits                  7  run  151.5 (190) to the farthest of 35 arbiter registers
    output packer to entries      512  run   64.4 ( 90)  repeaters 0 (2)  stretch  61.7 ( 90)
    output register to pin        256  run    2.6 (  5)  repeaters 1 (1)  stretch   2.9 (  5)
    bus_report: .../3_place.odb keeps to the bus plan in places, runs and repeaters; layers not compared

Without ``BUS_PLACED=1`` the same database fails with 21 misses, one for each segment whose
layers cannot be read. The floorplan check passes (utilization 45.9%, no cell in a keep-out,
SLVT 19.6%).

The first trial showed three faults of the first draft of the plan, which the plan now
states: every output pin has the port buffer of global placement, a gate between two
stations can stand off the straight line so a stretch may exceed the run, and the arbiter
leaves the middle band to E0 and sits between the two central tiles (y 5 to 46 um).

Cost at placement
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Solid stations
     - Every other slot
   * - setup WNS before repair (ps)
     - -66.4
     - -83.7
     - -78.5
   * - setup WNS after placement (ps)
     - +4.1
     - -19.5
     - -16.1
   * - setup TNS after placement (ps)
     - 0.0
     - -308.1
     - -180.6
   * - violating endpoints after repair
     - 0
     - 49
     - 18
   * - hold WNS (ps)
     - -12.6
     - -12.5
     - -12.4
   * - HPWL after detailed placement (um)
     - 388,710
     - 411,720
     - 411,674
   * - routability, final weighted congestion
     - 1.0458
     - 1.0446
     - 1.0503
   * - overflowed tiles
     - 1.27%
     - 1.24%
     - 1.15%
   * - design area (um2)
     - 17,133
     - 17,143
     - 17,142

Routability is unchanged within the placer's noise. The wirelength grows by 5.9%, nearly all
of it on the read buses (the tile and merge station nets, 29.3 mm in run 12 against 48.0 mm
in the first trial), since the merge stations now stand at the middle of each half rather
than in the south strip beside tiles 2 and 5.

Setup slack is lost, so this placement is not yet a fix. Every violating endpoint of
``clk_core`` is on the engine's CRC loop (``u_engine/e2_ctx`` to ``port_crc_value``), none is
on a bus. In the first trial ``port_crc_value`` moved from y 76 um to y 120 um, away from the
CRC logic at y 60 to 86 um, and the worst path crosses that distance twice. The every-other-slot
trial recovers 3.4 ps and 31 of the 49 endpoints. Which of the fixed stations moves the CRC
registers was not isolated: no trial fixed the read stations alone or the output registers
alone, and nothing beyond placement was run.
