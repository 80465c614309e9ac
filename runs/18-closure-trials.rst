Closure trials on run 13's netlist
==================================

What was run: trials of the clock-tree, placement, global-route and ECO changes on run 13's
synthesized netlist and floorplan (RTL of commit 438b96c, old outline of 273.5 x 136.6 um),
each stage by the ORFS harness in a build folder of its own, 3 to 6 threads, with other jobs
on the machine. Trial synthesis and the rtl check ran on the RTL of commit 7ad3ffb. Nothing
here was routed in detail, and no sign-off group ran on these databases except the rtl check.
Clock figures are from ``scripts/clock_report.tcl`` at the slow corner, on wires estimated from
placement with clock wires on M5 (as the clock-tree stage estimates them), so they read about
50 ps later than the same trees extracted after routing (run 13: mean 399 ps estimated at the
clock-tree stage, 366 ps extracted on the final block).

Clock trees
-----------

Run 13's tree put the engine's 3,490 pipeline registers behind one clock gate, six buffers deep
below it, and the tree builder then held every other branch back to match: its 1,309 free
registers sat eleven or twelve buffers deep. The trials changed one group of settings at a
time on run 13's placement (A, C, D) and then ran the chosen set on a new placement (P, with
the placement changes below).

.. list-table::
   :header-rows: 1

   * - Tree
     - Settings
     - clk_core min / mean / max (ps)
     - over 60 ps from mean
     - clock pins over 60 ps slew
     - byte clocks, mean (ps)
     - hold cells
   * - run 13
     - stock LVT buffers, gates in clusters of 4 within 67 um
     - 347 / 399 / 519
     - 251
     - 138
     - 228 to 247
     - 6,453
   * - A
     - gates over 200 sinks cloned (27 copies)
     - 317 / 365 / 496
     - 12
     - 164
     - 226 to 247
     - 6,175
   * - D
     - SLVT buffers, gates within 20 um, gates over 32 sinks upsized, register files on leaf
       buffers of their own, 20 ps hold margin
     - 277 / 310 / 363
     - 0
     - 7
     - 196 to 216
     - 14,157
   * - C
     - D with the gates cloned in groups of equal size
     - 278 / 303 / 363
     - 0
     - 20
     - 196 to 216
     - 14,118
   * - P
     - C with a 10 ps hold margin, on placement P
     - 280 / 316 / 367
     - 0
     - 13
     - 198 to 216
     - 5,503

The SLVT buffers and the tight gate clusters did most of the work; cloning the large gates
(C against D) changed the mean by 7 ps. We kept the clones, so that each gated branch is local
to its registers. A 20 ps hold margin (trials C and D) raised the hold endpoints to repair from
7,160 to 16,650 and left the sensor inputs at -63 ps, so the flow keeps 10 ps and the ECO stage
repairs hold on the block's own extraction. Setup after the tree's repair: C +10.0 ps, D
+10.9 ps, P -1.8 ps (TNS -2.9 ps) with every endpoint repaired to a 10 ps margin.

Not met: the byte clocks reach their registers at about 200 ps (aim: under 150). Their 96 clock
gates a port are reached at 120 to 150 ps, and each gate adds about 70 ps. A tree of our own for
each byte clock, with the gates on the first level, is the next step.

Placement
---------

Trials P and Q placed run 13's floorplan with the flow's new settings (every violating endpoint
repaired to a 10 ps setup margin; Q also with the new flow constraints, where scan_mode is free).
P: worst setup slack +1.2 ps, TNS 0, hold -12.5 ps before the tree, 40 minutes on 3 threads.
In Q, ``scan_mode`` has a port buffer and a buffer tree, its 26 loads at 162 ps or less of slew
(the limit is 320 ps), and every scan input has a port buffer. Q still read 321 ps on two
register-block pins and 338 ps at ``scan_out_buffer_20``, so repair now works with a 15% slew
margin.

Global routing capacity
-----------------------

Global routing alone on run 13's tree (``global_route``, no repair):

.. list-table::
   :header-rows: 1

   * - Adjustment (M2, M3, M4, M5 to M7)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M2 and M3 share
     - Wire (um)
   * - 0.25 on every layer (run 13)
     - 263,912
     - 351,982
     - 157,585
     - 63,010
     - 72,224
     - 68%
     - 675,444
   * - 0.5, 0.45, 0.3, 0.2
     - 208,535
     - 299,334
     - 185,929
     - 115,002
     - 98,039
     - 56%
     -
   * - 0.6, 0.55, 0.35, 0.15
     - 167,692
     - 273,606
     - 197,427
     - 145,058
     - 123,152
     - 48%
     - 677,781

No layer overflowed in either trial. The flow now sets the last row before global routing.
The global-route stage of trial P with the flow's settings read no overflow (48% of the demand
on M2 and M3, 676 mm of wire), and its repair met both margins: setup +10.0 ps after 70
endpoints were repaired, hold +10.0 ps after 315 endpoints took 281 hold cells (13 minutes of
repair on 6 threads). Those are the conditions for starting detailed routing.

ECO routing
-----------

The detailed router's own incremental mode was tried on run 13's routed database in one
session: port buffers on scan_in[18] to [20], incremental global routing, the wires of the
changed nets destroyed, then ``detailed_route``. With every net's guides kept (trial 1) and with
guides on the 28 changed nets alone (trial 2), the first iteration went through the whole die
as a full routing run does: 10% done after 21 and 18 minutes on 4 loaded threads, with no
violation, 25 GB at 20%. Both were stopped there, so it is not known whether the result is clean
or how long the run takes. The full route's first iteration took 54 minutes on 8 threads (run
13). The ECO stage now uses this mode, in one session with a second, in-session routing round
after a hold repair on the extraction.

rtl check
---------

``signoff run --only rtl -D flow=... -D stage=1_synth`` on trial syntheses of the current RTL.
With the step tables read as multiplexers the RTL read takes about a minute, and the whole check
decided in 7.5 to 8 minutes. First trial: 1,008 registers differed, behind ``seq_state``, which
synthesis had recoded one-hot. With state registers kept as written: 26 registers differ, all
behind ``e2_end_due``, which synthesis merged with ``e2_end_follows`` (equal at 16 lanes), and six
register-file write enables are undecided.
