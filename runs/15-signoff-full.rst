Whole sign-off run on the routed block, before the ECO stage
============================================================

What was run: ``signoff run signoff/csirx.toml -j 5 --record`` (signoff 1.6d), every check in
one run, on the routed block of run 13 (``6_final.odb``, ``6_final.gds``, ``6_final.v``; RTL of
commit 438b96c, flow of commit 3592210). It took 58 minutes. It wrote the first
``runs/signoff.csv`` (17 figures). Verdict::

    SIGNOFF FAIL csirx (not signed off): 22 passed; failed: rtl; open: ir, drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================  ==========  ===============================================================
check                   result      figure or finding
======================  ==========  ===============================================================
lock, design            pass
size                    pass        78,358 cells after synthesis
structure               pass        18 listed unread inputs
equiv                   pass        compared with scan_en = 0 and scan_mode = 0
crossings               pass        5 of 5
lvs                     pass        register files as black boxes; metal traced to cell pins
bench                   pass        23 of 23
gatesim                 pass        22 of 22, synthesized and final netlists
coverage                pass        3 of 3
mutants                 pass        4 of 4
placement, grid         pass
macros, power           pass        170.98 mW
parasitics, corners     pass
routing                 pass        6 of 6, 520 mm of wire
exceptions, sdc,        pass
constrained
goals                   pass        5 of 5
rtl                     **error**   yosys (read_slang) killed by the kernel's out-of-memory killer
                                    at 26 GB, beside the run's own parallel checks and one
                                    exploratory OpenROAD session of the ECO work
slack                   open        setup -18.2 ps (func, SS), hold -1.7 / -2.4 / -5.8 ps
                                    (SS / TT / FF) on scan_in paths; both modes
electrical              open        52 to 58 pins over 0.32 ns a corner (scan_mode net); three
                                    scan inputs with no port buffer
clocks                  open        66 of 15,690 clock pins over 60 ps at TT, worst 137.6 ps
ir                      open        VDD 2.57%, VSS 2.27% at port 7's east FIFO macro
drc                     open        46 markers of V7.M7.EN.1 at the M7 supply straps' south ends
antenna, frozen,        n/a         the kit has no antenna rules; nothing frozen, no hardened
levels, rebuilt,                    block, no rebuilt view, no planted fault; the record was
faults, record                      written, not compared
======================  ==========  ===============================================================

The open items are the rows of ``signoff/pending`` at that commit. The rtl check did not get to
compare: its failure is a memory clash on this machine, not a finding about the netlist, and
it is run again in the next whole run with nothing else beside it.

Seen in the logs of this run: the slew misses are all on one net, ``scan_mode``, which runs
from its port at the west edge to the test bypass inverter (``_5_``) of every reset
synchronizer, 26 pins across the block and 47 fF of wire, with no buffer; the flow's repair
left it alone because the functional constraints hold ``scan_mode`` at 0. The clock-pin slew
misses are the far sinks of 24 leaf nets (CTS leaf buffers BUFx8 and BUFx12, 6 to 13 sinks,
some of them register-file clock pins up to 240 ps at SS).

The supply drop, read from this run's ``ir/VDD.voltage.csv``: the worst nodes are all
register files, each at its centre; standard cells stay under 0.9% everywhere, also next to
the worst macro. Over the 2% limit: port 7's east FIFO macro (``u_ram_low``) 2.57%, port 4's
2.09% and port 1's 2.06%; the other ``u_ram_low`` macros read at most 1.91%, the
``u_ram_high`` ones at most 1.72%, the context macros (2.5 mW each) at most 1.96%. That points
to each macro's own feed (its M4 supply stripes meet only the M5 straps that cross it, at the
5.4 um pitch of the core grid) rather than the upper mesh; the drop was not read layer by
layer. The macro power is the specification's (1.5 mW for a 64x64 register file).
