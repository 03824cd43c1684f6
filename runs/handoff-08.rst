Hand-off 08: the views of run 8, and how a new user reads them
===============================================================

The hand-off views were built from run 8's final database
(``runs/route-08.rst``) and read back in fresh OpenROAD sessions as a new user
would. Run 8 is **not signed off**: sign-off gives it SIGNOFF FAIL, and the
README and ``signoff/pending`` list the misses (setup -5.3 ps SRAM to SRAM,
hold -50.4 ps at FF behind four flow-table clock gates, 14 slew misses, one
port-skew miss in capture mode). The views carry those misses with them.

How the views were made
-----------------------

On a copy of run 8's build folder, at commit bc0e53c with the hand-off scripts
of this record not yet committed (so the manifest says ``-dirty``), on two
threads:

.. code-block:: text

   make handoff-views HANDOFF_RUN=route-08 \
     HANDOFF_SIGNOFF=<run 8's sign-off folder> HANDOFF_CHECKS=<run 8's own-checks folder>

``make handoff`` is the same after bringing the flow stages up to date; the
stages' content stamps date from an older commit, so ``make handoff`` would have
redone them, and the record calls the second half directly. It took 17
minutes: the netlists and LEF under half a minute, each Liberty corner about 2
minutes in a session of its own, each mode's SDC about 1.5 minutes, the shift
IR analysis 6 minutes and the trial under a minute. No session of the views printed a
warning (the kit's own STA-1212 notes on its libraries are suppressed).

Manifest
--------

.. code-block:: text

   Dromore-LBS hand-off manifest
   run: route-08
   commit: bc0e53c7cce6-dirty (the scripts that wrote these views)
   source database: build/flow/results/asap7/dromore/base/6_final.odb, sha256 5a18548eb6009dfc4da2456573c5367f3d1e7f3df234392b387151da6916a000
   sign-off report: <run 8's sign-off folder>/report.json, verdict SIGNOFF FAIL, read this database
   The three SPEF files hold the same extraction: the kit has one set of extraction rules.

           size  sha256            file: what it is
      179676926  9dcdfc3d3e9f6342  dromore.gds: GDS of the block, standard cells merged
         107075  12705eddbeda1d0a  dromore.lef: abstract LEF: outline, pins, obstructions (write_abstract_lef -bloat_occupied_layers)
      248901785  5a18548eb6009dfc  dromore.odb: routed database (OpenROAD), the final stage's
       25782517  0ba85e92ad28543f  dromore.pg.v: gate-level netlist with VDD and VSS pins
       22015225  dce6475505f655a7  dromore.v: gate-level netlist without supply pins
         400198  44fb9aba21b692e1  dromore_FF.lib: timing model at the kit's fast views (FF), functional mode
      197717971  ef6d8ba0d48b3e81  dromore_FF.spef: parasitics for the fast corner
         400854  3be70281f33cdfd4  dromore_SS.lib: timing model at the kit's slow views (SS), functional mode
      197717971  ef6d8ba0d48b3e81  dromore_SS.spef: parasitics for the slow corner
         400439  25a6f2bf850d5e97  dromore_TT.lib: timing model at the kit's typical views (TT), functional mode
      197717971  ef6d8ba0d48b3e81  dromore_TT.spef: parasitics for the typical corner
          47143  d153caec8b1c6c1a  ir/ir-func.png: drop map at the peak functional load (sign-off's ir check)
          19320  054e02da010bf22d  ir/ir-shift.png: drop map at the shift load (scripts/shift_ir.tcl)
           1258  f5200c79dcc8112a  ir/summary.txt: static IR drop per rail at the functional and the shift load
       18604779  cf8b61b7ae04623e  ir/shift/VDD.voltage.csv: IR analysis output
       18604767  2698071b56fd201a  ir/shift/VSS.voltage.csv: IR analysis output
           4372  ee1050e4cc1a1676  scan/scan_chains.csv: chain table as CSV (scripts/scan_table.py)
         958335  8bf9616fe596f6e9  scan/scan_map.json: chain and stagger-group map (flow/scan_map_final.tcl)
           8226  b2411e2a83348631  scan/scan_table.rst: chain and group tables (scripts/scan_table.py)
         284128  25888159024434c9  sdc/capture.sdc: capture mode, as sign-off reads it, written out with every value resolved
         284122  35320ed20ee1b060  sdc/func.sdc: functional mode, as sign-off reads it, written out with every value resolved
         303358  15918ad88813f4bb  sdc/shift.sdc: shift mode, as sign-off reads it, written out with every value resolved
            595  777d5ea6563cffe9  sdc/source/capture.sdc: capture mode, the constraints file sign-off reads
           1756  ebd3bd73c3e9635c  sdc/source/core_ports.sdc: port budgets against clk, sourced by func.sdc and capture.sdc
            584  b78ad515d3074ac7  sdc/source/electrical.sdc: port drive, load and derates, sourced by every mode
            566  80fcd8fa7c994cca  sdc/source/func.sdc: functional mode, the constraints file sign-off reads
           2664  967b8d1dcfe8b831  sdc/source/shift.sdc: shift mode, the constraints file sign-off reads
           9003  a57adcd91132e94f  sdc/source/shift_port_groups.tcl: shift clock of each functional port, sourced by shift.sdc
   (and the IR and trial logs, 40 files in all)

Checks of the views against sign-off's own reading of the same database:

- ``dromore.v`` and ``dromore.pg.v`` are byte for byte sign-off's exports of
  run 8 (``layout/final.v``, ``final.pg.v``); ``dromore.v`` is also the flow's
  ``6_final.v``. Fill, decap and tap cells are in the layout only.
- The SPEF is the flow's extraction of the final database; it differs from
  sign-off's ``parasitics/SS.spef`` (6.9 million lines) only in its date and
  in how the names escape the hierarchy divider. Sign-off's SS, TT and FF files are one file too.
- ``sdc/func.sdc``, ``shift.sdc`` and ``capture.sdc`` hold, command for
  command, sign-off's ``timing/MODE/SS/effective.sdc`` of run 8 (the same
  clocks, port delays, reference pins, exceptions and derates), in ps and fF
  where sign-off's are in ns and pF; only the printed digits differ.
- The Liberty sessions timed the block before writing each model, on the
  sign-off constraints with propagated clocks: setup WNS -5.33 ps (TNS
  -16.8 ps) at SS, which is sign-off's -5.3 ps, and none at TT and FF. The
  clock-gate cells' clock-to-output arcs were read without their ``when``
  condition, 10 in each sequential library, as sign-off's copies of those
  libraries have them.
- The fast view takes the fast clock to output: ``clk`` to ``dsp0_valid`` is
  717 ps at SS, 516 ps at TT and 404 ps at FF (1.44 fF load).

The black-box trial
-------------------

``make handoff-trial`` (``scripts/handoff_blackbox.tcl``) reads, for each
corner in a session of its own: the kit's technology LEF, ``dromore.lef``,
``dromore_CORNER.lib``, and a wrapper netlist that it writes
(``dromore_top`` with the block's ports and one instance ``u_dromore``); then
the kit's INVBUF library of the corner, for the driving cell that the SDC
names; then ``sdc/func.sdc`` one command at a time; then it times the wrapper.

What was read:

.. code-block:: text

   lef: macro dromore, class BLOCK, 220.32 x 260.82 um, 660 signal pins, supply pins VSS VDD, 15 obstruction boxes
   liberty: cell dromore_SS/dromore, 670 ports and buses
   netlist: dromore_top linked, 1 instance, 660 ports
   pins: 662 pins in the Liberty view; in the LEF only: 0; in the Liberty only: 2 VDD VSS; directions that differ: 0
   sdc: 678 commands read, 1305 refused, 1305 of those read again without -reference_pin

The same at TT and FF. What was not read, or read with a warning:

- **1,305 port delays** (717 input, 588 output): each names a register clock
  pin inside the block as ``-reference_pin`` (``u_config/queue_size[266]...``
  at SS), which does not exist in the black box (STA-0363 and STA-0130). Read
  again without the reference pin, they count from the clock at the block's
  ``clk`` pin.
- **4 SRAM derates** read with a warning (STA-0353): they name the SRAM
  libraries, which a black-box session does not load; they apply to nothing.
- **VDD and VSS**: the Liberty view gives them as plain input pins with no
  capacitance, not as ``pg_pin`` groups; the wrapper (like any netlist without
  supply pins) leaves them unconnected, and OpenSTA says nothing about it.
- **Unused pins**: 24 inputs have no timed path (the reserved completion bits
  6:0 and ingress bits 65:64, and the test pins that functional mode holds),
  and 118 outputs (the constant dispatch bits 42:0 and ``scan_out``, held at 0
  in functional mode). That is the functional mode as designed.

Timed from the clock at the ``clk`` pin, worst slack by interface, ps:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Interface
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - Ingress in (500 ps budget)
     - 619.9
     - -396.4
     - 636.5
     - -304.7
     - 640.4
     - -258.1
   * - Ingress ready out
     - -118.6
     - 606.8
     - 66.4
     - 449.2
     - 169.8
     - 358.5
   * - Completion in (445 ps)
     - 716.3
     - -387.6
     - 708.3
     - -295.6
     - 701.9
     - -245.4
   * - Completion ready out
     - -235.9
     - 743.0
     - 11.2
     - 533.0
     - 151.2
     - 411.3
   * - Dispatch out (555 ps)
     - -369.7
     - 564.6
     - -127.9
     - 413.9
     - 11.3
     - 327.9
   * - Dispatch ready in
     - 576.9
     - -383.8
     - 543.9
     - -297.4
     - 522.0
     - -250.5
   * - ``scan_in`` (40% of ``clk``)
     - 822.6
     - -432.5
     - 762.0
     - -324.1
     - 726.2
     - -262.5
   * - ``rst_n`` (one period, no hold)
     - 1500.7
     - none
     - 1403.4
     - none
     - 1348.4
     - none

Every input shows a hold miss and every output a setup miss of about the same
size, and the other check has the same amount to spare: the port timing has
moved by the block's clock insertion (about 0.54 ns at SS), which the Liberty
arcs carry and the reference pins took out. Counted from the clock edge at the
block's port registers, as sign-off counts them, the same budgets are met
except for the misses that ``signoff/pending`` lists. So the views read and
link cleanly, but the parent cannot use ``sdc/func.sdc`` as it stands to time
the black box: its own registers at the other end of each stream must be
clocked about the insertion delay later than the block's ``clk`` pin, or its
timing must count the budgets from that later edge. ``doc/integration.rst``
says so.

Static IR drop at both loads
----------------------------

Sign-off's ir check times the peak functional load only. ``scripts/shift_ir.tcl``
analyses the shift load in the same way: the kit's sheet resistances as sign-off
sets them (the platform leaves M8 and M9 at zero, which stops the solver with
PSM-0021; sign-off gives them M7's 0.401 ohm per square, where the flow's
``flow/set_rc.tcl`` gives 0.336 and 0.356), each rail fed only at its 102 or 93
points of ``signoff/power_sources.toml`` under the bump pads of
``flow/bumps.tcl``, and each cell's power from OpenSTA on the activity of the
shift simulation (``scripts/scan_shift_sim.py``: random data through all 32
chains of the final netlist, the four shift clocks 2.5 ns apart at 100 MHz),
cut to its 100 ns window by ``scripts/vcd_window.py`` as
``scripts/shift_load.tcl`` cuts it. The VCD annotates 425,009 of 425,437 pins
(99.9%).

Given sign-off's own instance powers of run 8 (``power/instances.tsv`` plus the
assigned SRAM power of ``signoff/dromore.limits.toml``, 140.753 mW in all), the
script gives sign-off's figures exactly: VDD 14.15 mV (2.022%) and VSS
14.96 mV (2.136%).

.. list-table:: Run 8, static drop at the load (limit 2.4%, that is 3% at 1.25 times the load)
   :header-rows: 1
   :widths: 22 12 33 33

   * - Load
     - Power
     - VDD
     - VSS
   * - Peak functional, sign-off's ir check
     - 140.8 mW
     - 14.15 mV, 2.02%, at (58.050, 242.190) on M1 (a filler's pin beside
       sign-off's item, a clock buffer at (58.104, 242.19))
     - 14.96 mV, 2.14%, at (6.340, 241.584) on M1, the VSS pin of
       ``u_inflight/g_bank[0].u_ram/u_macro``
   * - Shift, ``scripts/shift_ir.tcl``
     - 18.2 mW
     - 1.66 mV, 0.24%, at (58.050, 242.190) on M1
     - 1.72 mV, 0.25%, at (207.090, 241.920) on M1

Both loads are within the limit on both rails, and the functional load is the
larger by a factor of 7.7, so it sets the limit (as ``scripts/shift_load.tcl``
found). The shift load is 2.25 mW sequential, 5.92 mW combinational, 1.77 mW
clock and 8.21 mW in the SRAMs, whose enables ``scan_en`` holds off, so they
take their Liberty power only; with the assigned 44 mW of SRAM power added
anyway it would still be under half the functional load. Both maps use one
colour scale from 0 to the 16.8 mV limit:

.. image:: ir-func-08.png

.. image:: ir-shift-08.png

The worst nodes of both loads lie in the row of register-file SRAMs along the
north edge, above the last row of bumps (y 230.41 um).

Chain and stagger-group map
---------------------------

``scripts/scan_table.py`` on run 8's ``scan_map.json``: four groups of 2,393
flops (25.00% each), 32 chains of 298 to 300 cells (spread 0.67%), 9,570 cells
in the chains; the two reset synchronizer flops are on group 0's clock and in
no chain. The tables are in ``doc/integration.rst`` and
``build/handoff/scan/``.

Not done
--------

- A boundary SDC for the black box, with each port delay counted from the
  clock pin plus the block's insertion delay at each corner, so that the parent
  can read one file as it stands.
- ``pg_pin`` groups for VDD and VSS in the Liberty views (``write_timing_model``
  writes them as plain input pins).
- Liberty views of the shift and capture modes; the views time the functional
  mode only.
- ``make handoff`` itself, with the flow stages, on a fresh build: the stamps
  of run 8's stages are from an older commit, so the record ran its second half.
