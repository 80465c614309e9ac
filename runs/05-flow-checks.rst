Checks of the flow seen to fail
===============================

Each check that stops the flow, and the floorplan check script, was run once on a damaged
input to see it fail. The inputs were copies of the placed database of run 03 and of its
floorplan; the damage was made by short scripts under ``build/flow-checks/``, which are not
kept.

Constraints
-----------

``csirx_check_constraints`` (``flow/checks.tcl``, run after the scan swap) reads the
constraints again and stops on any warning. Once with an exception on a port that does not
exist, and once with the register port's output delays left out:

::

    [WARNING STA-0366] port 'p8_rst_n' not found.
    [ERROR FLW-0941] Constraints: 2 problems in build/flow-checks/bad.sdc, first: [WARNING STA-0366] port 'p8_rst_n' not found.

    [ERROR FLW-0941] Constraints: 1 problems in build/flow-checks/unconstrained.sdc, first: Warning: There are 33 unconstrained endpoints.

A first attempt removed the output delay with ``unset_output_delay`` after the full
constraints had been read, and the check passed, because the delay that the port budget sets
was not removed and ``reg_ack`` stayed constrained (its report showed the 2,000 ps budget).
The check itself was right; the damage had not taken.

Supplies
--------

``csirx_check_supplies`` checks that every supply pin is on its net and runs
``check_power_grid`` on VDD and VSS. One flop's VDD pin was disconnected, and
``global_connect``, which the check calls first, was made a no-op for this run so that it
could not connect the pin again:

::

    disconnected VDD of g_port\[0\].u_beat_pack/beat\[0\]$_DFF_P_
    [ERROR FLW-0945] Supplies: 1 supply pins are not on a supply net

The grid check was also met for real while the flow was being written: the first grid
build checked every instance, and the tie cells that ``repair_tie_fanout`` leaves over the
macros before placement failed it (``PSM-0069 Check connectivity failed on VDD``). The check
after the grid now holds only fixed instances to the grid (``check_power_grid
-floorplanning``), and the one after detailed placement holds every instance.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` on a copy of the placed database in which one context macro
was turned to S (R180), one pin moved to the east edge on M4, and a VDD shape drawn on a
reserved M7 track:

::

    MISS: u_engine/u_ctx_store/g_word_ram\[0\].u_word_ram/u_macro stands in R180
    MISS: g_port\[3\].u_beat_pack/_1052_ lies within the keep-out of u_engine/u_ctx_store/g_word_ram\[0\].u_word_ram/u_macro
    MISS: 1375 more cells lie within macro keep-outs
    MISS: port 3: p3_rx_byte_hs[7] is not on the south edge on M5
    MISS: port 3: pins out of order or off the even pitch (0.576 against 127.012 um)
    MISS: VDD has an M7 shape at x 19.200 to 19.232 on a reserved track
    check_floorplan: 8 misses in build/flow-checks/bad.odb

It exits with 1. On the undamaged database it exits with 0. On run 02's database it misses
only on utilization (67.8%).

Macros
------

``csirx_check_macros`` on the same damaged copy (the turned macro had also been released from
FIRM to PLACED):

::

    [ERROR FLW-0943] Macros: 3 faults, first: u_engine/u_ctx_store/g_word_ram\[0\].u_word_ram/u_macro is PLACED

Taps
----

The row rule at the end of ``flow/taps.tcl``, run on the tap stage's database after the 12
taps between the end caps of the bottom row were removed:

::

    removed 12 taps from row ROW_0
    [ERROR FLW-0951] taps.tcl: 1 rows have sites over 25 um from a tap

Not seen to fail: the scan swap's count of flops left without a scan twin, which only a flop
type outside ``DFFHQN``, ``DFFLQN`` and ``DFFASRHQN`` would trip.
