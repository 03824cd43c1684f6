Run 8: the whole flow from a clean checkout, with the post-route fixes moved ahead of routing
=============================================================================================

Run 8 is the first run since run 6 that builds every stage: a fresh checkout on
an empty build folder, synthesis to GDS and sign-off, on 12 threads. Commits
landed while it ran, each before the stage that reads its files; make redid no
stage, and the inputs of every stage are the same at commit 106ede9 as when the
stage ran (the stages' content stamps show it). The run then went:

- ``make synth`` at bf841c8, then ``make grt`` (floorplan to global route) at
  ba5f749, ``make route`` at 18c15fc;
- ``make signoff`` at 5fdb865 ran the post-route repair, which stopped in
  detailed routing (below);
- ``make signoff SIGNOFF_FLAGS=--record JOBS=12 FLOW_ECO=skip`` at 106ede9 took
  the router's database unchanged through the final stage, the two
  committed-file checks, sign-off and the project's own scripts.

Changes against run 7
---------------------

Run 7 made three fixes only after detailed routing. Run 8 makes them before:

- Constants: synthesis leaves two constant nets as an inverter on a tie cell
  (256 and 259 loads in the score lanes). The floorplan stage now puts a tie
  cell in each inverter's place before it splits the tie nets:

  .. code-block:: text

     post-floorplan: INVx1_ASAP7_75t_R u_score_lane0/_07100_ on tie u_score_lane0/_07100__34 replaced by tie high, 256 loads
     post-floorplan: INVx1_ASAP7_75t_R u_score_lane1/_07399_ on tie u_score_lane1/_07399__39 replaced by tie high, 259 loads

- Clock pins far from their leaf buffer: after the tree, every group of
  register clock pins over 50 ps of slew at the slow corner (estimated wires)
  within 15 um gets a BUFx8 at its centre:

  .. code-block:: text

     post_cts: 90 clock buffers for 62 clock nets with 345 sinks over 50 ps

- Hold margin at the macros: the macro clock pins carry 25 ps more hold
  uncertainty in the flow's own repair (33 ps against the clock's 8), from run
  6's and run 7's misses at SRAM inputs. Setup repair keeps 10 ps from
  placement on (0 before) and slew repair 10%.

The flow now also runs at 12 threads by default, since global placement
repeats exactly only at one thread count and the shift port groups follow it:
``constraints/shift_port_groups.tcl`` was written again from run 8's global
placement (85 lines differ from run 7's).

Stages
------

.. code-block:: text

   synthesis     5 min; 113,024 cells, SLVT 1.2% (synthesis maps LVT and RVT only)
   placement     3_place: 122,505 cells, 14,111 um2 with taps, utilization 55.0%,
                 setup WNS -36.3 ps, TNS -0.30 ns (func, SS, estimated wires)
   clock trees   15 min 29 s; 4_cts: 131,444 cells, 15,026 um2, 56.6%,
                 setup WNS +6.9 ps, hold WNS -45.7 ps, TNS -0.45 ns (BC)
   global route  43 min (38 of them timing repair); no overflow, 1,290,303 um,
                 clock slack +8.8 ps (setup, with the 10 ps margin)
   detailed route  56 min on 12 threads, seven passes: 25,573, 3,234, 1,965,
                 51, 4, 4, 0 violations; peak 48.9 GB

The four group trees came within 11 ps of each other (537.2, 537.3, 545.6 and
547.8 ps at SS, estimated wires), so the balancing step added no delay stage,
and each macro's late clock arrival was between 1.4 ps before and 27.4 ps
after its anchor register's.

At the end of its hold repair the global-route stage reported -69.3 ps (a scan
input in a flow-table pending register). Routed again globally in a fresh
session and estimated from those routes, the same database read -21.8 ps, with
ten scan inputs and one SRAM address pin under zero; the run went on to
detailed routing on that reading.

Post-route repair
-----------------

Extracted with OpenRCX and timed at SS, FF and, new in this run, TT, the
routed block read:

.. code-block:: text

   eco: before repair, extracted parasitics
   worst slack max -4.2
   worst slack min -50.4
   tns max -12.8
   u_flow_table1/g_pending[3].u_gate/u_cell/CLK  320.0  465.5 -145.5 (VIOLATED)
   u_flow_table1/g_pending[1].u_gate/u_cell/CLK  320.0  465.1 -145.1 (VIOLATED)
   u_flow_table1/g_pending[0].u_gate/u_cell/CLK  320.0  464.8 -144.8 (VIOLATED)
   u_flow_table1/g_pending[4].u_gate/u_cell/CLK  320.0  464.5 -144.5 (VIOLATED)
   u_inflight/_08432_/A                          320.0  338.3  -18.3 (VIOLATED)

The four clock gates sit on one branch of group 3's tree, about 100 um from
the buffer that drives it, and the post-tree step looked only at register
clock pins. On the tree database with estimated wires the same pins read
102.8 ps, so the step would have buffered them; it now includes the clock
gates' clock pins (commit ad807d6, not yet run through the flow).

The repair made 15 clock buffers, one slew buffer, 124 resized cells (87 of
them a threshold-voltage swap) and 79 hold buffers, which in its own estimate
left setup at +10.6 ps and hold at +10.0 ps. It removed the wires of 412 of the
565 nets that these changes touched and routed them over the kept wires. The
router's first pass left 1,128 violations (a full route: 25,573) and its second
307; then it stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_state/depth\[445\]$_DFF_P_/SI does not have access point

on a scan input whose net the repair had not touched. The stage now removes
that net's wire and routes again, at most four times (commit d40d9ba, tried
with a stand-in router on the platform's gcd design only). There was no time
in the session for a second attempt, so the final stage and sign-off took the
router's database unchanged (``FLOW_ECO=skip``).

Final and sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=12 FLOW_ECO=skip`` wrote the final
database and GDS, passed the feed-point and shift-port checks, and ran sign-off
in all three modes at SS, TT and FF (``runs/signoff.csv``):

.. code-block:: text

   PASS  lock, size, placement, design, structure, bench, equiv, crossings,
         coverage, mutants, gatesim, grid, macros, power, parasitics, corners,
         rtl, ir, exceptions, constrained, sdc, goals
   FAIL  routing, drc, lvs   every item passes; each fails only on its pending
                             row from run 7 (lost patch shapes), which nothing
                             fails any more; the rows are gone
   OPEN  electrical   slew/*/SS: 14 pins over; worst u_flow_table1/g_pending[3].u_gate/u_cell/CLK
                      0.4655 ns (at most 0.32); TT 9 pins, FF 38 pins
   FAIL  slack        44 of 54 items passed
         setup/func/SS, capture/SS: -5.3 ps, u_parking0/u_ram/u_macro/rdata_out[61] to
                      u_inflight/g_bank[3].u_ram/u_macro/ren_in; 6 endpoints
         hold/func/FF, capture/FF: -50.4 ps, u_dispatch/dsp1_data[79] to
                      u_flow_table1/g_pending[1].stored_payload[35] SI; 10 endpoints
         hold/shift/FF: -50.4 ps, 9 endpoints
         hold/func, capture, shift at TT: -10.0 ps, 3 endpoints
         hold/func/SS, capture/SS: -7.9 ps, scan_in[16] to
                      u_score_lane0/g_quad[0].entrant[30] SI; 1 endpoint
   FAIL  clocks       21 of 24 items passed: port_skew/capture at SS, TT, FF:
                      u_flow_table1/g_pending[3].stored_payload[8] clocked 108 ps after
                      the mean (at most 55.6 ps); clock-pin slew 58.4 ps passes (limit 60)
   SIGNOFF FAIL dromore (not signed off): 22 passed; failed: routing, drc, lvs,
                slack, clocks; open: electrical

One fault explains most of the misses. The clock pins of four clock gates of
u_flow_table1 (g_pending 0, 1, 3 and 4) sit on a branch of group 3's tree about
100 um from the buffer that drives it, and see 465 ps of slew. The registers
behind those gates are clocked late, so paths into them miss hold by up to
50.4 ps at FF. The five worst hold paths that sign-off lists all end at these
registers. The one port register over the port-skew limit is behind them too,
and the gates' clock pins lead the slew list. Sign-off lists only its worst
paths, so not every one of the 10 FF hold endpoints was seen. The setup miss
(-5.3 ps) is a path from one SRAM to another, timed on typical-only views. The
SS hold miss is a scan input port into a score-lane register.

Against run 7: routing, DRC and LVS pass again on a database that no repair
touched. Setup is -5.3 ps (run 7: -14.5). The FF hold miss is worse (-50.4 ps
against -15.8) but sits on fewer endpoints (10 against 46). None of the hold paths that
sign-off lists ends at an SRAM input (run 7: most of them did). Slew is over on 14 pins at SS (run 7: 9), by up to
145 ps (run 7: 49). Clock-pin slew passes (58.4 ps). Port skew fails on one
register.

Power was 140.8 mW on the workload's peak window and static drop 2.14%
(15.0 mV). The standard cells cover 15,021 um2 and the wires run 1,077,451 um
(M2 155,518, M3 321,256, M4 207,806, M5 214,776, M6 149,766, M7 28,330, none on
M1, M8 or M9). Utilization is 56.6% (cells and macros over the core of
216.0 x 256.5 um; die 220.32 x 260.82 um; macros 16,357 um2).

Own scripts (run inside ``make signoff``), all PASS:

.. code-block:: text

   scan_balance: PASS groups=4 chains=32 flops=9572 chain_lengths=298..300 spread=0.67%
   scan_shift: PASS chains=32 cycles=316
   reset_xsim: PASS netlist 6_final.v (rtl not run: Icarus cannot parse it)
   check floorplan: PASS
   slvt share: PASS, 3.0% of 125561 cells are SLVT, limit 25%
   hold_buffer_area: PASS 9460 hold buffers, 692.75 um2 of 15020.81 um2 standard-cell area, 4.61% (limit 10%)
   shift_load: PASS shift 18.200 mW, peak functional 140.753 mW

Next
----

- Run the flow again from the tree stage with the clock-gate pins in the
  clock-sink step (commit ad807d6), and the post-route repair with its
  DRT-1231 retry (commit d40d9ba).
- The hold buffers nearly doubled against run 7 (9,460 against 4,924). The
  25 ps of extra hold margin at the macros and the clock gates' late branch
  both add to that; the run did not measure how much each adds.
- The macro clock pins read over 50 ps of slew even one buffer from the pin,
  so the clock-sink step adds a buffer on each, which only delays the macro's
  clock. Leaving macro pins out of that step is the next change, once a run
  shows their slew against the limit.
