Hand-off 10c: the views of run 10c, and how a new user reads them
=================================================================

The hand-off views were built from run 10c's final database
(``runs/route-10.rst``) and read back in fresh OpenROAD sessions as a new user
would. Run 10c is **not signed off**: sign-off gives it SIGNOFF FAIL on one
hold endpoint at FF (-2.0 ps, an SRAM read enable in the in-flight table), and
the README and ``signoff/pending`` list it. The views carry that miss with them.

How the views were made
-----------------------

In run 10's build folder, at commit 4f09c2c (the hand-off scripts are the same
as at the later commits), on four threads:

.. code-block:: text

   make handoff-views HANDOFF_RUN=route-10c HANDOFF_THREADS=4

It took 14 minutes, with the post-route repair of run 11 running beside it. No
session of the views printed a warning (the kit's own STA-1212 notes on its
libraries are suppressed). Each Liberty corner was written in a session of its
own.

Manifest (excerpt)
------------------

.. code-block:: text

   Dromore-LBS hand-off manifest
   run: route-10c
   commit: 4f09c2c87d22 (the scripts that wrote these views)
   written: 2026-12-24 18:38 UTC
   source database: /work/r10/build/flow/results/asap7/dromore/base/6_final.odb, sha256 b8adf096e2a22862f22a482588893c8b71b49e6b055851c3d18d16c6e7a9e080
   sign-off report: build/signoff/dromore/report.json, verdict SIGNOFF FAIL, read this database
   The three SPEF files hold the same extraction: the kit has one set of extraction rules.
   
           size  sha256            file: what it is
      163519438  b81328d79a55eb7e  dromore.gds: GDS of the block, standard cells merged
         107301  e279d0dc1a51fe9f  dromore.lef: abstract LEF: outline, pins, obstructions (write_abstract_lef -bloat_occupied_layers)
      228782877  b8adf096e2a22862  dromore.odb: routed database (OpenROAD), the final stage's
       23665976  41dc35f9546721ad  dromore.pg.v: gate-level netlist with VDD and VSS pins
       20294804  02f93fce04510164  dromore.v: gate-level netlist without supply pins
         399690  97187323a27d6fab  dromore_FF.lib: timing model at the kit's fast views (FF), functional mode
      173696226  f56a12ff9a0aa22b  dromore_FF.spef: parasitics for the fast corner
         400378  95da75d948855835  dromore_SS.lib: timing model at the kit's slow views (SS), functional mode
      173696226  f56a12ff9a0aa22b  dromore_SS.spef: parasitics for the slow corner
         399890  f9076cb4e46bfb9f  dromore_TT.lib: timing model at the kit's typical views (TT), functional mode
      173696226  f56a12ff9a0aa22b  dromore_TT.spef: parasitics for the typical corner
            213  45485c3a3cde6d82  ir/func_worst.txt: IR analysis output
          43726  498303e11ef82633  ir/ir-func.png: drop map at the peak functional load (sign-off's ir check)
          17610  df92889ce5f24604  ir/ir-shift.png: drop map at the shift load (scripts/shift_ir.tcl)
           1280  c54f6aaade8d81df  ir/summary.txt: static IR drop per rail at the functional and the shift load
       17369606  b102949a0b01967b  ir/shift/VDD.voltage.csv: IR analysis output
       17369548  80390679d87b3d20  ir/shift/VSS.voltage.csv: IR analysis output
             37  49080431878694a3  ir/shift/annotation.txt: IR analysis output
            754  b479e5d7148d16fb  ir/shift/power.txt: IR analysis output
           7779  dc5060e91c537378  ir/shift/shift_ir.log: IR analysis output
            404  a0ff7059887f0328  ir/shift/summary.txt: IR analysis output
           4353  d2c3d0daae919def  scan/scan_chains.csv: chain table as CSV (scripts/scan_table.py)
         958611  f1174dd560092c0e  scan/scan_map.json: chain and stagger-group map (flow/scan_map_final.tcl)
           8208  2e25d591544b9438  scan/scan_table.rst: chain and group tables (scripts/scan_table.py)
         276298  766baf6470abdd66  sdc/capture.sdc: capture mode, as sign-off reads it, written out with every value resolved
         276292  adb6251f94de1c35  sdc/func.sdc: functional mode, as sign-off reads it, written out with every value resolved
         298478  2f47fb88c1207585  sdc/shift.sdc: shift mode, as sign-off reads it, written out with every value resolved
            595  777d5ea6563cffe9  sdc/source/capture.sdc: capture mode, the constraints file sign-off reads
           1756  ebd3bd73c3e9635c  sdc/source/core_ports.sdc: port budgets against clk, sourced by func.sdc and capture.sdc
            584  b78ad515d3074ac7  sdc/source/electrical.sdc: port drive, load and derates, sourced by every mode
            566  80fcd8fa7c994cca  sdc/source/func.sdc: functional mode, the constraints file sign-off reads
           2664  967b8d1dcfe8b831  sdc/source/shift.sdc: shift mode, the constraints file sign-off reads
           9003  9ac5020a5d1bf712  sdc/source/shift_port_groups.tcl: shift clock of each functional port, sourced by shift.sdc
         113649  64466af66d5a1283  trial/blackbox_FF.log: black-box trial log
         113666  5ce6f481faac8ff9  trial/blackbox_SS.log: black-box trial log
         113661  da6c3d2c24b3a97f  trial/blackbox_TT.log: black-box trial log
           1806  1c298da0a161a1d5  trial/dromore_top_FF.v: black-box trial log
           1806  1c298da0a161a1d5  trial/dromore_top_SS.v: black-box trial log
           1806  1c298da0a161a1d5  trial/dromore_top_TT.v: black-box trial log
           9108  7fe92a57a82cacaa  trial/summary.txt: the black-box trial: what a fresh session read and did not read

IR results
----------

``ir/summary.txt`` of the hand-off: the functional load is sign-off's, the shift
load is ``scripts/shift_ir.tcl`` on the shift simulation's activity.

.. code-block:: text

   functional load: 132.8 mW, sign-off's power check (peak functional window), from build/signoff/dromore/report.json (the same database)
     func VDD worst drop 13.65 mV (1.951%) at (71.874, 256.770) on M1, macro_clock_leaf_6/VDD; 335813 nodes
     func VSS worst drop 14.55 mV (2.079%) at (6.340, 241.584) on M1, u_inflight/g_bank\[0\].u_ram/u_macro/VSS; 335813 nodes
     sign-off ir drop/VSS pass: 2.0793 % (at most 2.4), 14.6 mV at u_inflight/g_bank[0].u_ram/u_macro (6.34, 241.584)
     sign-off ir drop/VDD pass: 1.9506 % (at most 2.4), 13.7 mV at macro_clock_leaf_6 (71.874, 256.77)
   shift load: 16.400 mW, all 32 chains shifting the simulation's random data, four groups 2.5 ns apart at 100 MHz (build/checks/final/shift/shift.vcd, 3020.0 to 3120.0 ns)
     shift VDD worst drop 1.91 mV (0.273%) at (71.874, 252.450) on M1, clkbuf_3_7_0_clonenet_1_u_flow_table1\/g_pending\[7\].write_clock/VDD; 335813 nodes
     shift VSS worst drop 1.61 mV (0.231%) at (207.306, 241.920) on M1, u_inflight/g_bank\[7\].u_ram/eco_clock_buffer_932670/VSS; 335813 nodes
     shift_ir: PASS shift load 16.400 mW over 3020.0 to 3120.0 ns of shift.vcd, VDD 0.273%, VSS 0.231% at the load (limit 2.4%, which is 3% at 1.25 times the load)
   handoff_ir: PASS both loads within 2.4% per rail at the load (3% at 1.25 times)

Drop maps: ``ir-func-10c.png`` and ``ir-shift-10c.png`` in this folder.

The black-box trial
-------------------

``make handoff-trial`` read, for each corner, the LEF, the Liberty view and a
wrapper netlist of one instance, then ``sdc/func.sdc``. What it read and did not
read, at SS (TT and FF the same apart from the figures):

.. code-block:: text

   handoff_blackbox: SS lef: macro dromore, class BLOCK, 220.32 x 260.82 um, 660 signal pins, supply pins VSS VDD, 15 obstruction boxes
   handoff_blackbox: SS liberty: cell dromore_SS/dromore, 670 ports and buses
   handoff_blackbox: SS netlist: dromore_top linked, 1 instance, 660 ports
   handoff_blackbox: SS pins: 662 pins in the Liberty view; in the LEF only: 0 ; in the Liberty only: 2 VDD VSS; directions that differ: 0 
   handoff_blackbox: SS pins: the Liberty view gives the supply pins VDD VSS as plain input pins, not pg_pin groups; the wrapper leaves them unconnected
   handoff_blackbox: SS sdc: 678 commands read, 1305 refused, 1305 of those read again without -reference_pin
   handoff_blackbox: SS sdc refused 717: set_input_delay -reference_pin: STA-0130
   handoff_blackbox: SS sdc refused 588: set_output_delay -reference_pin: STA-0130
   handoff_blackbox: SS timing: clocks clk
   handoff_blackbox: SS timing: worst max slack -417.1 ps, u_dromore/cpl1_ready to cpl1_ready
   handoff_blackbox: SS timing: worst min slack -395.1 ps, scan_in[23] to u_dromore/scan_in[23]
   handoff_blackbox: SS timing: ingress in: setup slack 589.6 ps, hold slack -358.0 ps
   handoff_blackbox: SS timing: ingress ready out: setup slack -101.1 ps, hold slack 579.3 ps
   handoff_blackbox: SS timing: completion in: setup slack 677.4 ps, hold slack -364.1 ps
   handoff_blackbox: SS timing: completion ready out: setup slack -417.1 ps, hold slack 898.6 ps
   handoff_blackbox: SS timing: dispatch out: setup slack -211.4 ps, hold slack 534.6 ps
   handoff_blackbox: SS timing: dispatch ready in: setup slack 578.4 ps, hold slack -360.0 ps
   handoff_blackbox: SS timing: scan_in: setup slack 837.9 ps, hold slack -395.1 ps
   handoff_blackbox: SS timing: scan_out: setup slack none ps, hold slack none ps
   handoff_blackbox: SS timing: rst_n: setup slack 1548.1 ps, hold slack none ps
   handoff_blackbox: SS timing: 341 inputs with a timed path, 24 without ({cpl0_data[0]} {cpl0_data[1]} {cpl0_data[2]} {cpl0_data[3]} {cpl0_data[4]} {cpl0_data[5]} {cpl0_data[6]} {cpl1_data[0]} ...)
   handoff_blackbox: SS timing: 176 outputs with a timed path, 118 without ({dsp0_data[0]} {dsp0_data[1]} {dsp0_data[2]} {dsp0_data[3]} {dsp0_data[4]} {dsp0_data[5]} {dsp0_data[6]} {dsp0_data[7]} ...)
   handoff_blackbox: SS done
   handoff_blackbox: SS messages of the tools, by kind, with the first of each:

As with run 8's views, the 1,305 port delays of the written SDC name a register
clock pin inside the block as reference, which a black-box session does not
have (STA-0130); the trial reads them again from the ``clk`` pin, so the slacks
above count the clock insertion against the budgets (see
``doc/integration.rst``). The Liberty views give VDD and VSS as plain pins.
The chain table (``scripts/scan_table.py``) passed on the map and is in
``doc/integration.rst``.
