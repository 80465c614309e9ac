ECO stage on the routed block
=============================

What was run: the stage ``5_4_eco`` from the routed database of run 13 (``5_route.odb``), by
the ORFS ``run`` target with 8 threads, the flow's configuration of detailed routing and the
platform's extraction rules: ``flow/eco.tcl`` (edits, legalization, incremental global
routing, DEF and guides), ``flow/eco_route.tcl`` (detailed routing of the changed nets),
``flow/eco_splice.py`` and ``flow/eco_finish.tcl`` (fill, M7 strap ends, closing extraction),
with ``flow/eco_common.tcl``. RTL of commit 438b96c. The steps were run one at a time by hand
while the scripts took their committed form. Between attempts the edits stayed as they are
(their figures below repeated to the picosecond in every attempt); what changed was the set of
nets routed again, the DEF and guides that eco.tcl writes, the routing steps and comments.

Figures before the change
-------------------------

The stage's own extraction (OpenRCX, the platform's rules) of the routed block, with our
functional constraints and scan_en free, reads the same setup and slew misses as sign-off's
run 15, to the picosecond::

    worst slack max -18.17   tns max -80.44      (sign-off: -18.172 ps, -80.44 ps, SS)
    worst slack min -11.25   tns min -36.00      (flow fast corner)
    max slew: the scan_mode loads up to 891.49 ps, the engine net up to 363.68 ps

Its fast corner reads hold 5 ps worse than sign-off's FF (scan_in[0] to
``count[6]/SI``: -11.25 against -5.8 ps), so hold repair against it is on the safe side.

The edits
---------

1. ``scan_mode``: a BUFx12f at the port and eight BUFx4, one for each group of reset
   synchronizers within 20 um of each other in x.
2. Clock leaf nets: the 24 nets with a register or macro clock pin over 55 ps at the slow
   corner; on each, the sinks over 45 ps (6 to 13) moved behind a new buffer of the leaf
   driver's master (BUFx8 or BUFx12), placed at their centre.
3. Port buffers on ``scan_in[18]``, ``[19]`` and ``[20]`` (every other scan input already
   meets one buffer, a hold delay cell).
4. ``repair_design -slew_margin 15 -cap_margin 10``: 12 slew violations, 10 buffers, 2 resized.
5. ``repair_timing -setup -setup_margin 8 -repair_tns 100``: 15 endpoints, 3 cells resized,
   22 pin swaps; the margin was not reached (RSZ-0062).
6. ``repair_timing -hold -hold_margin 6``: 133 endpoints, 53 hold buffers.

After the edits, with the resizer's estimate on the changed nets::

    worst slack max 4.08     tns max 0.00
    worst slack min 6.06     tns min 0.00
    no slew or capacitance violation

Legalization moved 174 new or resized cells (the rest locked), at most 6.1 um. 380 nets
changed pins or places; their wires were removed and incremental global routing gave them
guides.

Detailed routing of the changed nets
------------------------------------

=========  ============================================================  =========================
attempt    setup                                                         result
=========  ============================================================  =========================
1          every net kept its guides from run 13                         1,055,179 violations at
                                                                         30% of iteration 0;
                                                                         stopped
2          only the 380 changed nets kept guides (5,490 guides)          1,055,175 violations at
                                                                         30%; stopped
3          also global_connect of the 169 new cells' supply pins (338    0 violations after 3
           unconnected before), and the 91,753 nets with wires marked    iterations (103, 16, 1, 0)
           special during detailed routing, so that the router takes     in 9 minutes, 4,495 um of
           their wires as fixed shapes                                   new wire; then the router
                                                                         crashed writing its pin
                                                                         access back to the
                                                                         database (signal 11 in
                                                                         dbITerm::setAccessPoint)
4          as 3, but the routing session reads a DEF of the edited       0 violations after 3
           database and a guide file of the changed nets, not the .odb   iterations (97, 16, 1, 0),
                                                                         no crash; but the closing
                                                                         extraction found 4,707
                                                                         resistor segments in
                                                                         place of 833,847: the
                                                                         held nets had lost their
                                                                         wires (and the router had
                                                                         not seen them), and 5
                                                                         engine nets were open
5          held nets as special nets whose wire shapes are copied into   532 violations after
           special wires (1,635,350 shapes of 91,753 nets); the          iteration 0, 30 after the
           router's DEF gives only the changed nets, which               first, then 7 in each of
           eco_splice.py puts into the edited DEF; the 5 engine nets     the next 44; the router
           whose wire incremental global routing dropped after a pin     stopped after 46
           swap that the resizer made and undid are routed again too     iterations and 79 minutes
           (385 nets, 5,542 guides)                                      with 7 M2 shorts
=========  ============================================================  =========================

Iteration 0 takes about 5 minutes per tenth of the die at 8 threads while every net is open
to the router (attempts 1 and 2), and 4 minutes in all with the unchanged nets held as
special (attempt 3); pin access takes 8 minutes.

The seven shorts
----------------

All seven are on M2, each between a net that the stage routed and one that it held (checked
against the guide file of the routed nets; names
as in the router's report, without the escapes; insert_buffer appends a number to the names it
is given)::

    u_engine/partial_out[126]             u_engine/u_out_pack/_00384_             (89.99, 77.63)
    g_port[3].u_port_fifo/net9733         u_read_merge/net20671                   (110.62, 10.64)
    u_read_merge/_179_                    u_read_merge/_251_                      (110.44, 10.60)
    g_port[4].u_port_fifo/_0246_          g_port[5].u_port_fifo/eco_scan_mode_520635  (175.93, 43.78)
    eco_clknet_720645                     g_port[3].u_port_fifo/read_gray_byte[0] (118.62, 34.78)
    eco_scan_mode_120631                  u_regs/net8950                          (55.51, 48.10)
    g_port[0].u_port_fifo/net10356        g_port[1].u_port_fifo/_0251_            (52.48, 41.65)

The held side cannot move, so the router cannot mend them; the held nets named here have to
join the nets routed again (their wires removed and their guides kept) in the next attempt.

The splice step's first version took every entry of the router's DEF, in which the held nets
have no regular wiring, and the last step's extraction then found 5,925 resistor segments;
it now takes only the entries of nets without wiring in the edited DEF (446: the 385 changed
nets and 61 nets of one pin). It was seen to copy a DEF onto itself unchanged and to fail on a
routed DEF that lacks a net of the edited one.

The changed block, extracted
----------------------------

With the corrected splice, the last step read the whole block again (835,146 resistor
segments, as many as before the change but for the new nets), lengthened 204 M7 strap ends,
and wrote ``5_4_eco.odb`` with the seven shorts in it. Its own extraction and timing, flow
corners slow and fast::

    worst slack max +27.89 ps   tns max 0.00        (before: -18.17, -80.44)
    worst slack min -36.81 ps   tns min -1968.73    (before: -11.25, -36.00)
    clock pins over 55 ps at the slow corner: 74    (before: 176)
    max slew: eco_scan_mode_720654/A 466.67 ps, eco_scan_mode_620653/A 462.52 ps,
              eco_scan_mode_220649/A 330.51 ps (limit 320); no other pin over

So the change mends setup and most of the slew, and halves the slow clock pins, but it breaks
hold: the worst endpoints are register-file address pins (``u_merge_ram`` ``raddr_in[0]``
-36.8 ps, ``g_word_ram[1]`` ``waddr_in[3]`` -27.3 ps, port 5's FIFO ``waddr_in[3]`` -14.0 ps)
and registers whose clock now comes through a new leaf buffer (``g_port[7].u_port_fifo``
``port_avail[5]`` -32.7 ps). The new leaf buffers delay the clock of the sinks behind them,
register-file clock pins among them, by more than the resizer's estimate of their input wire
allowed for, and the hold repair ran on that estimate. The scan_mode trunk from the port
buffer (BUFx12f) across the block still reaches its far group buffers at 0.47 ns: it needs
repeaters. Not yet run: any sign-off check on this database (the final stage has not read it).

Where it stands
---------------

The stage is committed as ``make eco`` and is not part of the chain to GDS: the final stage
still reads ``5_route.odb``, so every sign-off figure of this version is run 15's. Next: leave
the register files' clock pins on their leaf nets (or repair hold after the routing, on the
extraction), put repeaters on the scan_mode trunk, route the seven held nets of the shorts
again with the changed ones, then the final stage and a whole sign-off run on the changed
block.

What the stage does not reach: the IR drop at the register files (run 15 points to their own
feed and a denser macro grid, a floorplan change) and the rtl check.
