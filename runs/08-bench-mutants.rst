Bench and mutants after the engine's line-end fix
=================================================

``signoff run signoff/csirx.toml --only design,bench,mutants -j 8`` on the content of commit
a517fc4 (eleven bench runs, the engine with a second line-end slot only where a beat makes
two words), with no pending rows.

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        23 of 23 items passed, 185 s
    PASS  mutants      4 of 4 items passed, 996 s
    figures: bench_engine_gbps=142.59 bench_engine_raw8_gbps=142.76 bench_grant_latency_cycles=5 bench_engine_latency_cycles=9

Before the fix the workload read an engine latency of 11 cycles, and the mutants check could
not run while that run failed. Before the bench's lanes and channels runs, a run without the
workload caught 21 of 30 mutants and 12 of 20 in control logic; now 28 of 30 and 18 of 20.

The four survivors, as read from their RTL lines: the output stage's first-word flag losing
its reset and the read merge station's port field resetting to 1 change only fields of a word
that is not valid; the port FIFO skipping start-of-packet beats while dropping needs a packet
start during a drop, which beat packing never makes; the byte side's lane-count receiver
updating every cycle differs only in the few byte clocks after a port reset before
``PORT_CFG`` arrives again, which the interface document does not time. The tool's
equivalence proof did not finish within its time-out on this design, so all four count as
survivors.
