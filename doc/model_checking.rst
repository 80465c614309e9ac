Model checking
--------------

Two parts of the design carry ordering rules that everything else relies on. The credit
loop between the port FIFOs and the arbiter must never grant a beat that has not been
written or let the byte side overwrite one that has not been read, across two clock domains
and their resets. The engine's context pipeline reads a context ahead of use and writes it
back in two groups, so a beat must never be applied to an old copy. We checked both with
small Murphi models before the RTL was written. The models follow the plan in this
specification and the architecture, not the RTL.

The models are ``model/murphi/credit.m`` and ``model/murphi/context.m``. ``make model``
checks them with rumur (Debian package ``rumur``, version 2025.02.02, installed by the make
target when it is missing), compiles each generated verifier with ``cc -O2 -mcx16`` and runs
it on four threads. It runs outside CI and takes about three minutes with
``make -j4``. Every run states the result it expects, and make fails on any other. Each
model has a ``VARIANT`` constant whose values other than 0 change one thing. Most seed a
fault, and the run passes only when the check meant to catch it fails. Two are
simplifications of the plan that must still pass. Idle fields are undefined (rumur
``undefine``), and reading one is an error, so a value that the plan says is never used is
also checked never to be used.

Credit loop model
~~~~~~~~~~~~~~~~~

The model holds one port in full and the arbiter. On the byte side it has the reset
synchronizer with reset-done as its third stage, the write pointer, the read-pointer
synchronizer and a FIFO of 4 beats, with pointers counting to 8. On the core side it has the
write-pointer and reset-done synchronizers, the G1 read address, the G2 macro output
register, the G3 capture that advances the read pointer the byte side sees, and the station
that carries the available count to the arbiter. The arbiter keeps the beats it has granted
that the station does not yet reflect, grants round robin in bursts of 1 or 2 beats, back to
back, and registers each grant in G0. The hold is chosen freely at every core edge. Port
reset and core reset are asserted at any time and held for at least one core edge. A
second port is reduced to what the arbiter sees of it: an offer of 0, 1 or 2 beats that may
change at every core edge. Power-on starts with every reset asserted and the byte side's
pointers at any value.

Each clock edge is one rule. A stopped byte clock is a run in which the byte rule stops
firing, so every run with a stopped clock is covered. The core clock is 3.6 times faster than
a byte clock, and the model allows a byte edge only after at least one core edge. A sample
of a Gray pointer taken while it changes returns the value before or after the change,
because only one bit moves, so each synchronizer's first stage may lag by one edge. The same
holds for the reset-done bit.

.. list-table:: Credit loop checks
   :header-rows: 1

   * - Check
     - Stated as
   * - no underflow
     - the G2 macro read never finds a slot that holds no written beat
   * - no overflow
     - a byte-side write never lands on a slot whose beat has not been captured
   * - order
     - the beat captured at G3 is the one written at the read pointer's position
   * - no grant in reset
     - a grant to the port is made only with both resets released and reset-done set on
       the byte side
   * - no stale write pointer
     - while the port is ready, the core's synchronized write pointer was written after the
       latest reset
   * - no deadlock
     - a ready port with data in its FIFO is granted within 6 core edges that are not held
   * - unexpected messages
     - no grant reaches a tile still issuing a burst, the read address never passes the
       synchronized write pointer, and the arbiter's credit never goes below zero

Deadlock is checked as a bounded wait rather than as a rumur liveness property. From every
state a reset leads to a grant, so a property of the form "a grant is always reachable"
holds even for an arbiter that starves a port. The bound of 6 is the smallest that passes,
and ``make model`` also runs the bound of 5 and sees it fail. It is one edge of
synchronizer lag, two synchronizer stages and the station, then the other port's burst of
2 beats. At full size the same count is four edges plus the bursts granted to the other
seven ports first, at most 56 beats, which we derived and did not check.

The decisions we had to take for this model are these.

- The second port is abstract because two ports in full did not finish. At a FIFO of 2 beats
  the run passed 51 million states in five minutes without ending. The ports share only the
  arbiter and the core reset, and a free offer shows the arbiter every pattern a real port
  can, so every property checked on port 0 holds for each port. Left out with it are the
  read merge (G4), E0 and everything after G3.
- A reset may be shorter than the 16 cycles that the interface document requires (section
  Clocks and resets). It must see one core edge and may see no byte edge, which covers a
  byte clock stopped during reset.
- The ``csirx_sync`` stages of the write pointer and of reset-done are cleared by the
  core-side port reset, as the wrapper's synchronous reset allows.
- The station takes the available count from the registers before each edge, so it reflects
  reads issued up to the previous edge. The arbiter adds each grant at once and removes each
  read one edge after it is issued.
- The station count is zero while the port is not ready, and the arbiter still gates the
  port's offer with ``port_ready``. The count lags a reset by one edge, so the count alone
  is not enough (variant 7).
- A beat that finds the FIFO full is dropped. The ``eop`` and ``err`` beat that ends an
  overflowed packet is not modelled, and neither are packets, tags or data.

Context pipeline model
~~~~~~~~~~~~~~~~~~~~~~

The model follows beats cycle by cycle from G1 to the packer. Each beat carries its context,
and a burst's first and last beats are marked. The context is read at the move from G1 to
G2 and rides with the burst's first beat through G3, G4 and E0. The merge stage updates the
packet state, the unpack stage the residue and the packer stage the partial word. Each
stage keeps its part for the context named by its tag, and a beat of that context uses it.
When the first beat of another context enters, the stage takes the newest copy of its part
from a later stage, else from the unretired write, else from the copy that rode with the
beat. Group A (packet state and residue) is written back as a burst's last beat leaves the
unpack stage, and group B (partial word) as it leaves the packer. A write takes effect in
the macro at the next edge, and until then it is the unretired write. Every write-back, when
it is issued, replaces the matching copies that have been read or are being read and still
have parts to give. The context's valid bit is set when its group A write takes effect, and
a context that is not valid reads as its reset value.

Each part is a counter of the beats applied to it, so a stale copy shows as lost beats. A
beat that enters a stage must find its context's part equal to the beats of that context
that have passed the stage since the port's last reset. When the pipeline has drained, each
part of each context in the macros must equal the beats sent. A read of a group in the edge
at which its write takes effect returns X, as our macro model does, and a stage that takes
such a value fails the run.

There are two contexts, each the only virtual channel of its own port, with bursts of 1 to
4 beats, back to back or with idle cycles between them. The prefetch runs the full G1 to G4.
A port reset discards the port's beats wherever they are, cancels its unretired writes and
clears its valid bit and any stage tag naming its context. The hold freezes every stage, so
in the model a held cycle is a cycle with no edge, and a port reset applied on its own is a
reset during a hold.

The decisions we had to take for this model are these.

- Each part has one stage (merge, unpack, packer) directly after E0, where the plan puts
  the header and CRC stages ahead of the merge and gives the unpacker and the packer two
  stages each. The windows in which a stale copy can be used have the same form at the
  plan's depths, but they fall at other burst lengths, so the testbench cases sweep burst
  lengths rather than use the lengths found here.
- Group A and group B are written back at every burst's last beat, also when the next
  burst is of the same context.
- For the packet state, the later stage is the unpack stage, whose beat carries the packet
  state to the group A write-back. The packer holds no packet state and no residue.
- A write-back is compared at the edge at which it is issued, against copies in G1 to E0
  and the parts still carried by beats in the merge and unpack stages. A copy in G1 has its
  macro read still to come, and that read would return X, so the copy keeps a flag for each
  replaced group and the read leaves that group alone.
- The valid bit is set by the group A write, the first of the two. A copy read between the
  two writes has a group B that was never written, and the group B write-back replaces it
  before the packer uses it.
- The counters wrap at 8, more than the beats that can be in flight between a read and its
  use. Every value of a context is kept relative to the beats that have left the packer,
  and the two contexts are symmetric (a rumur scalarset). Both reductions leave every check
  unchanged.
- Left out are core reset, a channel change inside a burst and the context read it starts
  at E0, the reread after an ECC correction, the output slot hold, the engine input buffer
  used below 16 pixel lanes, and the data itself.

A ``COMPARE`` constant turns the write-back comparison off, and a ``TRAFFIC`` constant
restricts the traffic to the two ports alternating back-to-back bursts of 4 beats.

Results
~~~~~~~

Run times are for each run alone on four threads, for the verifier and in total with rumur
and the C compiler.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Verifier
     - Total
   * - credit loop, plan
     - 410,864
     - 4,093,185
     - 3 s
     - 9 s
   * - credit loop, reset-done from the second stage (variant 11)
     - 411,065
     - 4,094,079
     - 4 s
     - 7 s
   * - context pipeline, plan
     - 1,446,070
     - 9,729,536
     - 45 s
     - 59 s
   * - context pipeline, no check against unretired writes (variant 2)
     - 1,446,070
     - 9,729,536
     - 50 s
     - 62 s

Two of these results change what the RTL needs.

- Reset-done taken from the second stage of the byte-side reset synchronizer also passes.
  The write pointer is cleared at the first byte edge after release, and with at least one
  core edge between byte edges it has settled in the core's synchronizer before reset-done
  can be seen. The third stage is margin. If byte edges may follow each other with no core
  edge between them, the model fails with a stale write pointer (variant 12), so the margin
  only matters if the clock ratio assumed here does not hold.
- With the write-back comparison in place, the newest-copy check against unretired writes
  never changes a result, and the model passes without it. Any copy that could meet an
  unretired write was already replaced when that write was issued. The RTL may leave the
  check out of the merge, unpack and packer loops, provided the comparison is made when the
  write is issued and not when it takes effect.

Counterexamples
~~~~~~~~~~~~~~~

With the comparison turned off and the traffic restricted, the model fails in 14 cycles,
after 101 states. Port A sends bursts of 4 beats at cycles 1 and 9 (G1), and port B one at
cycle 5.

.. list-table:: Context counterexample, no write-back comparison
   :header-rows: 1

   * - Cycle
     - Event
   * - 8
     - A's fourth beat is in E0
   * - 10
     - A's second burst reads context A at G2 and gets the reset value, because A's first
       burst has not been written back
   * - 11
     - A's fourth beat leaves the unpack stage and the group A write is issued, with packet
       state 4
   * - 12
     - the write takes effect and context A becomes valid
   * - 14
     - A's second burst enters the merge stage. B's beats hold the merge and unpack stages,
       and no write of A is unretired, so the stage takes the copy, with packet state 0
       where 4 is due. Four beats are lost.

With the comparison, the write issued at cycle 11 replaces the copy, which is then in G3. On
free traffic the shortest failure is shorter: a one-beat burst of A, a one-beat burst of B
three cycles later and one of A in the next cycle lose one beat in the same way.

Every counterexample becomes a testbench case. The case for the pipeline runs in the
self-checking testbench, compares every output pixel with the reference model and asserts
the grant and engine latency bounds at every beat.

.. list-table:: Counterexamples and testbench cases
   :header-rows: 1

   * - Run
     - Failure found
     - Testbench case
   * - context, no comparison
     - A, B, A with 4-beat bursts, above
     - two ports alternating back-to-back bursts, each on one virtual channel, for every
       burst length from 1 to 8, RAW10 and RAW8 lines
   * - context, no comparison, any traffic
     - one-beat bursts A, B, A with idle cycles between them
     - the same, with 0 to 8 idle cycles between bursts
   * - context variant 1, merge stage ignores the unpack stage's beat
     - A, B, A one-beat bursts back to back use a packet state one beat old
     - one-beat bursts alternating between two channels of one port and between two ports
   * - context variant 3, port reset keeps its unretired write
     - the old write makes the context valid again after the reset
     - port reset in each cycle around the end of a burst, then a new frame on the same
       channel, which must start from a clean context
   * - context variant 4, macro read undoes a replacement
     - a copy read in the edge its write takes effect is used as X
     - bursts timed so that the next burst of a channel is granted 1 to 6 cycles after its
       previous burst's last beat, with X checks on the output
   * - context variant 5, valid bit set by group B
     - a read between the two writes gets reset values for group A
     - first line after a port reset, with the same channel granted again within 4 cycles
       of its first burst
   * - context variant 6, group B written as the last beat enters the packer
     - the drained context misses the last beat's partial word
     - a line ended by one burst, then idle, then the next line on that channel
   * - credit variant 1, arbiter ignores granted beats
     - a burst granted twice reads a slot not yet written
     - one port trickling beats while another is backlogged, with an assertion that the
       read address never passes the synchronized write pointer
   * - credit variant 9, granted beats removed one edge early
     - credit goes below zero
     - the same run with 1-beat grants back to back
   * - credit variant 10, port reset keeps the arbiter's granted count
     - credit below zero after the reset
     - port reset in each cycle of a burst, then traffic on that port
   * - credit variant 2, hold does not stop G1
     - a beat in the macro output register is overwritten before capture
     - ``m_axis_tready`` low for exactly one cycle at every beat position of a burst
   * - credit variant 3, byte side sees the issued read pointer
     - with the FIFO full, a write lands on a slot whose read is frozen by the hold
     - FIFO filled to 64 beats with ``m_axis_tready`` low, released for one cycle at a time
   * - credit variant 4, no wait for reset-done
     - after a reset with the byte clock stopped, the core takes the old write pointer
     - port reset and power-on with the port's byte clock stopped, then the clock started
       mid-packet
   * - credit variant 6, reset-done not cleared at once
     - the same, through a reset-done left set
     - the same case
   * - credit variant 12, byte edges with no core edge between
     - the same, through a reset-done seen before the cleared pointer
     - no case, because the clock ratio is a requirement of the design rather than a
       behaviour
   * - credit variant 7, arbiter offer not gated by ``port_ready``
     - a grant in the edge after a port reset is asserted
     - port reset asserted in each cycle of an arbitration round, with the port backlogged
   * - credit variant 8, no back-to-back countdown
     - a grant reaches the tile while it still issues a burst
     - one port backlogged alone, granted continuously
   * - credit variant 5, arbiter stays on the last port
     - a ready port waits without bound
     - eight ports backlogged, grant latency per port asserted
