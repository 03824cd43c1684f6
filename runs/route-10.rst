Run 10: port buffers at stitching; the post-route repair, three times
=======================================================================

Run 10 builds every stage from a clean checkout on an empty build folder, on
12 threads, with ``make signoff``. It started at commit 0d070a2; commit 31b9c01
(legal names for the clone cells, read only by the final stage) came in before
the post-route repair ended. The run **stopped in the post-route repair stage**
with 292 routing violations left. Runs 10b and 10c repaired its routed database
again with the fixes below and reached sign-off: **SIGNOFF FAIL** both times, on
two scan_in hold paths and a scan_in port without a buffer (10b), then on one
SRAM input's hold at FF by 2.0 ps (10c).

Changes against run 9
---------------------

- Each ``scan_out`` port gets a BUFx2 at the port right after stitching
  (``flow/port_buffers.tcl``, called from ``flow/place_stitch.tcl``), which
  stops unless exactly the 32 ``scan_out`` ports are found driven by logic.
  Run 10 found and buffered all 32; the post-route repair then found none
  (``eco: 0 output ports driven by logic without a buffer``).
- ``SKIP_GATE_CLONING = 1``. This did **not** remove the eight cloned
  flow-table clock gates: they are made by ORFS's repair step after detailed
  placement (3_6), which calls ``repair_timing`` directly and does not read the
  setting. The 3_4 database has no clone; 3_6 has them.

Stages
------

.. code-block:: text

   global place   3_3: 115,074 cells, 13,417 um2, 53.7%, setup WNS -113.7 ps
                  (the same placement as run 9 plus the 32 port buffers)
   placement      3_place: 115,346 cells, 13,472 um2, 53.8%, setup WNS -13.6 ps
   clock trees    4_cts: 120,922 cells, 14,003 um2, 54.8%, setup WNS +9.5 ps,
                  hold WNS +7.7 ps (BC)
   global route   no overflow, 27.3% of the adjusted capacity, clock slack
                  +10.1 ps (setup with the 10 ps margin), 116 more hold buffers
   detailed route 45 min, 0 violations; peak 46.7 GB

The tree report at TT on estimated wires (``flow/clock_report.tcl``):

.. code-block:: text

   group   flops  gates    min ps   mean ps    max ps   skew ps   slew ps
   0        2392      7     371.4     401.6     446.0      74.6      40.8
   1        2392     20     370.7     412.8     483.4     112.7      41.7
   2        2392      1     393.3     405.1     419.0      25.6      37.5
   3        2393      0     379.7     395.6     440.8      61.1      37.6

Post-route repair
-----------------

Extracted and timed at SS, FF and TT, the routed block read setup -28.6 ps
(TNS -84.9 ps, 11 endpoints) and hold -34.4 ps. That reading misses the wires
of the eight cloned clock gates and their output nets: their names carry a raw
``/``, and the SPEF read-back reports them not found (STA-1648, STA-1650; 16
names). The stage added 12 clock buffers (ten at SRAM clock pins), resized 35
cells for setup (estimate +10.2 ps) and inserted 295 hold buffers (estimate
+10.0 ps): 441 new or resized cells, 508 nets unrouted and routed again.

Detailed routing of the changed nets stopped on DRT-1231 (no access point at
``u_final_select0/park_payload[52]$_DFF_P_/SI``). The stage's retry removed
that net's wire and routed again. The retry ran 64 passes and stayed at 292
violations from the 5th pass onwards, and the stage stopped as designed:

.. code-block:: text

   278 Metal Spacing, 10 Short, 3 Lef58EolKeepOut, 1 Lef58CutSpacingTable
   e.g. net clknet_0_clonenet_1_u_flow_table1\/g_pending[6].write_clock
        against VDD on M1/M2 at (33.93, 216.82) um

Of the 292, 253 involve a supply rail (VDD or VSS). The violations name 122
other nets, 88 of them clock-tree nets of every group, all over the die.

Cause of the 292 (read after the run)
-------------------------------------

CTS gives the 102 nets of the upper tree levels a non-default rule of double
spacing. The route stage narrows those wires to the default rule at each pin: in
run 10's routed database (5_3_fillcell) the M1 and M2 segments and vias at the
clock buffers' pins carry no rule. The repair's router rerouted many of those
nets although the repair had not changed them (108 of the 122 nets named in the
violations were not among the nets whose pins changed), and in its result the M1
and M2 segments at the pins carry the rule (for example
``clknet_0_u_flow_table0/g_pending[1].write_clock`` at (45.55, 185.30) um). Held to
double spacing right at a clock buffer's pin, next to the M1 and M2 supply
rails, the router could not clear the spacing: the same class (101 on M1 and 174
on M2 in the first attempt's second pass) was there before DRT-1231 and the
retry, so the retry did not cause it. Run 9's repair met the same class (91 and
153) and cleared it in its fourth pass; run 10's did not.

The repair now takes the rule off the clock nets before it routes
(``flow/eco.tcl``; commit 6645714). Their routed wires keep the width and spacing
that the rule gave them; only wires routed in the repair follow the default
rule. The repair sessions also rename the clone cells and nets before the
extraction (``flow/final_names.tcl``), so that the SPEF reads back whole.

Run 10b: the repair again, from run 10's routed database
--------------------------------------------------------

At commit 6645714 the run went on from the post-route repair in the same build
folder (``make signoff``, 12 threads). The routed database is run 10's; the
placement stamp was brought up to date by hand after a comment-only change in
``flow/stages.mk``.

- The SPEF now read back whole (no STA-1648 or STA-1650). The reading before
  the repair was the same as run 10's: setup -28.6 ps, hold -34.4 ps.
- The repair made 448 changes (12 clock buffers, 35 resized cells, 303 hold
  buffers) and unrouted 515 nets. Detailed routing went 796, 29, 5, 0
  violations in four passes; no DRT-1231, no retry. Antenna check clean.
- After the repair, extracted: setup +6.9 ps, hold -2.1 ps (flow constraints).

Sign-off (``signoff run``, all groups): **SIGNOFF FAIL**, 27 groups pass.

.. code-block:: text

   FAIL  slack        hold/func/SS -2.3 ps, scan_in[27] to u_flow_table1/fetch_last_select[30]/SI
                      hold/func/FF -2.7 ps, scan_in[20] to u_core_state/credits[134]/SI (2 endpoints)
                      hold/shift/SS -6.8 ps, hold/shift/TT -1.3 ps (scan_in[27])
                      hold/capture/SS -2.3 ps, hold/capture/FF -2.7 ps
   OPEN  electrical   port_buffers: scan_in[27] meets logic with no buffer
   setup func SS +6.9 ps, TT +161.4, FF +231.4; shift SS +1,352 ps
   clock slew 50.2 ps, port skew 50.6 ps (limit 55.6), IR 2.08% at 132.8 mW
   112,347 cells, 54.9%, die 57,464 um2, router violations 0, DRC and LVS pass

The own scripts all passed (scan balance 298 to 300 cells, shift simulation 316
cycles, reset simulation, floorplan, SLVT 1.4%, hold buffers 2.81% of the area,
testability, shift load 16.4 mW against 132.8 mW).

Cause of the two misses:

- The 32 port buffers of the scan_out ports came in at stitching; the scan_in
  ports were left as stitching makes them, connected straight to their chains'
  first flops. Every scan_in port but scan_in[27] had since got a hold buffer
  from a repair, which sign-off counts as the port's buffer.
- The flow writes its SDC with the port delays' reference register frozen as
  chosen after the tree on estimated wires (``u_config/dropped[0]``), while
  sign-off chooses it on the extracted layout (``u_core_state/depth[147]`` at
  SS). The repair timed the scan_in paths against the first, saw them pass, and
  left them alone. Loaded without the port delays and with them set again from
  ``constraints/core_ports.sdc`` after the SPEF, the same session on run 10b's
  database shows the scan_in[27] path at -2.6 ps.

Commit 4f09c2c makes the repair sessions set the port delays again after
reading the SPEF (``flow/eco_sdc.tcl``), and buffers at the port each scan_in
port that still reaches a flop directly after the repair
(``flow/port_buffers.tcl``: 32 such ports on run 10's stitched placement, 1 on
run 10b's final database, 0 after buffering).

Run 10c: port delays as sign-off sets them, and the scan_in buffers
--------------------------------------------------------------------

At commit 4f09c2c the repair ran again from run 10's routed database, in the
same build folder (the stamps of the stages before it were brought up to date by
hand after a refactoring of ``flow/port_buffers.tcl`` that its placement use
does not see: the same buffers, names and places, tried on run 10's stitched
placement).

- The repair set the port delays again against
  ``u_final_select0/slot_index[14]/CLK`` after reading the SPEF, found
  scan_in[27] reaching its flop without a buffer, and then buffered it with a
  hold buffer of its own repair (``eco: 0 input ports buffered`` after it).
- 458 changes (12 clock buffers, 35 resized cells, 313 hold buffers), 525 nets
  unrouted; detailed routing 929, 29, 4, 0 violations, no DRT-1231.
- After the repair, extracted: setup +5.8 ps, hold -2.2 ps (flow constraints).

Sign-off: **SIGNOFF FAIL**, 27 groups pass.

.. code-block:: text

   FAIL  slack        hold/func/FF and hold/capture/FF -2.0 ps, one endpoint:
                      u_final_select1/slot_index[50]/QN to u_inflight/g_bank[7] SRAM ren_in
   FAIL  electrical   only because the pending row for port_buffers has nothing
                      left to hold (all 20 electrical items pass otherwise)
   setup func SS +5.9 ps, TT +161.4, FF +231.4; shift SS +1,351 ps
   hold func SS +12.9, TT +13.3; shift SS +24.3, TT +13.3, FF +3.1 ps
   clock slew 50.2 ps, port skew 50.8 ps (limit 55.6), IR 2.08% at 132.8 mW
   112,357 cells, 13,799 um2, 54.9%, die 57,464 um2; DRC, LVS, routing pass

Every own script passed (hold buffers 2.81% of the area).

The one miss is the path that the repair's own extraction afterwards read at
-2.2 ps at BC: the repair had given it hold buffers to +10 ps on estimated wires,
and the routed wires of those buffers and of the new clock buffer at that
SRAM's clock pin took 12 ps of it. Commit 379a12b adds a second round to the
stage where the first round's extraction still misses setup or hold: it repairs
again on the routed result and its extraction, without a second clock-sink step,
and extracts once more. Run 11 is the first to run it.

Run 10d: the second round of the repair
---------------------------------------

At commit 92e3681 the repair's second round ran by hand on run 10c's repaired
database and its extraction, as the stage now runs it (``flow/eco.tcl`` with
``ECO_SPEF=after ECO_CLOCK_SINKS=0``, 12 threads; run 11 had stopped there on
EST-0104, ``runs/route-11.rst``). The extraction after the round was not run;
the final stage and ``make signoff`` followed, with the stage stamps brought up
to date by hand.

- Read before the round: setup +5.8 ps, hold -2.2 ps (flow constraints).
- 30 changes (2 resized cells, 28 hold buffers), 61 nets routed again; detailed
  routing 46, 5, 1, 1, 0 violations, no DRT-1231; antenna check clean.

Sign-off (``signoff run``, all groups): **SIGNOFF FAIL**, but only because
the pending list still held the two hold rows of run 10c, which sign-off asks to
remove: every slack item passes, and the other 28 groups pass.

.. code-block:: text

   setup func SS +10.6 ps, TT +160.8, FF +231.4; shift SS +1,351 ps
   hold  func SS +12.9, TT +16.0, FF +9.9 ps; shift SS +24.4, TT +16.0, FF +8.6 ps
   clock slew 50.2 ps, port skew 50.8 ps (limit 55.6), IR 2.08% (14.6 mV) at 132.8 mW
   112,385 cells, 13,801 um2, 54.9%, die 57,464 um2
   router violations 0, DRC 0, LVS, routing and electrical (port buffers) pass
   final database sha256 94048e95...

Every own script passed. The pending list is empty from commit f8672f0, and the
release run on this database follows in the README.

Not done
--------

- No final database of run 10 itself: its post-route repair stopped. Runs 10b
  to 10d went on from its routed database with the repair of later commits.
- Run 10d's second round was run by hand, not by the stage's recipe, and no
  extraction after it was read; run 11, which ran the recipe, stopped on
  EST-0104. No clean checkout has yet run the whole two-round stage.
