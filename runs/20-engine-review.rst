Engine review: RTL fixes and their runs
=======================================

What was run: the RTL and bench of this version, which answer the findings E1 to E4 of the
design review (Review of the engine as built). ``make bench`` (signoff's lock, design and bench
groups), ``make check-lanes``, the flow's synthesis into a build folder of its own
(``make .../1_synth.odb FLOW_WORK=...``, 4 threads), and signoff's gatesim and rtl checks on
that synthesis (``signoff run signoff/csirx.toml --only gatesim -D flow=... -D stage=1_synth``,
the same with ``--only rtl``). No placement or routing of this RTL has been made.

The bench
---------

The bench can only watch the block's ports: sign-off refuses a bench that reaches into the
design, and the gate-level netlists keep no internal names. So the per-event latency is the
RTL's own counter, ``PERF_LATENCY``, which now leaves out only events with ``m_axis_tready``
low in the 16 cycles before and no longer those near an internal hold. The directed run reads
it after each sequence and fails on a grant latency over 6 or an engine latency over 9, and it
also checks at the ports how late a burst's first word may come after an earlier word, from
the grant bound, the engine bound, the read gaps and one output word a cycle.

Each check was seen to fail on a bad input (copies of the RTL under /tmp, not committed):

.. list-table::
   :header-rows: 1

   * - RTL
     - port-level check
     - ``PERF_LATENCY``
   * - commit e9556ca (before the fixes)
     - fails: frame-boundary headers with corrected bits, 7 cycles against a bound of 6
     - reads 5 and 8, since it dropped events near a hold
   * - this version without the read gap
     - passes (the same output timing)
     - fails: engine latency 10 and 11 against 9
   * - this version with the arbiter waiting two cycles after a gap
     - fails: 9 cycles against a bound of 8 after two line ends
     - 5 and 8

On this version: 12 runs, 24 of 24 items, 248 s. Workload 141.04 Gbps (was 142.59 before the
read gap), RAW8 141.17 Gbps, grant latency 5, engine latency 8. E2 was not reproduced: the
review's sequence passes the model's check of every word's type and error flag on this RTL and
on commit e9556ca, since the line's type and error flag are kept per context; the specification
had said "per port". The directed run's line-end check was first derived from back-to-back
grants, which made it unreachable (6 words in 5 cycles); with the read gaps counted the bound
is 6 for one line end and 8 for two, and the RTL gives 4 and 6.

``make check-lanes``: 12 lanes refused at elaboration, 16 elaborated; with the guard removed
in a copy it reports "12 lanes elaborated" and fails.

Synthesis and gate level
------------------------

Synthesis of this version: 80,245 cells, 15,743 flops, 10,636 um2 of cells before scan (about 5 minutes). The read gap's select of 64 tag entries a tile
accounts for about 1,900 of the cells added since commit 438b96c (78,358). The gatesim check, on the synthesis one step before the settings of commit 66cd7c0 (only
``e2_end_due`` kept apart), passed 24 of 24 items in 763 s: all 12 runs from three random starts and from all ones, on the
synthesized netlist (the check's final view was the same synthesized database, since this RTL
has no layout yet).

rtl check
---------

``signoff run --only rtl`` on this version's synthesized netlist decides in about 8 minutes
(the RTL read takes about a minute and 1.2 GB since the step tables are read as multiplexers;
in run 15 the read was killed at 26 GB). Three syntheses were compared in turn:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - registers that differ
     - registers without a partner
   * - step tables as multiplexers
     - 1,008 (behind ``seq_state``, recoded one-hot)
     - ``e2_end_due``
   * - and state registers as written
     - 26 (RTL of commit 7ad3ffb), 17 (this RTL)
     - ``e2_end_due`` (merged with ``e2_end_follows``, equal at 16 lanes)
   * - and the two line-end registers kept apart
     - 17
     - one bit of ``read_done`` (merged with ``read_gray``, as the crossing list states)

The 17 are ``e2_components``, ``e2_end_due``, ``e2_end_follows``, ``e2_extra``,
``e2_line_end`` and eight ``e2_state`` bits, with ``e2_components[3]`` unmatched, and 16 FIFO
write enables (behind the new ``head_gap``) stay undecided. Whether they differ in fact or
through one more change that synthesis made has not been found; the gate-level bench passes on
the same netlist. The check was not run alone on the machine, as it will be on the routed
block.

Mutants
-------

``make mutants`` in a clean clone of commit 66cd7c0 (the CI run of this version): lock,
design, bench (24 of 24), coverage (99.0% of lines, 1,210 of 1,222; 99.0% of branches, 568 of
574) and mutants pass. 29 of 30 mutants are caught and 18 of 20 in control (bars 26 and 14),
one of each proved equivalent by the tool (``port_first`` without its reset is no longer among
the survivors). The survivor in the byte-side lane-count receiver of run 15 is now caught by the
directed run (a port's first burst 4 byte clocks after its reset, before ``PORT_CFG`` is sent
again). For the three that survive we have written arguments, not proofs:

- the west merge station's ``station_port`` reset to 1 (survivor 14): the station reloads at the
  first edge after reset while ``station_valid`` is 0, and the engine uses ``in_port`` only with
  a valid beat or as a read address whose data no valid beat uses.
- ``~beat_sop`` stuck at 1 in ``skip_beat`` (95): ``dropping`` is set only by a dropped beat that
  is not its packet's last and cleared by that last beat, so a first beat never arrives while it
  is set.
- ``head_port_long`` stuck at 1 (109, new): it matters only for a beat whose packet is already
  being discarded.
