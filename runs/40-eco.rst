ECO and final stages again on run 38's routed block, with the two sign-off misses of run 39 mended
====================================================================================================

What was run: ``make final NUM_CORES=8`` in the main build folder at commit f4f279d, from
21:50 to 22:52 (62 minutes; the ECO stage 39 minutes, the final stage with the GDS 23). Every
stage stamp up to detailed routing was equal to the committed files', so make started at the
ECO stage and read run 38's routed block (``5_route.odb``) as it stands. ``make lef`` then
wrote the same abstract as the committed one. This final block is the one that run 41's
sign-off judges.

A first start of the stage at 21:40 stopped in the first ECO session on a script fault (the new
clock step looked up the new net by the name it had asked for, and the resizer had made the
name unique); the fault was mended before the run above, and nothing of that start was kept.

Causes found before the run
---------------------------

- Hold at FF (run 39: -2.7 ps from ``scan_in[0]`` to the SI pin of
  ``u_engine/u_out_stage/m_axis_tdata[4]``). The port delays of the flow's constraints count
  from the register whose clock arrives nearest the clock's mean (``at_mean_arrival``), and that
  register is picked when the SDC is read. The ECO sessions read the SDC with the block
  (``load_design``) and the extraction after it, so they picked on estimated wires:
  ``u_engine/e2_state[42]`` for ``clk_core``, whose extracted clock arrives at FF 15 ps after
  the mean. A scratch session on run 38's final block and extraction read the path at
  +12.8 ps that way, and at -2.3 ps with the extraction read first (sign-off: -2.7 ps, counting
  from ``u_engine/e2_frame[14]``; ours from ``g_port[0].u_port_fifo/u_write_sync/q[6]``, 0.4 ps
  apart at FF). The ECO sessions now read the SPEF of each corner and then the constraints
  (``csirx_eco_open`` and ``csirx_eco_constraints`` in ``flow/eco_common.tcl``).
- Slew at three ``reg_clk`` leaf-buffer inputs (run 39: 448 ps). The driving net,
  ``net12335``, is one BUFx12f repeater (``wire12352``, from the routing stage's repair) at
  (115.3, 51.0 um) with 47 fF of wire to four leaf buffers from x 130 to 265 um; the ECO stage's
  own figures listed the three pins before and after its change in run 38, but
  ``repair_design`` leaves clock nets alone and the stage's clock step only looks at register
  clock pins. The new step ``csirx_eco_clock_nets`` splits each clock net with an input over
  272 ps at the slow corner.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 40
     - Run 38 (the same routed block)
   * - before the change (own extraction)
     - setup -14.83 ps (TNS -70.5 ps), hold -2.28 ps (the ``scan_in[0]`` path); 3 pins over
       the slew limit
     - setup -14.83 ps, hold +3.14 ps; the same 3 pins
   * - round 1
     - bus step as in run 38 (7 paths, 9 repeaters removed, 49 nets held); constant-net step
       (one net of 9 loads); clock-net step: ``net12335``, 3 of its 4 inputs (457 ps) behind a
       new BUFx12f at (177.4, 46.4 um); 4 clock leaf buffers; 34 slew misses (6 resized, 26
       buffers); 33 setup endpoints (5 resized, 3 pins swapped); 5 hold buffers. 131 nets
       routed; attempt 1 left 6 violations naming 3 held nets, attempt 2 none
     - the same without the clock-net step; 3 hold buffers; 125 nets, two attempts
   * - round 2 (on the extraction of round 1's block)
     - setup +9.74 ps, hold +0.78 ps before; 2 hold buffers; 4 nets routed in one attempt
     - setup +5.34 ps, hold +0.80 ps before; 2 hold buffers, 4 nets
   * - after the change (own extraction)
     - setup +9.74 ps, hold +6.24 ps; no pin over the slew or capacitance limits; no clock pin
       over 55 ps
     - setup +5.34 ps, hold +6.24 ps; the 3 slew pins

Setup ends higher than in run 38 (+9.74 against +5.34 ps). The worst endpoints are now the
engine's CRC registers (``u_engine/port_crc_value``); which path set run 38's figure was not
looked up, so how much of the difference the new reading of the port delays makes is not
known.

The picture of this final block is ``runs/final40.png`` (``flow/layout_image.tcl``).
