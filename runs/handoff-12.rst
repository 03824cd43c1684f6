Hand-off 12: the views of release 1.0, and how a new user reads them
====================================================================

The hand-off views were built from run 12's final database
(``runs/route-12.rst``), which gives SIGNOFF PASS, and read back in fresh
OpenROAD sessions as a new user would.

How the views were made
-----------------------

In run 12's clean checkout, after ``make signoff`` had ended, with the
hand-off scripts of commit 0d7ab5f pulled in (no flow stage reads them), on
four threads beside a sign-off run on eight:

.. code-block:: text

   make handoff-views HANDOFF_RUN=route-12 HANDOFF_THREADS=4

It took 13 minutes and printed no warning of its own. Each Liberty corner, and
the boundary SDC of that corner, was written in a session of its own. The
manifest script found all 43 files (``handoff_manifest: PASS``).

After the release commit (46b5a5b, tagged v1.0) was pulled into the same
checkout, ``make handoff HANDOFF_RUN=route-12 HANDOFF_THREADS=8`` ran as one
command: it found every flow stage up to date, redid none, and wrote the views
again in 14 minutes (01:38 to 01:51). Its manifest names commit 46b5a5bd5038,
and every file of the excerpt below has the same checksum as in the first build.

Manifest (excerpt)
------------------

.. code-block:: text

   Dromore-LBS hand-off manifest
   run: route-12
   commit: 0d7ab5f5866e (the scripts that wrote these views)
   written: 2026-12-25 00:54 UTC
   source database: /work/r12/build/flow/results/asap7/dromore/base/6_final.odb, sha256 8bc0f8abc36c58a9ec23532fcf217a602005b2232c1ea901f63fe15433cab1b7
   sign-off report: build/signoff/dromore/report.json, verdict SIGNOFF PASS, read this database
   Every file below was written from that database by make handoff-views, the part of make handoff after the flow stages.
   The three SPEF files hold the same extraction: the kit has one set of extraction rules.
   
           size  sha256            file: what it is
      163535002  1004f2acbff24559  dromore.gds: GDS of the block, standard cells merged
         107301  e279d0dc1a51fe9f  dromore.lef: abstract LEF: outline, pins, obstructions (write_abstract_lef -bloat_occupied_layers)
      228866676  8bc0f8abc36c58a9  dromore.odb: routed database (OpenROAD), the final stage's
       23670641  63fde1c2be643dc5  dromore.pg.v: gate-level netlist with VDD and VSS pins
       20298629  83714400de94e794  dromore.v: gate-level netlist without supply pins
         399690  ceb05ff9050c18ae  dromore_FF.lib: timing model at the kit's fast views (FF), functional mode
      ...
           1280  fa87895cc7f78857  ir/summary.txt: static IR drop per rail at the functional and the shift load
         958611  f1174dd560092c0e  scan/scan_map.json: chain and stagger-group map (flow/scan_map_final.tcl)
         276292  adb6251f94de1c35  sdc/func.sdc: functional mode, as sign-off reads it, written out with every value resolved
         194858  165ae7b41f3cd0ae  sdc/func_boundary_FF.sdc: functional mode at FF for the block as a black box: port budgets from the clk pin
         195058  e52437df76a87910  sdc/func_boundary_SS.sdc: functional mode at SS for the block as a black box: port budgets from the clk pin
         194858  f3ec912c8354fe68  sdc/func_boundary_TT.sdc: functional mode at TT for the block as a black box: port budgets from the clk pin
          10686  b49778e480fd0caa  trial/summary.txt: the black-box trial: what a fresh session read and did not read

IR results
----------

``ir/summary.txt`` of the hand-off: the functional load is sign-off's, the shift
load is ``scripts/shift_ir.tcl`` on the shift simulation's activity.

.. code-block:: text

   functional load: 132.8 mW, sign-off's power check (peak functional window), from build/signoff/dromore/report.json (the same database)
     func VDD worst drop 13.65 mV (1.951%) at (71.874, 256.770) on M1, macro_clock_leaf_6/VDD; 335855 nodes
     func VSS worst drop 14.55 mV (2.079%) at (6.340, 241.584) on M1, u_inflight/g_bank\[0\].u_ram/u_macro/VSS; 335855 nodes
     sign-off ir drop/VSS pass: 2.0793 % (at most 2.4), 14.6 mV at u_inflight/g_bank[0].u_ram/u_macro (6.34, 241.584)
     sign-off ir drop/VDD pass: 1.9506 % (at most 2.4), 13.7 mV at macro_clock_leaf_6 (71.874, 256.77)
   shift load: 16.400 mW, all 32 chains shifting the simulation's random data, four groups 2.5 ns apart at 100 MHz (build/checks/final/shift/shift.vcd, 3020.0 to 3120.0 ns)
     shift VDD worst drop 1.91 mV (0.273%) at (71.874, 252.450) on M1, clkbuf_3_7_0_clonenet_1_u_flow_table1\/g_pending\[7\].write_clock/VDD; 335855 nodes
     shift VSS worst drop 1.61 mV (0.231%) at (207.306, 241.920) on M1, u_inflight/g_bank\[7\].u_ram/eco_clock_buffer_932670/VSS; 335855 nodes
     shift_ir: PASS shift load 16.400 mW over 3020.0 to 3120.0 ns of shift.vcd, VDD 0.273%, VSS 0.231% at the load (limit 2.4%, which is 3% at 1.25 times the load)
   handoff_ir: PASS both loads within 2.4% per rail at the load (3% at 1.25 times)

Drop maps: ``ir-func-12.png`` and ``ir-shift-12.png`` in this folder. The
figures equal run 10c's: the repair's second round moved no cell near either
worst node.

The black-box trial
-------------------

``make handoff-trial`` read, for each corner, the kit's technology LEF, the
block's LEF, the Liberty view and a wrapper netlist of one instance, then the
boundary SDC of that corner (``sdc/func_boundary_CORNER.sdc``, the sign-off
budgets counted from the ``clk`` pin). At SS (TT and FF the same apart from
the figures):

.. code-block:: text

   handoff_blackbox: SS step lef: /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef and /work/r12/build/handoff/dromore.lef
   handoff_blackbox: SS lef: macro dromore, class BLOCK, 220.32 x 260.82 um, 660 signal pins, supply pins VSS VDD, 15 obstruction boxes
   handoff_blackbox: SS step liberty: /work/r12/build/handoff/dromore_SS.lib
   handoff_blackbox: SS liberty: cell dromore_SS/dromore, 670 ports and buses
   handoff_blackbox: SS step netlist: /work/r12/build/handoff/trial/dromore_top_SS.v (28 ports and buses)
   handoff_blackbox: SS netlist: dromore_top linked, 1 instance, 660 ports
   handoff_blackbox: SS pins: 662 pins in the Liberty view; in the LEF only: 0 ; in the Liberty only: 2 VDD VSS; directions that differ: 0 
   handoff_blackbox: SS pins: the Liberty view gives the supply pins VDD VSS as plain input pins, not pg_pin groups; the wrapper leaves them unconnected
   handoff_blackbox: SS step kit library: asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, for the driving cell of the SDC
   handoff_blackbox: SS step sdc: /work/r12/build/handoff/sdc/func_boundary_SS.sdc
   handoff_blackbox: SS sdc: 1984 commands read, 0 refused, 0 of those read again without -reference_pin
   handoff_blackbox: SS step timing
   handoff_blackbox: SS timing: clocks clk
   handoff_blackbox: SS timing: worst max slack 27.6 ps, u_dromore/cpl1_ready to cpl1_ready
   handoff_blackbox: SS timing: worst min slack 27.8 ps, u_dromore/dsp0_data[48] to dsp0_data[48]
   handoff_blackbox: SS timing: ingress in: setup slack 82.9 ps, hold slack 86.7 ps
   handoff_blackbox: SS timing: ingress ready out: setup slack 343.7 ps, hold slack 72.5 ps
   handoff_blackbox: SS timing: completion in: setup slack 170.7 ps, hold slack 80.7 ps
   handoff_blackbox: SS timing: completion ready out: setup slack 27.6 ps, hold slack 391.8 ps
   handoff_blackbox: SS timing: dispatch out: setup slack 233.3 ps, hold slack 27.8 ps
   handoff_blackbox: SS timing: dispatch ready in: setup slack 71.7 ps, hold slack 84.8 ps
   handoff_blackbox: SS timing: scan_in: setup slack 331.1 ps, hold slack 49.6 ps
   handoff_blackbox: SS timing: scan_out: setup slack none ps, hold slack none ps
   handoff_blackbox: SS timing: rst_n: setup slack 1041.3 ps, hold slack none ps
   handoff_blackbox: SS timing: 341 inputs with a timed path, 24 without ({cpl0_data[0]} {cpl0_data[1]} {cpl0_data[2]} {cpl0_data[3]} {cpl0_data[4]} {cpl0_data[5]} {cpl0_data[6]} {cpl1_data[0]} ...)
   handoff_blackbox: SS timing: 176 outputs with a timed path, 118 without ({dsp0_data[0]} {dsp0_data[1]} {dsp0_data[2]} {dsp0_data[3]} {dsp0_data[4]} {dsp0_data[5]} {dsp0_data[6]} {dsp0_data[7]} ...)
   handoff_blackbox: SS done
   handoff_blackbox: SS messages of the tools, by kind, with the first of each:
         4  [WARNING STA-0353] library 'fakeram7_2048x39' not found.

The four warnings are the SRAM derates of the constraints, which name the SRAM
libraries that a black-box session does not load. Every other command was
read, and every interface was timed. The 24 inputs and 118 outputs without a
timed path are as many as the 18 reserved input bits plus the six test inputs
that the functional constraints hold by case analysis, and the 86 reserved
dispatch bits plus the 32 ``scan_out`` ports held at 0 in functional mode (the
lists of sign-off's ``structure`` check); the trial prints only the first eight
names of each, so they were matched by count, not name by name.

Beside it, ``trial/summary.txt`` lists the same interfaces timed flat in the
session that wrote each Liberty view (the netlist, the SPEF and
``constraints/func.sdc``); those figures equal sign-off's where sign-off
reports the same path (output setup at ``cpl1_ready`` +96.4 ps and output hold
at ``dsp0_data[48]`` +69.8 ps at SS, hold at ``scan_in`` +9.9 ps at FF). At SS:

.. code-block:: text

   handoff_views: SS block ingress in: setup slack 44.2 ps, hold slack 54.9 ps
   handoff_views: SS block ingress ready out: setup slack 411.7 ps, hold slack 108.6 ps
   handoff_views: SS block completion in: setup slack 128.1 ps, hold slack 47.2 ps
   handoff_views: SS block completion ready out: setup slack 96.4 ps, hold slack 188.6 ps
   handoff_views: SS block dispatch out: setup slack 300.9 ps, hold slack 69.8 ps
   handoff_views: SS block dispatch ready in: setup slack 33.3 ps, hold slack 54.1 ps
   handoff_views: SS block scan_in: setup slack 298.6 ps, hold slack 12.9 ps
   handoff_views: SS block scan_out: setup slack none ps, hold slack none ps
   handoff_views: SS block rst_n: setup slack 556.1 ps, hold slack none ps

The black box reads every input 17 to 43 ps better than the flat block, in
setup and in hold alike, at all three corners, and the outputs 41 to 69 ps
worse in setup. The integration notes give the table and what it means for
the parent; the cause inside the timing model was not traced.

The Liberty views give VDD and VSS as plain pins. The chain table
(``scripts/scan_table.py``) passed on the map and is in ``doc/integration.rst``.
