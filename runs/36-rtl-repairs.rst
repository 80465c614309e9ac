RTL repairs after release 1.0: runt bursts, the read gap, SoT counts and clears in a register reset
=====================================================================================================

What was run: the bench (``signoff run --only lock,design,bench``) on release 1.0's RTL with
the new tests and on each repair, then ``make mutants`` (bench, coverage and mutants), ``make
xcheck`` and ``make check-lanes`` on the repaired RTL (commits cafc5eb and 7c05164); scratch
benches (not committed) for the engine's rate on short lines, for a review of the engine change
and for the latency cases of the interface document's performance figures; and a layout trial
of commit cafc5eb's RTL to global routing with sign-off's rtl check on its synthesis (run 37
repeats the trial on commit 7c05164). The repaired RTL was not taken through routing, the ECO
stage or sign-off, and no gate-level run was made: the figures of release 1.0's final block in
the README stay those of its RTL (commit 44cf06a).

The four faults
---------------

Each fault was shown at the ports by a test of the project's own bench, which fails on
release 1.0's RTL and passes with the repair alone (the other new tests still failing).

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault and run
     - Cause and repair
     - Release 1.0's RTL
     - Repaired
   * - A burst of 1 to 3 bytes (``errors``)
     - The beat keeps the bytes of the packet before in the byte registers it does not
       write, and a first beat was decoded as a header whatever its byte count. The beat
       packer now drops a burst shorter than a header, counted nowhere.
     - 1 byte: an empty line on channel 6 with the error flag, ``ECC_CORR`` and ``LEN_ERR``
       1; 2 bytes: a frame start on channel 6, frame 4619; 3 bytes: ``ECC_ERR`` 1
     - no word, no counter moves, the next line delivered; a 4-byte frame start still
       taken
   * - Short lines lose a cycle each (``workload``)
     - A tile left a read slot empty after every multi-beat packet, for a line end's second
       word. Both words are now made in the line end's own slot and the second is queued at
       the output; a read gap follows only a burst that ends a packet (every such burst on
       a port with line sync).
     - WC 26: 268 beats in 402 cycles, 96.00 Gbps; WC 58: 115.20; WC 90: 122.75
     - WC 26: 251 beats in 282 cycles, 128.17 Gbps; WC 58: 241 in 241, 144.00; WC 90: 308
       in 319, 139.03
   * - An SoT error counted twice (``lanes``)
     - After a drop the port looked for a new burst as soon as no used lane was active, so a
       lane starting 2 or 3 byte clocks late opened a burst of its own. A dropped burst now
       lasts 3 byte clocks past the byte that dropped it.
     - ``SOT_ERR`` 2 for one burst, and the line after a 2-byte-clock gap lost
     - ``SOT_ERR`` 1 for each of the four shapes; the same bursts without the error
       delivered whole
   * - A clear during a register reset (``resets``)
     - The clear of a write request was posted to the core although the access state is held
       in the reset. A clear is now formed only outside the reset.
     - ``VC_DROP`` 0 after the reset (3 before); the performance figures 0
     - ``VC_DROP`` 3 and the performance figures kept

The workload's short-line rates need a second look: with a switch every 8 beats, a rate of
exactly 128 Gbps is one lost cycle per switch, and the ``PERF_CTRL`` clear lands at a random
cycle of a grant. Over 48 seeds of the scratch copy the WC 26 rate read 128.00 to 128.17
Gbps, never less, so the committed check holds the goal itself. A seed that opens the window
on a switch's lost cycle without its beats could read just under 128 on a correct design;
none of the 48 did.

Bench, coverage and mutants
---------------------------

``make mutants`` on commit 7c05164 (signoff 1.6d, 6 minutes; commit cafc5eb gave the same
figures):

.. code-block:: text

   PASS  bench        24 of 24 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  mutants      4 of 4 items passed, 346 s
   figures: bench_engine_gbps=142.59 bench_engine_raw8_gbps=143.16
            bench_grant_latency_cycles=5 bench_engine_latency_cycles=8

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0's RTL (run 35)
     - Commit 7c05164
   * - engine rate, 1 KB workload
     - 141.04 Gbps
     - 142.59 Gbps
   * - RAW8 rate
     - 141.17 Gbps
     - 143.16 Gbps
   * - grant and engine latency in the workload
     - 5 and 8
     - 5 and 8; the directed run reads an engine latency of 9 where a frame end, or a line
       end packet of another channel, follows a two-word line end in the same burst
   * - lines, branches covered
     - 99.0%, 99.0%
     - 99.6% (1,223 of 1,228), 98.3% (567 of 577)
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - cells after the flow's synthesis
     - 80,160
     - 81,870

Three mutants survive. Two are release 1.0's (a reset value of the west merge station and a
stuck-at in the byte side's skip logic, each argued in run 20's record). The third is new:
without the reset of the lane alignment's ``settle`` count, the port may wait up to 3 more
byte clocks after a reset before it looks for a burst. Nothing at the ports can show it,
because after a port or core reset the byte side takes no burst until ``PORT_CFG`` has come
back (about 4 ``reg_clk`` and 7 byte-clock cycles), and a burst seen before that is dropped
either way. This is an argument, not a proof.

``make xcheck`` passes on commit 7c05164 (853 core cycles checked), and ``make check-lanes``
passes on commit cafc5eb (the change after it does not touch the top level).

Review of the engine change
---------------------------

The engine change was reviewed from the requirements, the specification and the RTL by a
reader who had no part in it, with scratch cases run against the change and against the
commit before it (design review, Review of the line-end output queue). It found one case that
the change made worse and that needs no contention: a replayed header ahead of a two-word line
end left the line end waiting at E0 and stamped the beat behind it a cycle early, so a frame
end in the same burst read an engine latency of 10 (9 before). Commit 55a0bfe raises the front
end's hold as a header that will replay moves to E1. The directed run now checks the case with
a clean header and with a corrected word-count, data-type and channel bit: without the change
it fails with 10, with it every case reads 9 (both built from the same tree).

The review's other scratch cases, run again on commit 55a0bfe:

.. list-table::
   :header-rows: 1

   * - Case
     - Commit 69a120a (before the output queue)
     - Commit 55a0bfe
   * - replayed header before a two-word line end, then a frame end or a synced line end
     - 9
     - 9
   * - one to four frame-boundary headers of a burst with a corrected channel bit
     - grant 6, 7, 7, 7; engine 9, 10, 11, 11
     - grant 6, 7, 8, 9; engine 9, 10, 10, 10
   * - port 1 reset with one open line while port 0 drains two-word line ends
     - engine 9
     - engine 9 or 10 by reset time
   * - port 1 reset with 16 open lines while port 0 drains a backlog
     - engine 23 to 24
     - engine 23 to 24
   * - mixed traffic (3 seeds here, 6 on commit d5adb34), random and toggling
       ``m_axis_tready``; dense two-word line ends on all ports; port resets with words queued
     -
     - every word as the model gives it; engine latency at most 9 with ``m_axis_tready`` high
       in the dense case

The latency table of the previous section was measured on commit cafc5eb's RTL, before commit
55a0bfe; its replay rows are superseded by the rows above, and the interface document gives the
figures of commit 55a0bfe.

Latency under replays and port resets
-------------------------------------

The interface document's sentence on latency gave 5 and 8, and one cycle more behind a
replayed header, which does not hold when replays or port-reset words come close together. A
scratch copy of the bench measured the cases on commit 1c511fa's RTL (the same as cafc5eb's),
reading ``PERF_LATENCY`` after each and counting the grant latency also from the grant's
registration with a monitor:

.. list-table::
   :header-rows: 1

   * - Case
     - ``PERF_LATENCY`` grant, engine
   * - port 1 reset with N open lines (line sync) while port 0's 1,500-byte line flows
     - 5, 8 + N (N = 1, 2, 4, 8, 16); the grant waits 5 + N when port 0 drains a backlog,
       which the counter does not see
   * - k replayed headers at the start of one burst behind a backlog, k = 1 to 4
     - 5, 9; 5, 10; 5, 11; 6, 11
   * - one port's burst starting with four replays
     - 8, 11
   * - two replays in a burst that also ends a line with two words
     - up to 7, 10
   * - a frame end or a synced line end after a two-word line end
     - 5, 9
   * - a replay takes the read gap, and the next port's burst begins with a two-word line end
     - 6, 10; with 2 or 3 more replays right after it, 8, 12

The interface document now gives these costs and how they add up. Two things of the counter
itself came out: it starts a grant's count when the grant leaves the grant register, so cycles
that a grant waits there in a hold are not counted, and it leaves grant events out from a
port's reset until 16 cycles pass with no grant taken (the register block's own rule, which the
document now states). Neither was changed here.

Consecutive replayed headers and port-reset words take the latencies past 6 and 9. Both come
from error handling or a reset behind a backlog, which the requirements' bounds, given without
contention, do not cover; the document states what holds.

Layout trial of commit cafc5eb
------------------------------

A clean clone of commit cafc5eb with an empty build folder ran ``make grt NUM_CORES=8`` (74
minutes) beside the bench runs. Sign-off's rtl check on its synthesis passed (``signoff run
--only rtl -D stage=1_synth``; 161 of 51,957 compare points rest on random cycles, as its note
says, so it is not a full proof).

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit cafc5eb
     - Release 1.0 (run 29)
   * - synthesis
     - 81,870 cells
     - 80,160 cells (run 22)
   * - placement
     - setup +1.9 ps, hold -12.4 ps on placement estimates
     - setup -0.5 ps, hold -12.5 ps
   * - clock trees and repair
     - setup +8.2 ps, hold +7.9 ps; 4,980 hold buffers inserted
     - setup +9.4 ps, hold +6.6 ps
   * - global routing and repair
     - no overflow, 846,507 um; setup -133.7 ps before the last repair and -110.5 ps after it
       (TNS -7.49 ns), hold +10.0 ps
     - no overflow, 806,030 um; setup +8.2 ps, hold +10.0 ps

Setup is far from met after global routing. A timing report of the stage's database with wires
from a new global route (a scratch session with the flow's layer adjustments, not the stage's
own routes, so the figures differ from the stage's) reads -165 ps, on the CRC loop of every
port: from ``e2_data`` through the CRC XOR tree to ``port_crc_value``, with two wires of 33 to
35 fF (228 ps and 144 ps of slew) inside the XOR tree. The stage's own repair ended on the
arbiter's ``above_last``. On the placed database, the CRC cells sit at x 159 to 210 um and y 50
to 72 um, while ``port_crc_value`` sits at x 105 to 131 um and y 79 to 88 um and the E2
registers at x 104 to 159 um. The output stage now has 6,139 cells over x 49 to 229 um and y 89
to 137 um, and the packer 5,615 over y 86 to 112 um: the engine's north band is fuller than
before, which may be what pushes the CRC away from its registers. That is a reading of one
placement, not a finding, since release 1.0's placement was not measured the same way.
