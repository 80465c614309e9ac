Opaleye-CSIRX design review
===========================

The plan was reviewed before design work by readers who had no part in it, and again later
from the requirements and the plan alone. Each fault below was shown with a concrete failing
case, the plan was changed, and the last column names the bench run (``+test=NAME`` of the
top-level bench), model or flow run that covers it. The runs' results are in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Context written back one cycle after its last beat leaves the merge stage, while the
       unpacker and packer still hold newer residue and partial word. Two ports alternating
       8-beat bursts of RAW10 resume each line from a copy three to four beats old.
     - high
     - Context split into group A (packet state and residue) and group B (partial word),
       each updated in its own stage, written back as the context's last beat leaves that
       stage and forwarded stage to stage.
     - ``unpack`` (eight ports alternating bursts mid-line on RAW10, RAW12, RAW14 and RAW8);
       the context pipeline model
   * - R2
     - Context prefetched at G1 to G4 while the same context still has beats in the engine.
       One port granted twice in a row merges with a copy missing up to three beats.
     - high
     - The newest-copy check is made at each stage as a beat of another context enters,
       against later stages and unretired writes.
     - ``context`` (one port alone; channels A, B, A inside one burst); the context pipeline
       model
   * - R3
     - Each channel change inside a burst cost a bubble, so four frame-boundary short packets
       in one burst put the next port's first beat 9 cycles after its grant.
     - high
     - The context read starts at E0 from the header's raw channel bits; a bubble only when
       ECC changes those bits or the prefetch used a stale channel.
     - ``context`` (frame boundaries on two and four channels per port); grant latency from
       ``PERF_LATENCY`` in ``workload``
   * - R4
     - A beat that completes one word and ends a line makes two output words, pushing later
       words of the round to 9 or 10 cycles.
     - medium
     - A line's last beat ends the line in its own slot, and the output stage queues the
       second word (see E1).
     - ``unpack`` (RAW8 and RAW12 lines leaving 1 to 15 components at every burst position);
       engine latency from ``PERF_LATENCY`` in ``workload``
   * - R5
     - Below 16 pixel lanes the 8-bit types and RAW10 overflow the residue and the window,
       and the engine rate cannot reach 128 Gbps on them.
     - medium
     - Unpacker input stall below 16 lanes behind a burst-deep buffer at the engine input;
       the engine rate is measured on RAW12 to RAW16 and the 8-bit rate stated per lane count.
     - ``unpack`` (every data type at the design's pixel-lane count); ``workload`` (RAW8
       backlog)
   * - R6
     - The hold stopped the read stations but not the read-address registers, and the macro
       kept reading while held, so beats of a held burst were lost or overwritten.
     - high
     - G1 read address and read enable under the hold's clock gate, and ``ren_in`` gated by
       the hold in the same cycle.
     - ``backpressure`` (``m_axis_tready`` low for one cycle at every beat position, long and
       toggling lows)
   * - R7
     - A stopped byte clock leaves the byte side uncleared: at power-on the core reads an
       unknown write pointer, and a register access to that port never completes.
     - high
     - The core holds a port in reset until reset-done arrives from its byte side; counters
       in the core and register domains; configuration taken at SoT; ``reg_ack`` never waits
       for a byte clock.
     - ``stopped_clock``; the four-state run (``make xcheck``) with a stopped byte clock; the
       credit loop model
   * - R8
     - A port reset during a long tready-low hold: clock-gated registers get no edge, so the
       core sees beats that do not exist and the next frame inherits old state.
     - medium
     - Beats carry their port, and a port reset discards them and their write-back; see
       also case S4 below.
     - ``port_resets`` (each port reset inside a tready-low window, then an access in its
       first cycle)
   * - R9
     - The south band does not fit at 240 um, and the estimate left out the scan-flop swap.
     - medium
     - Every flop counted at its scan flop's area; macros back to back at tile boundaries.
     - ``scripts/check_floorplan.tcl`` in CI; the placement records under ``runs/``
   * - R10
     - The output bus was planned on M4 and M6, which are horizontal in ASAP7, for a run to
       the north.
     - medium
     - Output and read buses north on M5 and unreserved M7.
     - the bus plan document and its comparison ``make bus-report``: three
       segments exceeded their planned runs on run 02's placed database (older netlist) and
       four of seven on run 13's routed block; the report passes on run 27's final block
       (run 28), misses one path on run 31's (run 32: a third repeater on a path of port 4's
       tile station to the east merge station, hold delay cells that the ECO stage's slew
       repair used as wire repeaters) and passes on run 33's, where that repair uses buffers
       only (run 34)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Ports A and B alternate 4-beat bursts on one channel each. A's next context is read
       before A's write-back retires and used after it has retired, so no stage or pending
       write matches and the old copy is used.
     - high
     - Every write-back is compared with each context copy that has been read or is being
       read but not yet used, and a match replaces the copy.
     - ``context`` (two ports alternating short bursts); the context pipeline model, which
       finds this case when the comparison is switched off
   * - S2
     - Two configuration writes while a byte clock is stopped toggle the request twice, so
       the byte side takes nothing and runs with the default lane count.
     - high
     - The byte side returns the toggle; the register side holds the sent value until it
       returns and then sends the latest value; both resend after either side's reset.
     - ``stopped_clock`` (lane counts 4 then 2 written while stopped)
   * - S3
     - Reset-done stays high from before a core reset while the byte clock is stopped, so
       the core accepts a stale write pointer after the reset.
     - high
     - Reset-done is an extra final stage of the byte-side reset synchronizer, cleared
       asynchronously by either reset.
     - ``stopped_clock`` (beats left behind a stopped clock must not come out after a core
       reset); the credit loop model
   * - S4
     - A port reset during backpressure opens the shared stages' clock gates, so another
       port's beats advance into a stopped output and are lost.
     - high
     - Only the core reset opens shared gates; a port reset is latched and its beats are
       discarded when the pipeline moves again.
     - ``port_resets`` (port resets inside tready-low windows with other ports' traffic)
   * - S5
     - A RAW10 line of 4208 pixels fills exactly 329 beats, so the last word leaves before
       the CRC in beat 330 is checked and a bad line is reported as good.
     - medium
     - The last word is sent only after the CRC; a full word that has left is followed by a
       word with no bytes kept, ``m_axis_tlast`` and the error flag.
     - ``errors`` (that line with a bad CRC)
   * - S6
     - A port whose byte clock never runs, simulated from a random start: its reset-done
       stage was cleared by the AND of the raw reset and the byte-side synchronizer's
       output, which can start low and never fall, so simulation (an asynchronous clear
       acts on its edge) keeps a random reset-done of 1. The core then reads the port's
       FIFO from random pointers and counts header errors for it. Silicon, whose clear is
       level-sensitive, is not affected; gate-level runs from random starts are.
     - low
     - Reset-done is the last stage of a three-stage reset synchronizer cleared by the raw
       resets alone, one byte-clock edge behind the byte reset.
     - ``stopped_clock`` from three random starts and from all ones (Verilator
       ``+verilator+rand+reset``), run by hand as listed in the run records; the
       sign-off gate-level check repeats it on the netlists

Review of the engine as built
-----------------------------

The built engine departs from the plan in three ways (context read at E0, packet state per
port in flops, no burst-deep buffer below 16 lanes), and a third review of those departures
found four faults. The bench sees only the block's ports, because sign-off refuses a bench
that reaches into the design, and the flat netlists keep no internal names. So the per-event
latency is measured by the RTL's own counter (``PERF_LATENCY``, the largest grant and engine
latency of any event, with only events after ``m_axis_tready`` was low left out), which the
bench reads after each directed sequence and holds to the bounds of 6 and 9 cycles, and the
bench also checks the spacing of output words at the ports against what those bounds allow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A line end that makes two output words takes a second slot, and two such slots stall
       the next port's beat in the input buffer: its word came out 10 cycles after E0
       (bound 9). ``PERF_LATENCY`` dropped every event near an internal hold, so neither
       latency figure saw it.
     - high
     - The packer makes both words in the line end's own slot, and the output stage queues
       the second one (three entries, two writes a cycle). A burst that ends a packet is
       followed by one empty read slot, and on a port with line sync every burst that ended
       a packet, so the queue has caught up before the next burst. ``PERF_LATENCY`` leaves
       out only events with ``m_axis_tready`` low in the 16 cycles before.
     - ``directed`` (the review's three-port case, a frame end after a two-word line end,
       one-beat two-word line ends behind a burst's line end, ``PERF_LATENCY`` read after
       each); ``workload`` figures from ``PERF_LATENCY``
   * - E2
     - Under line sync a line spans interleaved packets of several channels, and a
       per-port data type and CRC flag would send VC0's held word with VC1's type and no
       error flag.
     - medium
     - Not reproduced: the line's data type is kept per context in group A and the error
       flag per context in group B; the specification had said "per port" and now says
       where each is kept.
     - ``directed`` (line sync on VC0 and VC1 of one port, interleaved, a bad CRC on VC0,
       every output word's type and error flag against the model)
   * - E3
     - At 12 pixel lanes, residue passes fill the two-entry input buffer while another port's
       grant is in flight, and its first beat reaches E0 at grant + 7 (bound 6).
     - low
     - ``PIXEL_LANES`` other than 16 is refused at elaboration, and the specification states
       that 16 is the only built value.
     - ``make check-lanes`` (12 refused, 16 elaborated; seen to fail with the guard removed)
   * - E4
     - Frame-boundary headers FE VC0, FE VC1, FS VC0, FS VC1, each with one corrected bit
       outside the channel bits, were each replayed, and the next port's first beat reached
       E0 at grant + 9 (bound 6).
     - low
     - A header is replayed only when the correction changed a channel bit, or the type or
       word count of a long packet, so a short-packet header replays only for a channel bit
       (see Q3).
     - ``directed`` (corrected bits in data-type, word-count and ECC bits of those headers,
       and the same burst with clean headers)

Review of the line-end output queue
-----------------------------------

Making a line end's two words in its own slot and queueing the second at the output (with the
read gap kept only after a burst that ends a packet) changed the architecture, so it was
reviewed from the requirements, the specification and the RTL by a reader who had no part in
it. Each case below was run on a scratch copy of the bench against the change and against the
commit before it (run 36).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Port 0, behind a backlog: a long RAW8 line, then a RAW8 packet of WC 26 on channel 0
       whose header has one corrected bit in its word count, data type or channel, then a
       frame end and a frame start, in one 4-beat burst. The replay leaves the line end
       waiting at E0 and stamps the frame end a cycle early, and the line end's second word
       delays it once more: engine latency 10 (9 before the change).
     - high
     - A header that will replay raises the front end's hold as it moves to E1, so the beat
       behind it waits in the front end. The case reads 9.
     - ``directed`` (the case with a clean header and with each of the three corrected bits,
       ``PERF_LATENCY`` read after each)
   * - Q2
     - Port 1, with line sync and one open line, is reset while port 0 drains a backlog of
       two-word line ends, frame ends and frame starts. The word that ends port 1's line
       takes the engine's slot from a waiting beat, which then adds to a queued second word:
       engine latency 10 at 14 of 21 reset times (9 before the change).
     - medium
     - None. A port reset behind another port's backlog is contention, outside the
       requirements' bounds; the interface document gives the cost of each port-reset word
       and says that the costs add up.
     - run 36's scratch cases
   * - Q3
     - Frame ends and frame starts of one port's burst with a corrected channel bit each:
       the replays add up (two replays: engine latency 10, the next port's grant latency 7).
       The same before the change.
     - medium
     - None. Consecutive corrected headers behind a backlog are error handling under
       contention; the interface document gives the cost of each replay and how they add up.
     - run 36's scratch cases
   * - Q4
     - A port reset that ends 16 open lines while another port streams from a backlog: engine
       latency 23 to 24, the same before the change.
     - medium
     - None, as Q2; the interface document gives 8 + N for N port-reset words.
     - run 36's scratch cases

