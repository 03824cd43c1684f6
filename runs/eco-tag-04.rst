Tag ECO 4: run E routed again after its post-route repair
=========================================================

Run E of eco-tag-03 routed clean, and release 1.0's post-route repair
(``flow/eco.tcl``) then left 490 routing violations on it. This record covers the
two ways that ``make eco-drc`` (``flow/eco_tag_drc.tcl``) then took on
2026-12-25 and 2026-12-26, on the repair's routed database
(``5_4_eco_violations.odb``), and what followed. Placement, the patch and the
repair are run E's; nothing was placed or sized here.

First way: the nets near the violations, over the kept wires
------------------------------------------------------------

The script as eco-tag-03 left it, with the retry on pins without access points
(DRT-1231) that ``flow/eco_tag_common.tcl`` had gained: the wires of the 16,612
signal nets that a violation names or that have a pin on a cell within 1.5 um of
one were removed and routed again with guides from incremental global routing at
the ECO's capacities, over the kept wires of every other net. 12 threads, peak
47.8 GB.

.. code-block:: text

   eco_tag_drc: 490 violations
   eco_tag_drc: wires of 16612 nets removed
   [ERROR DRT-1231] Pin u_flow_table0/stage_index\[36\]$_DFF_P_/D does not have access point
   eco_tag: u_flow_table0/stage_index\[36\]$_DFF_P_/D had no access point; the wire of u_flow_table0/stage_index\[23\] is removed and routing runs again
   [ERROR DRT-1231] Pin u_flow_table1/g_pending\[4\].stored_tag\[20\]$_DFF_P_/SI does not have access point
   eco_tag: u_flow_table1/g_pending\[4\].stored_tag\[20\]$_DFF_P_/SI had no access point; the wire of eco_u_flow_table1__01037_ is removed and routing runs again
   Error: eco_tag_drc.tcl, 91 eco_tag_drc: detailed routing left 6628 violations

.. list-table:: Detailed routing of the 16,612 nets, violations after each pass
   :header-rows: 1

   * - Attempt
     - Pass 0
     - Pass 1
     - Pass 2
     - Later passes
   * - 1
     - 36,507
     - 4,144
     - stopped on DRT-1231
     -
   * - 2
     - 39,839
     - 7,476
     - stopped on DRT-1231
     -
   * - 3
     - 43,133
     - 10,804
     - 9,300
     - 6,848, 6,665, 6,632, then 6,628 in each of the last 59 passes

The retry takes the first pin that the error names, so the second pin (named in
the same attempt) cost a further attempt of about 27 minutes. From the sixth pass of the
third attempt on, each pass took under a second, so no pass reworked the 6,628
violations left (3,286 end-of-line keep-outs, 1,271 shorts, 1,092 spacing, 637
end-of-line spacing, 204 cut, 138 rechecks). That points to violations between
kept wires, which have no guides to reroute in, as with the post-route repair's
490; it was not traced further. They cluster where the 490 did, at x
120 to 200 um and y 40 to 180 um. The run took 1 h 40 min and was not kept.

Second way: the whole block routed again
----------------------------------------

``flow/eco_tag_drc.tcl`` now removes every signal wire of the repaired database
and routes the block again as the ECO's route stage does, with the ECO's
capacities: ``tag_route_all`` in ``flow/eco_tag_common.tcl``, which the route
stage (``flow/eco_tag_route.tcl``) now calls too. ``make eco-layout`` runs it
when the post-route repair stops with violations. Here ``make eco-drc`` was
started by hand on run E's kept databases; neither that step of ``make
eco-layout`` nor the route stage in its new form (the same steps as run E's
route stage, moved into the procedure) has run yet.

.. code-block:: text

   eco_tag_drc: 490 violations
   eco_tag_drc: wires of 130926 signal nets removed
   [INFO GRT-0018] Total wirelength: 1416113 um
   Total wire length = 1183765 um.
   Total number of vias = 1433731.
   [INFO DRT-0267] cpu time = 07:37:50, elapsed time = 00:42:28, memory = 39864.06 (MB), peak = 47797.05 (MB)
   eco_tag_drc: routed, no violations

Global routing ended without overflow after two extra iterations (run E's route
stage: three). Detailed routing (12 threads) went 34,727, 7,043, 6,144, 366, 21,
2, 2, 0 over eight passes and ended clean in 42 min 28 s, with no pin lacking an
access point; antenna checks found nothing to repair. 1.18 million um of signal
wire, as in run E's route stage (1,182,781 um), against release 1.0's 923,604 um.
The release's final stage then wrote ``6_final.odb`` and the GDS in a few
minutes.

Sign-off of that database
-------------------------

The ECO's frozen-placement exceptions were written again from this final database
(``flow/eco_tag_frozen.py``: 2,301 release cells removed, 174 moved, 19,922
added), and the shift port groups from its netlist (unchanged against the
committed ones). ``signoff run signoff/dromore_tag.toml -j 12 --record`` then
took 27 minutes:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 610 s
           fail slew/func/SS: 218 pins over; worst u_flow_table1/eco_17870_/A2 0.423 ns (at most 0.32), u_flow_table1/eco_17880_/A2 0.4229 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed, 612 s
           fail setup/func/SS: -0.065526 ns (at least 0), u_core_state/load[596]$_SDFF_PP0_/QN to u_final_select1/stage_limit[11]$_DFF_P_/D; 236 of 23737 endpoints miss, by 3.488 ns in all
   FAIL  clocks       18 of 24 items passed, 1474 s
           fail port_skew/func/SS/clk: 0.066967 ns (at most 0.05555), u_ingress/g_stage[0].entry[168]$_DFFE_PP_/CLK at 0.5788, mean 0.5118; 77 of 1037 port registers over
           fail port_skew/capture/SS/clk: 0.098302 ns (at most 0.05555), u_ingress/lane_work[178]$_DFFE_PP_/CLK at 0.6101, mean 0.5118; 90 of 1067 port registers over
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 88950 (at most 40000)
   SIGNOFF FAIL dromore-tag (not signed off): 25 passed; failed: slack, clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

Every other group passed, among them equivalence and the RTL check against the
patched RTL, frozen placement, LVS, DRC, routing, IR and hold at every corner
(+1.6 ps at worst).

* **Setup and slew.** The post-route repair's single round ended at +10.2 ps
  setup on its estimates for the cells and wires that it added; routed again,
  the block read -65.5 ps (flow extraction and sign-off agree). The worst path
  runs from the core-state load registers through the new final-select compare
  (``eco_5353_``, an AND4 driving 21.7 fF at 0.24 ns slew, then ``eco_5369_``
  at 23.0 fF, each with one or two loads, so the load is mostly wire). The worst
  slew misses are A2 pins of new flow-table cells.
  As in the release's stage, a second round of the post-route repair on a fresh
  extraction was the next step (``make eco-second``, below).
* **Port skew.** Of the 1,784 new flip-flops, 561 have a clock arrival more
  than 55.5 ps after the mean at SS in func mode, against 60 of the release's
  9,569, and the release's own sinks arrive 28.6 ps later on average than in
  release 1.0. Every clock wire was routed again in a fuller block and release
  parents now also drive new leaves; the two causes were not separated. The
  worst port registers that the check names are new tag bits of the ingress
  stages (``g_stage``, ``lane_work``): ``flow/eco_tag_scan.tcl`` clusters the
  new flip-flops by location under new leaf buffers on nearby parents, without
  regard to the arrival.
* **Rerouted nets.** 88,950 against the goal of 40,000, since the block is routed
  again whole: routing only the changed nets over the release's wires has now
  failed three ways (eco-tag-02 runs A and B, and the first way above).

Second round of the post-route repair
-------------------------------------

``make eco-second`` runs the release's extraction (``flow/eco_extract.tcl``) and
post-route repair (``flow/eco.tcl``, unchanged) once more on that database, with
the clock sinks left alone (``ECO_CLOCK_SINKS=0``) as the release's stage does in
its second round, then the final stage. It took about 40 minutes.

.. code-block:: text

   eco: after repair, extracted parasitics
   worst slack max -65.5
   worst slack min 1.5
   tns max -3492.8
   eco: repair; 4 clock pins over 60 ps
   [INFO RSZ-0034] Found 43 slew violations.
   [INFO RSZ-0038] Inserted 61 buffers in 43 nets.
   [INFO RSZ-0094] Found 378 endpoints with setup violations.
   [INFO RSZ-0051] Resized 156 instances: 119 up, 0 up match, 0 down, 37 VT
   [INFO RSZ-0046] Found 153 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 147 hold buffers.
   eco: 352 new or resized cells; 129856 cells held in place
   eco: wires of 566 changed nets removed
   [INFO DRT-0267] cpu time = 03:49:00, elapsed time = 00:22:59, memory = 42151.78 (MB), peak = 47521.46 (MB)

The repair ended at +10.0 ps setup and +10.0 ps hold on its estimates. Its
detailed routing of the 566 nets over the kept wires went 4,499, 181, 74, 6, 2,
2, 0 and ended clean; no pin lacked an access point. This is run E's final
database (``runs/layout-eco-tag-04e.png``).

Sign-off of run E's final database
----------------------------------

``signoff run signoff/dromore_tag.toml -j 12 --record`` (27 minutes), after the
frozen-placement exceptions (2,301 removed, 191 moved, 20,130 added) and the
shift port groups (unchanged) were written again from this database:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 621 s
           fail slew/func/SS: 40 pins over; worst u_flow_table1/eco_17870_/A2 0.423 ns (at most 0.32), u_flow_table1/eco_17880_/A2 0.4229 ns (at most 0.32)
           fail slew/func/FF: 57 pins over; worst u_flow_table1/eco_17870_/A2 0.4481 ns (at most 0.32), u_flow_table1/eco_17880_/A2 0.4479 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed, 625 s
           fail setup/func/SS: -0.030723 ns (at least 0), u_config/configuration[289]$_SDFFE_PP0P_/QN to u_core_state/load[427]$_SDFF_PP0_/D; 106 of 23737 endpoints miss, by 1.05 ns in all
   FAIL  clocks       18 of 24 items passed, 1458 s
           fail port_skew/func/SS/clk: 0.066921 ns (at most 0.05555), u_ingress/g_stage[0].entry[168]$_DFFE_PP_/CLK at 0.5788, mean 0.5119; 76 of 1037 port registers over
           fail port_skew/capture/SS/clk: 0.098607 ns (at most 0.05555), u_ingress/lane_work[178]$_DFFE_PP_/CLK at 0.6105, mean 0.5119; 89 of 1067 port registers over
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 89213 (at most 40000)
   SIGNOFF FAIL dromore-tag (not signed off): 25 passed; failed: slack, clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

Slew and port skew fail in every mode at SS, TT and FF (port skew in func and
capture; shift passes), setup in func and capture at SS. Figures from the run's
``report.json``:

.. list-table:: Run E's final database against release 1.0 (run 13)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run E, ECO
     - Release 1.0
   * - Setup, func and capture, SS / TT / FF
     - -30.7 / +145.5 / +219.8 ps
     - +10.6 / +160.8 / +231.4 ps
   * - Setup, shift, SS
     - +1,333 ps
     - +1,351 ps
   * - Hold, func and capture, FF / TT / SS
     - +9.4 / +16.0 / +22.4 ps
     - +9.9 / +16.0 / +12.9 ps
   * - Hold, shift, FF
     - +9.4 ps
     - +8.6 ps
   * - Port skew, func SS (limit 55.6 ps)
     - 66.9 ps
     - 50.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 43.2 ps
     - 50.2 ps
   * - Placed cells
     - 130,214
     - 112,385
   * - Hold buffers (own script)
     - 7,192, 527 um2, 3.22% of cell area
     - 5,312, 390 um2, 2.83%
   * - Scan chains (own script)
     - 32 chains of 354 to 356 cells (0.56%)
     - 298 to 300 cells (0.67%)
   * - Standard-cell area with taps
     - 16,371 um2
     - 13,801 um2
   * - Utilization with macros
     - 59.6%
     - 54.9%
   * - Signal wire, vias
     - 1,184,577 um, 1,437,076
     - 924,132 um, 1,118,474
   * - Static IR drop, at the peak load
     - 2.12% (14.8 mV) at 141.7 mW
     - 2.08% (14.6 mV) at 132.8 mW
   * - Cells added, removed, moved, resized (goals)
     - 20,130, 2,301, 191, 1,879 (at most 22,000, 2,500, 1,000, 3,000)
     -
   * - Nets rerouted (goal at most 40,000)
     - 89,213
     -

Equivalence and the RTL check against the patched RTL, the bench (1.785
placements a cycle, idle latency 12 cycles), frozen placement, LVS, DRC, routing,
hold, clock-pin slew and IR pass. The own scripts (``make eco-own-checks``):

.. code-block:: text

   scan_balance: PASS groups=4 chains=32 flops=11353 chain_lengths=354..356 spread=0.56%
   scan_shift: PASS chains=32 cycles=372
   reset_xsim: PASS netlist 6_final.v: ... ready 2055 cycles after the release (limit 2060) ...
   check floorplan: FAIL, 1 of the targets missed
     FAIL utilization 59.6% of the core with macros (56% +/- 3)
   slvt share: PASS, 2.3% of 130214 cells are SLVT, limit 25%
   hold_buffer_area: PASS 7192 hold buffers (7192 repair, 0 delay cells, 0 ECO), 527.20 um2 of 16371.17 um2 standard-cell area, 3.22% (limit 10%)
   testability: PASS, measures of 5 units in 20.5 s
   shift_load: PASS shift 18.400 mW over 3580.0 to 3680.0 ns, peak functional 141.710 mW, so the functional load is the larger and sets the IR limit

``make eco-own-checks`` now gives the shift-load script the ECO's sign-off
report (for the peak load) and the ECO's shift constraints; on the first
database it still looked for release 1.0's report and failed for want of it. The
stagger groups hold 2,837, 2,836, 2,839 and 2,841 flip-flops (24.98% to
25.02%). The reset simulation's RTL half does not run, as for release 1.0
(Icarus cannot parse the RTL).

What failed, and why
--------------------

* **Setup, -30.7 ps at SS.** After the second round, 106 endpoints miss; the
  worst path now runs from the configuration registers into the core-state load
  registers, no longer into the final selects. The repair only sizes cells and swaps threshold
  voltages on setup paths (the release's ``flow/eco.tcl``), so it cannot shorten
  the long wires of cells that were kept out of the final selects' region.
* **Slew.** All 40 pins at SS are loads of net ``net34896``: 82 sinks in flow
  table 1, driven by one BUFx24 (``wire34897``) over the spread of the new cells.
  At FF, 44 of the 57 are on that net and 13 are scan-enable pins of new
  ``buffer_tag`` flip-flops in flow table 1. The net's pins span 35 by 39 um
  (x 161 to 196 um, y 15 to 54 um), and 80 of its 82 sinks are new cells.
  The post-route repair's own report before its second round lists these pins
  first (448 ps at FF), with the inputs of two repair buffers also over
  (``load_slew34896/A`` 395 ps, ``wire34895/A`` 366 ps), yet neither round's
  ``repair_design`` changed the net: its slew read the same before and after
  the second round. A probe afterwards (an OpenROAD session on the final
  database with its SPEF, one slow corner, ``repair_design -verbose``; the
  script is not kept) gave the same picture: the net carries 41.8 fF of wire and
  up to 88.6 fF in all, ``[INFO RSZ-0034] Found 1 slew violations.``, and then
  no buffer and the same 423.0 ps at ``eco_17870_/A2``. Why the repair finds the
  violation and leaves it was not found; one explanation that fits, not
  checked, is that it plans its buffers on its own wire estimate of the net
  rather than on the extracted wire.
* **Port skew.** As on the first database: the worst port registers are new tag
  bits of ``u_ingress`` (``g_stage``, ``lane_work``), which hang on leaves that
  arrive late. ``flow/eco_tag_scan.tcl`` clusters each stagger group's new
  flip-flops by location under new leaf buffers, each on a nearby parent of the
  release's tree, without regard to the clock arrival there. Read from the
  sign-off's sink arrivals (func, SS) and the final database: the latest sinks
  sit under new leaves ``eco_tag_clock_leaf_1_*`` (0.569 to 0.579 ns), which
  share one parent, ``clkbuf_3_4_0_scan_group1_clock_regs`` (BUFx12), that
  drives 38 loads in the final database. The scan stage held each parent to
  the release's largest fanout, 26; where the other 12 loads came from was not
  traced. Release leaves arrive later too: ``clkbuf_leaf_81`` and
  ``clkbuf_leaf_79`` of group 1 at 0.571 and 0.569 ns against 0.542 ns in
  release 1.0, and the mean of all sinks moved from 0.476 to 0.512 ns.
* **Utilization, 59.6% against 56% ± 3.** The die and outline stay release
  1.0's, as the change requires, and the change adds 2,570 um2 of cells (its synthesis adds 1,312
  flip-flops, eco-tag-01; then come their scan, clocking and repair). An own check,
  so it is listed as a miss.
* **Rerouted nets.** Listed as pending under ``dromore-tag`` (``signoff/pending``):
  three ways of routing only the changed nets failed, so the ECO routes the
  block again whole and every signal net counts.

Run E took, on 12 threads: ``make eco-drc`` 52 minutes (detailed routing 42 min
28 s, final stage about 2 minutes), ``make eco-second``
40 minutes, sign-off 27 minutes, own scripts about 10 minutes.

Next step
---------

* New leaves: in ``flow/eco_tag_scan.tcl``, spread the new leaves over more
  parents (or add a buffer level above them), check parent fanout again after
  the post-route repair, put the new port registers on
  parents whose arrival lies near the mean of the port registers, and judge the
  arrivals with the flow's clock report before routing.
* ``net34896``: split it by location into a buffer tree in the ECO's own repair
  before routing (``flow/eco_tag_repair.tcl``), as the post-route repair does
  for slow clock sinks.
* Setup: with those in, a third round of the post-route repair, or the repair
  before routing with more setup margin for the new final-select and core-state
  paths.
* The pin-access retry in ``flow/eco_tag_common.tcl`` takes one pin per attempt;
  the first way here spent a whole attempt on the second pin of one error.
