Sign-off of run 31's final block
================================

What was run: ``make lef`` and then ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 5"``
on run 31's final block (this version's RTL; placement, clock trees and routing of run 29 with
the flow of commit 1609d41; ECO and final stages of commit 02f256a), from 19:28 to 20:39. The
pending list was empty for this run. A clean clone's release build (global routing) ran beside
its first half at ``nice 19``, and a one-thread scratch read after it.

Own checks of ``make signoff``
------------------------------

- ``make handoff``: every view written.
- ``scan-flush``: every one of the 25 chains of the final netlist flushes; ``scan-flush-broken``
  fails on chain 18 alone.
- ``check-routed``: the final database meets the floorplan and scan targets (51.7%, SLVT 18.3%,
  15,691 scan flops, 60 reset synchronizer flops, 897 clock gates, no M7 shape on a reserved
  track); ``check-routed-broken`` fails on the planted wire.
- ``bus-report``: one miss. One path of port 4's tile station to the east merge station (G3)
  has three repeaters where the plan allows two (run 97.0 um against 105, 0.25 repeaters a
  path on average); every other segment keeps to the plan, and the east merge station's paths
  to the engine input have two repeaters (the ECO stage's bus step removed 12). The ECO
  stage's bus step found no path of port 4's segment over the count when it started, so the
  third repeater came within the stage; the step holds only the nets of the paths over the
  count from the repairs, so a later repair can add a repeater to another bus path. Which
  repair added it was not traced.

After it, from 20:49 to 21:38, on the same final block and its views, one at a time
(``check-handoff`` 16 min, ``check-handoff-broken`` 17 min,
``integration-figures`` 2 min, ``check-abstract`` and its broken twin 15 s each, ``top-trial``
13 min, with scratch router jobs beside them): ``make check-handoff`` (0 misses; every port of
the slow and fast Liberty within 0.01 ps of the flat block), ``check-handoff-broken`` (fails on
the moved arc of ``p3_rx_byte_hs[5]``), ``make integration-figures`` (the pin table unchanged,
the clock insertion and scan settling tables written again), ``make check-abstract`` (0
misses, 1,431 reserved M7 tracks free) and ``check-abstract-broken`` (fails on track 2145),
and ``make top-trial`` over the committed abstract, which ``make lef`` wrote again unchanged
(0 violations, 1,431 of 1,431 crossing nets on their tracks, 50 of 50 supply pins under top
straps). ``signoff run --early`` on the placed database with the pending list written after
this run: SIGNOFF PARTIAL, its 5 checks passed.

The sign-off run
----------------

SIGNOFF FAIL: 27 checks passed; routing and drc failed; frozen, antenna, levels, faults and
record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items and time, or reason
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - PASS
     - 1 of 1 items passed, 0 s
   * - design
     - PASS
     - 14 of 14 items passed, 2 s
   * - size
     - PASS
     - 2 of 2 items passed, 39 s
   * - structure
     - PASS
     - 7 of 7 items passed, 41 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 145 s
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - crossings
     - PASS
     - 5 of 5 items passed, 269 s
   * - bench
     - PASS
     - 24 of 24 items passed, 411 s
   * - lvs
     - PASS
     - 7 of 7 items passed, 449 s
   * - grid
     - PASS
     - 7 of 7 items passed, 459 s
   * - placement
     - PASS
     - 4 of 4 items passed, 709 s
   * - electrical
     - PASS
     - 13 of 13 items passed, 991 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 991 s
   * - slack
     - PASS
     - 42 of 42 items passed, 995 s
   * - corners
     - PASS
     - 11 of 11 items passed, 995 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 1036 s
   * - macros
     - PASS
     - 11 of 11 items passed, 1061 s
   * - power
     - PASS
     - 12 of 12 items passed, 1098 s
   * - ir
     - PASS
     - 2 of 2 items passed, 1502 s
   * - rtl
     - PASS
     - 7 of 7 items passed, 1772 s
   * - clocks
     - PASS
     - 64 of 64 items passed, 1948 s
   * - constrained
     - PASS
     - 19 of 19 items passed, 1948 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 1948 s
   * - sdc
     - PASS
     - 29 of 29 items passed, 1949 s
   * - routing
     - FAIL
     - 5 of 15 items passed, 2219 s
   * - gatesim
     - PASS
     - 24 of 24 items passed, 2471 s
   * - drc
     - FAIL
     - 3 of 6 items passed, 2739 s
   * - mutants
     - PASS
     - 4 of 4 items passed, 2930 s
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 7 of 7 items passed, 0 s
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 17 figures were written to runs/signoff.csv, not compared

Figures (``runs/signoff.csv``): setup +6.085 ps at SS in ``func`` (TT +136.5 ps, FF +180.5 ps;
``shift`` +2,112.7 ps at SS), hold +5.192 ps at FF (+11.1 ps at SS and TT), both modes; port
skew 27.6 ps against 44.45 ps; clock-pin slew 49.7 ps against 60 ps; ``clk_core``'s mean
arrival 304.7 ps at SS; 174.9 mW on the workload, static drop VDD 0.92%, VSS 1.00%; 13,608 um2 of cells,
51.7%; 623,328 um of wire and 919,335 vias. The gate-level workload on the final netlist:
141.04 Gbps (RAW8 141.17 Gbps), grant to first beat 5 cycles, engine input to output 8 cycles.

Against run 28 (run 27's final block): port skew passes (45.9 ps there), crossings passes (no
chain ends at a synchronizer's first stage), lvs passes (no wire end shorter in the GDS),
electrical passes after the ECO stage's constant-net step (run 30's record), and the routing
and DRC markers fall from about 31,800 and 26,091 to 89 and 27, since the ECO stage keeps the
router's patches.

What is left: routing and DRC
-----------------------------

Each of the 89 markers of the routing check (``routing/violations.txt``) names one net that the
ECO stage routed again (the nets of its two rounds and the two held nets that its second
attempt released) and one that it held; the DRC deck's 27 markers in its 79 windows lie at the
same places. The router ended each attempt of the stage with no violation. While the changed
nets route, every other routed net is held as a copy in special wiring
(``csirx_eco_detailed``), made by ``csirx_wire_shapes`` (``scripts/wire_shapes.tcl``), which
walks the wire's paths. That copy lacks the router's RECT patches: net ``net21046`` has 299
entries in the final block's DEF and 280 shapes in the copy, the 19 missing being its RECT
patches. OpenROAD's wire decoder gives a patch's rectangle only through reference arguments
that its Tcl and Python bindings cannot pass here, and ``dbWire getShape`` returns an empty box
for a patch. The 72 held nets named in the markers have 495 patches in the DEF, and 29 of the
89 markers lie within 60 nm of one on the marker's layer. The other 60 are not explained by the
patches; the router's checking of corner spacing and end-of-line rules against special wiring
is the candidate (the OpenROAD-flow-scripts discussion "check DRC on a routed design" says that
the router's own checking covers signal nets only), not shown here. The main routing of run 29
has no marker.

Tried in scratch after the run, for the next change to the stage (not part of this block):

- ``detailed_route`` on the changed block with every net as a plain routed net and guides
  taken from each net's wire: the router assigned tracks to all 429,773 vertical wires again
  and routed the whole block from the start; stopped in its first iteration, since a full
  route takes over three hours.
- The router's own ``check_drc`` on the final block (242 s on 12 threads): 1,071 markers, 106
  of them naming a net that the ECO stage routed; the other 965 lie on nets that sign-off's
  routing check passes, so its markers alone are not a measure of this block. The 106 name 120
  nets (47 that the stage routed, 73 held ones).
- Those 120 nets routed again with every other net held (the stage's own
  ``csirx_eco_detailed``, on a copy of the final block): 0 violations by the router's count in
  11 minutes on 10 threads. ``check_drc`` on the result, in a session of its own, grew past 40
  GB (twice, with and without the nets' guides; on the final block it had finished in 242 s)
  and was stopped or killed, so the router's own count there is not known (sign-off's routing
  check gave one, below). ``check_drc`` followed
  by ``detailed_route`` in one session reached 41 GB at a fifth of the routing and was stopped.
- Sign-off's routing check alone on that result (``signoff run --only routing -D flow=...
  -D stage=...`` on a scratch folder, SIGNOFF PARTIAL): 65 markers, none at a place of run
  32's 89, and every one names one of the 120 nets: releasing the named neighbours moves the
  markers to the next neighbours rather than ending them.

- The held copy with the patches: a scratch copy of ``eco_common.tcl`` whose
  ``csirx_eco_detailed`` also gives each held net its RECT patches, read from a DEF of the
  block that the session writes (159,586 patches on 62,491 nets in 18 s; the DEF's tapered
  patches of clock nets included), ran the first attempt of round 1 again from
  ``5_4_eco_r1_repaired.odb`` (11 minutes on 14 threads; the router again ended with 2
  violations against 2 held nets, as in run 31). Sign-off's routing check alone on it: 58
  markers, where the same check on run 31's own first attempt (``5_4_eco_r1_try1.odb``) gives
  85. Every end-of-line keep-out and spacing marker is gone; 56 corner-spacing markers (9 on M2,
  47 on M3) and the 2 shorts that the router had named are left.

None of this changed the committed flow. The next change is the held copy with the patches
(which ends the end-of-line markers in this trial), and for corner spacing a check of the
changed nets against their neighbours in a form the router sees, read again with sign-off's
routing check.

The release build's first stages
--------------------------------

Beside runs 31 and 32, a clean clone of commit 67d574f with an empty build folder (the flow's
inputs up to global routing are those of run 29) ran ``make synth``, ``floorplan``, ``place``,
``cts`` and ``grt`` with ``NUM_CORES=14`` at ``nice 19``: 3.2, 2.8, 31.1, 11.8 and 26.3
minutes, sharing the machine with the ECO stage, the sign-off run and scratch jobs. The
synthesized netlist, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` have the same
SHA-1 as run 29's; ``5_1_grt.odb`` differs in bytes, while its DEF (``write_def``) is the same
as that of run 29's and the global routing log differs only in paths, times and the odb hash. Detailed routing and the
stages after it have not run in the clone.
