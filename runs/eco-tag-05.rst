Tag ECO 5: clock trees and high-fanout nets on run E's database
===============================================================

Run E's final database (eco-tag-04) failed sign-off on setup (-30.7 ps at SS),
port skew (66.9 ps in func, 98.6 ps in capture, against 55.6 ps) and slew (40
pins on one net at SS). This record covers the causes read from that run's
sign-off reports and databases on 2026-12-26, the stage that
``make eco-trees`` (``flow/eco_tag_trees.tcl``) now runs on the database of the
second post-route round, the trials that chose its rules, and the sign-off of
its two runs, A and B; the committed stage is run B's. Placement, the patch, the first routing and the first two repair
rounds are run E's.

What the reports show
---------------------

The sign-off's own timing folder gives every register's clock arrival
(``timing/MODE/CORNER/sta.tsv``) and the port registers
(``audit.tsv``); release 1.0's sign-off of run 13 gives the same for the
release. Read side by side at SS in func mode:

* The port-skew figure is each port register's arrival against the mean of all
  11,353 clock sinks, not of the port registers. The mean rose from 0.476 ns
  (release 1.0) to 0.512 ns. The release's 9,569 sinks arrive 28.7 ps later on
  average (from 21 ps earlier to 83 ps later), and the 1,784 new ones at 0.552 ns
  on average.
* By stagger group, the release's sinks moved +43.6 ps (group 0), +30.7 (1),
  +28.4 (2) and +12.2 ps (3). The worst setup path launches in group 2
  (``u_config/configuration[289]``, 0.498 → 0.542 ns) and captures in group 3
  (``u_core_state/load[427]``, 0.460 → 0.469 ns): 35.6 ps of the 41.3 ps that
  its slack lost against release 1.0's +10.6 ps.
* Of the 76 port registers over the limit in func mode, 60 are new ingress
  stage tag bits (``g_stage``) that arrive late (up to 0.579 ns), and 16 are
  release registers of the dispatch outputs (12 ``dsp0_data``, 4 ``g_stream``,
  from 0.455 ns) that the later mean left early. In capture mode the latest is a new
  ingress ``lane_work`` bit at 0.610 ns.

Arrival at each clock buffer's output, timed with each database's own
extraction at SS (a probe session, not the sign-off's), places the delay:

.. list-table:: Output arrival along group 1's path to a new ingress leaf (ps)
   :header-rows: 1

   * - Cell
     - Release 1.0
     - Run E
   * - ``scan_group1_clock_mux``
     - 103.7
     - 105.1
   * - ``wire27725``
     - 222.0
     - 235.0
   * - ``clkbuf_0_scan_group1_clock_regs``
     - 319.9
     - 344.8
   * - ``clkbuf_2_2_0_scan_group1_clock_regs``
     - 393.8
     - 426.3
   * - ``clkbuf_3_4_0_scan_group1_clock_regs`` (16 loads in the release, 38 in run E)
     - 443.7 (slew 60.7)
     - 480.6 (slew 109.1)
   * - ``eco_tag_clock_leaf_1_3``
     -
     - 614.8

Two causes follow:

* **The upper tree lost its rule.** Clock tree synthesis gave 102 nets (the
  stagger groups' delay and wire buffers, the roots and the first level of each
  tree, and the gated-clock roots) a non-default rule with double spacing. The
  release's post-route repair takes the rule off for its own session
  (``flow/eco.tcl``), so release 1.0's final database carries none, while its
  wires keep the spacing. The ECO routes every signal net again, clock nets
  too, and so routed those 102 nets at default spacing in a fuller block: the
  clock nets of the release's clock buffers have the same length (33,019 um in
  both), but
  the delay along the upper tree grew, by a different amount in each group.
* **Late new leaves.** The new leaves under ``clkbuf_3_4_0_scan_group1_clock_regs``
  take about 130 ps from their parent's output to their own (release leaves:
  about 40 ps), since that parent drives 38 loads over 333 um at 109 ps of
  slew. Others hang behind the wire buffers that the ECO's pre-route repair put
  on long clock wires (``wire33117`` to ``wire33121``, ``max_length*``), one level
  deeper than the release's leaves, up to 0.647 ns. Where the 38 loads came from
  (the scan stage caps parents at the release's largest fanout, 26) was not
  traced.

The slew misses are all on ``net34896`` (82 sinks, 80 of them new, one BUFx24):
the post-route repair's ``repair_design`` counts it (RSZ-0034) and inserts
nothing (eco-tag-04).

The stage
---------

``make eco-trees`` writes the 102 nets' rules from release 1.0's
detailed-routing database by their drivers (``flow/eco_tag_clock_rules.py``),
extracts the second round's database (``flow/eco_extract.tcl``,
``ECO_SPEF=trees``), runs ``flow/eco_tag_trees.tcl`` on it, and then a third
round of the release's post-route repair and the final stage (``make
eco-second ECO_ROUND_OUT=dromore_third.odb``). The committed script's header gives
run B's rules; run A's were, in short:

1. The 102 nets get their release rule back and are routed again.
2. Each new leaf whose output arrives more than 10 ps after the median of its
   group's release leaves moves to a new parent, in clusters of at most 10
   leaves within 60 um. The new parent copies the nearest release parent (a
   BUFx12 for a wire over 60 um), stands within 15 um of the driver of the net
   that feeds it, on the way to its leaves, and that net is the one above the
   release parents whose driver's arrival plus 0.6 ps/um to the leaves is
   least. The upper nets (those with the rule) feed only a cluster more than
   150 um from every lower net, one cluster to a net. Buffers left driving
   nothing are removed.
3. Signal nets with at least 24 sinks whose slew at a sink is over 300 ps get a
   BUFx6f for each cluster of at most 24 sinks, placed at its centre
   (``insert_buffer``).

New cells are legalized with every other cell locked; the changed nets and the
rule's nets lose their wires and are routed again over the kept wires, with the
clock layers and the ECO's capacities, by incremental global routing and
detailed routing.

Trials of the leaf rules
------------------------

Each rule for step 2 was judged in the stage's own session, on the second
round's database, before any routing: the script reports the output arrival of
every leaf by group on placement estimates before and after its edits (and on
the extracted parasitics before them), with setup and hold. A trial that read
worse was stopped before global routing. Before the edits, on placement
estimates: setup +1.7 ps, hold -3.5 ps.

.. list-table:: Leaf output arrival after the edits, median of the release's and of the new leaves by group (ps, placement estimates)
   :header-rows: 1

   * - Trial
     - Rule
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Setup / hold (ps)
   * - before
     -
     - 552.5 / 584.6
     - 552.6 / 605.5
     - 550.7 / 613.5
     - 534.0 / 596.8
     - +1.7 / -3.5
   * - 3
     - late against the median; new parent within 15 um of the nearest driver one level above the release parents
     - 552.3 / 555.7
     - 547.9 / 542.5
     - 550.7 / 622.6
     - 533.7 / 550.1
     - -32.8 / -40.3
   * - 4
     - as 3, but the net above chosen by arrival plus 0.3 ps/um, up to the group roots
     - 579.3 / 492.6
     - 539.4 / 456.8
     - 561.4 / 487.4
     - 540.8 / 514.1
     - -117.4 / -125.2
   * - 5
     - as 3, at 0.6 ps/um, nets with the release's rule left out
     - 552.5 / 557.6
     - 547.9 / 542.5
     - 551.1 / 618.0
     - 533.7 / 551.2
     - -36.5 / -40.3
   * - 6
     - as 5, the ruled nets allowed (two clusters each) where the lower nets are late
     - 563.9 / 546.8
     - 546.0 / 526.1
     - 564.5 / 482.7
     - 539.3 / 523.9
     - -79.4 / -110.4
   * - 7
     - as 5, a ruled net (one cluster each, the earliest) only for a cluster over 150 um from every lower net
     - 556.0 / 560.5
     - 547.9 / 542.5
     - 561.2 / 518.5
     - 533.7 / 551.2
     - -35.2 / -112.2
   * - 8 (run A)
     - as 7, the latest ruled net that still beats the lower ones
     - 552.5 / 559.3
     - 547.9 / 542.5
     - 558.3 / 566.7
     - 533.7 / 551.2
     - -35.2 / -94.3
   * - run B
     - as 5, with repeaters every 80 um on a new parent's wire, and the post-route clock-sink buffers as leaves
     - 552.5 / 557.6
     - 547.9 / 542.5
     - 551.9 / 621.8
     - 533.9 / 550.0
     - -23.0 / -40.3

Trials 1 and 2 (not in the table) judged lateness at the leaf's input, which
misses the slew that a loaded parent passes on; in trial 1 the new parents stood
among their leaves, fed over up to 207 um, and the release leaves of group 2
arrived 21 ps later at their 90th percentile. Trial 8 went on to routing as run A
(below). Its worst hold misses on these estimates were scan and data inputs of
flow-table 0's pending-tag registers (down to -94.3 ps), its worst setup misses
new ingress ``lane_work`` registers (down to -35.2 ps), whose clocks the moves
had made earlier.

Run A
-----

The stage session of trial 8 was started by hand with the recipe's command on the
recipe's extraction (``make eco-trees`` had run the rule writer and the extraction,
and was stopped in its first trial). It then moved 105 leaves to 27 new parents,
removed two wire buffers, gave 102 nets their rule back, and buffered six signal
nets (18 buffers; ``net34896``, 82 sinks at 448 ps, got four):

.. code-block:: text

   eco_tag_trees: net net34896, 82 sinks up to 448.1 ps, gets 4 buffers
   eco_tag_trees: 6 signal nets over 300 ps, 18 buffers
   eco_tag_trees: 105 leaves moved to 27 new parents; 2 buffers removed
   eco_tag_trees: 102 clock nets routed again with the release's non-default rule
   eco_tag_trees: 176 nets to route again, 131 wires removed
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_scan_group2_clock_regs
   [INFO DRT-0267] cpu time = 06:06:36, elapsed time = 00:43:34, memory = 42062.26 (MB), peak = 47813.14 (MB)
   eco_tag_trees: routed, no violations
   Error: eco_tag_trees.tcl, 464 invalid command name "ag_trees"

Detailed routing of the 176 nets over the kept wires went 2,834, 746, 705, 184,
110, 95, 20, 2, 1, 1, 1, 0 and ended clean after 43 min 34 s; antenna checks
found nothing. The session had written ``5_route.odb`` and its clean report when
it stopped on the last line: the script's comments had been edited while it ran,
and the shifted text was read as a command after its last one (the code was not
changed; commit 21f2570 holds that code with those comments). The database was
taken on from there by the recipe's remaining commands, run by hand: ``make
eco-second ECO_ROUND_OUT=dromore_third.odb``.

The third round of the post-route repair read -34.2 ps setup and -96.4 ps hold on
its extraction, resized 158 cells (99 up, 59 threshold swaps), inserted one slew
buffer and 235 hold buffers, ended at +10.2 ps setup and +10.0 ps hold on its
estimates, and routed 762 nets clean (3,588, 220, 120, 9, 0; 21 min 24 s).

Sign-off of run A's final database
----------------------------------

The frozen-placement exceptions (2,301 removed, 201 moved, 20,614 added) and the
shift port groups (unchanged) were written again from it; then ``signoff run
signoff/dromore_tag.toml -j 12 --record`` (about 30 minutes):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 579 s
           fail slew/func/SS: 1 pins over; worst eco_tag_clock_leaf_2_4/A 0.3214 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed, 582 s
           fail setup/func/SS: -0.018013 ns (at least 0), u_final_select0/rank[4]$_DFF_P_/QN to u_core_state/depth[293]$_DFF_P_/D; 95 of 23737 endpoints miss, by 0.6053 ns in all
   FAIL  clocks       20 of 24 items passed, 1448 s
           fail port_skew/func/SS/clk: 0.065718 ns (at most 0.05555), u_core_state/credits[341]$_DFF_P_/CLK at 0.5581, mean 0.4924; 1 of 1037 port registers over
           fail port_skew/capture/SS/clk: 0.12345 ns (at most 0.05555), u_ingress/lane_work[178]$_DFFE_PP_/CLK at 0.6158, mean 0.4924; 13 of 1067 port registers over
   SIGNOFF FAIL dromore-tag (not signed off): 25 passed; failed: slack, clocks, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goal on rerouted nets (89,781) is open under its pending row. Against run E:

* **Slew**: 40 pins at SS (57 at FF) → 1 pin at SS, 0.3214 ns against 0.32, and
  none at TT or FF. The pin is the input of a group-2 leaf that a new parent
  (``eco_tag_clock_parent_2_20``, BUFx12) drives over about 170 um from an upper
  net. ``net34896`` and the other buffered nets no longer appear.
* **Setup** at SS: -30.7 → -18.0 ps (106 → 95 endpoints, 1.05 → 0.61 ns in
  all). The worst path again runs from group 2 to group 3: launch at 0.537 ns
  (release 1.0: 0.507), capture at 0.457 ns (0.459). Against release 1.0 the
  release's sinks now arrive +19.8 ps later in group 0, +9.1 in group 1, +26.2 in
  group 2 and +0.3 in group 3 (run E: +43.6, +30.7, +28.4, +12.2). Group 2 stays
  late: three of its upper nets now also feed new parents, over 140 to 199 um (and
  one of group 0's, over 250 um), and global routing dropped the rule on one of
  them (GRT-0273).
* **Port skew**, func: 66.9 → 65.7 ps at SS, 1 register over instead of 76; TT
  and FF now pass. The mean fell from 0.512 to 0.492 ns. The one register
  (``u_core_state/credits[341]``, a release register, 0.504 ns in release 1.0)
  sits behind a clock-sink buffer that the first post-route round added
  (``eco_clock_buffer_137026``), one level below a release leaf, at 0.558 ns.
* **Port skew**, capture: 98.6 → 123.5 ps at SS, 13 registers over (TT 9, FF 6):
  the four new ``lane_work`` bits behind ``eco_tag_clock_parent_0_11`` (136 um
  from its driver, 0.610 to 0.616 ns), two new group-2 tag registers at the far
  west edge (``writeback_tag[18]``, ``stage_alias[3]``, about 0.60 ns), six new
  pending-tag registers under the scan stage's gate clones (0.559 to 0.579 ns),
  and ``credits[341]``. The step moves only leaves; the gate clones' trees and
  the clock-sink buffers were left as they were.
* **Hold**: +9.4 → +4.6 ps at FF (func and capture), shift +9.8 ps.

.. list-table:: Run A's final database against run E and release 1.0 (run 13)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run A (eco-tag-05)
     - Run E (eco-tag-04)
     - Release 1.0
   * - Setup, func and capture, SS / TT / FF
     - -18.0 / +145.3 / +225.0 ps
     - -30.7 / +145.5 / +219.8 ps
     - +10.6 / +160.8 / +231.4 ps
   * - Hold, func and capture, FF / TT / SS
     - +4.6 / +15.0 / +11.4 ps
     - +9.4 / +16.0 / +22.4 ps
     - +9.9 / +16.0 / +12.9 ps
   * - Hold, shift, FF
     - +9.8 ps
     - +9.4 ps
     - +8.6 ps
   * - Port skew, func SS / capture SS (limit 55.6 ps)
     - 65.7 / 123.5 ps
     - 66.9 / 98.6 ps
     - 50.8 ps (func)
   * - Slew pins over 0.32 ns, SS / FF
     - 1 / 0
     - 40 / 57
     - 0 / 0
   * - Clock-pin slew at TT (limit 60 ps)
     - 42.9 ps
     - 43.2 ps
     - 50.2 ps
   * - Placed cells
     - 130,698
     - 130,214
     - 112,385
   * - Standard-cell area with taps
     - 16,414 um2
     - 16,371 um2
     - 13,801 um2
   * - Utilization with macros (own script)
     - 59.6%
     - 59.6%
     - 54.9%
   * - Hold buffers (own script)
     - 7,632, 559 um2, 3.41%
     - 7,192, 527 um2, 3.22%
     - 5,312, 390 um2, 2.83%
   * - Scan chains (own script)
     - 354 to 356 cells (0.56%)
     - 354 to 356 cells (0.56%)
     - 298 to 300 cells (0.67%)
   * - Signal wire, vias (detailed routing)
     - 1,187,040 um, 1,443,953
     - 1,184,577 um, 1,437,076
     - 924,132 um, 1,118,474
   * - Static IR drop, at the peak load
     - 2.12% (14.8 mV) at 141.9 mW
     - 2.12% (14.8 mV) at 141.7 mW
     - 2.08% (14.6 mV) at 132.8 mW
   * - Cells added, removed, moved, resized (goals)
     - 20,614, 2,301, 201, 1,962
     - 20,130, 2,301, 191, 1,879
     -
   * - Nets rerouted (goal at most 40,000)
     - 89,781 (pending)
     - 89,213
     -

Equivalence and the RTL check against the patched RTL, the bench, frozen
placement, LVS, DRC, routing, IR, hold and clock-pin slew pass. The own scripts
(``make eco-own-checks``) pass except the floorplan's utilization (59.6%
against 56% ± 3), as in run E: chains, shift simulation through 32 chains,
reset, SLVT (2.3%), hold buffers, testability and shift load (18.4 mW against
141.9 mW).

Run B
-----

Three changes to step 2, from run A's sign-off, in the committed
``flow/eco_tag_trees.tcl``:

* No new parent hangs on an upper net: they carry every sink of the group, and
  in run A three of group 2's fed far clusters and its release sinks arrived 26 ps
  later than in release 1.0 (the setup path).
* A new parent's wire to far leaves gets a BUFx12 repeater for each 80 um (run
  A's slew pin was at the end of an unrepeated 170 um wire).
* The post-route repair's clock-sink buffers (``eco_clock_buffer_*``) that hang,
  through buffers alone, under a stagger group's tree count as leaves
  (``credits[341]`` of run A sat behind one).

The stage session ran on the same second-round database and extraction, started
by hand with the recipe's command, and then the recipe's third round (``make
eco-second ECO_ROUND_OUT=dromore_third.odb``), also by hand. Run A's databases
and reports were kept aside first.

.. code-block:: text

   eco_tag_trees: 6 signal nets over 300 ps, 18 buffers
   eco_tag_trees: clkbuf_leaf_17_scan_group2_clock_regs drives nothing and is removed
   eco_tag_trees: 111 leaves moved to 35 new parents; 3 buffers removed
   eco_tag_trees: 102 clock nets routed again with the release's non-default rule
   eco_tag_trees: 199 nets to route again, 136 wires removed
   [INFO DRT-0267] cpu time = 06:40:48, elapsed time = 00:51:36, memory = 43028.95 (MB), peak = 47785.24 (MB)
   eco_tag_trees: routed, no violations

111 leaves (six of them clock-sink buffers) moved to 35 new parents, six of
them with repeaters (10 in all); a release leaf whose only load was such a buffer
was removed, so the ECO now removes 2,302 release cells. Detailed routing went
2,583, 664, 641, 122, 71, 46, 41, 41, 6, 0. The third round read -37.9 ps setup
and -63.2 ps hold on its extraction, resized 465 cells (141 up, 324 threshold
swaps) and inserted 192 hold buffers, ended at +10.2 and +10.0 ps on its
estimates, and routed clean (4,311, 228, 108, 9, 1, 1, 0; 24 min 46 s). Its log
reads ``wires of 0 changed nets removed`` for 1,495 nets that changed pins (run
A: 762); the repair had removed those wires itself, and sign-off's routing check
finds no open net.

Sign-off of run B's final database
----------------------------------

With the frozen-placement exceptions written again (the removed release leaf
added) and the shift port groups unchanged, ``signoff run
signoff/dromore_tag.toml -j 12`` (31 minutes, without ``--record``: the rows of
``runs/signoff.csv`` stay run A's):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 607 s
           fail slew/func/SS: 8 pins over; worst u_flow_table1/g_pending[3].stored_tag[2]$_DFF_P_/D 0.3215 ns (at most 0.32), u_flow_table1/g_pending[1].stored_tag[2]$_DFF_P_/D 0.3214 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed, 610 s
           fail setup/func/SS: -0.00798 ns (at least 0), u_parking1/u_ram/u_macro/rdata_out[61] to u_inflight/g_bank[7].forward$_SDFF_PP0_/D; 4 of 23737 endpoints miss, by 0.02113 ns in all
   FAIL  clocks       21 of 24 items passed, 1483 s
           fail port_skew/capture/SS/clk: 0.10491 ns (at most 0.05555), u_flow_table0/writeback_tag[18]$_DFF_P_/CLK at 0.5966, mean 0.4916; 9 of 1067 port registers over
   SIGNOFF FAIL dromore-tag (not signed off): 26 passed; failed: slack, clocks, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults

* **Setup** at SS: -8.0 ps, 4 endpoints, 21 ps in all (run A -18.0 ps, 95
  endpoints). The worst path starts at parking buffer 1's read data.
* **Port skew**, func: passes at SS, TT and FF (49.5 ps at SS).
* **Port skew**, capture: 104.9 ps at SS, 9 registers over (TT 6, FF 3; run A
  13): the two group-2 tag registers at the far west edge (``writeback_tag[18]``
  at 0.597 ns, ``stage_alias[3]`` at 0.583 ns, now behind repeaters from a lower
  net 176 to 197 um away), six pending-tag registers under the scan stage's gate
  clones (0.556 to 0.579 ns) and ``flow_table1/stage_entry[19]`` (0.567 ns). The
  ``lane_work`` bits and ``credits[341]`` are within the limit.
* **Slew**: 8 pins at SS, at most 0.3215 ns against 0.32, D pins of flow table
  1's pending-tag registers (run A: one clock-leaf input at 0.3214 ns); none at TT
  or FF. Their net (9 sinks, driven by an INVx1) has fewer than the 24 sinks
  that step 3 looks at, and the third round's ``repair_design`` found no slew
  violation on its extraction.
* **Goals**: cells added 20,479, removed 2,302, moved 215, resized 2,183 (all
  within their goals); nets rerouted 89,681, open under its pending row.
* **Hold** +6.1 ps at FF (func and capture), +9.9 ps in shift. IR 2.12% (14.8
  mV) at 141.9 mW. Placed cells 130,562, standard-cell area 16,409 um2, signal
  wire 1,186,670 um.

Equivalence and the RTL check against the patched RTL, the bench, frozen
placement, LVS, DRC, routing, IR, hold and clock-pin slew (42.9 ps at TT) pass.
The own scripts (``make eco-own-checks``) pass except the floorplan's utilization
(59.6% against 56% ± 3): chains of 354 to 356 cells (0.56%), the shift simulation
through 32 chains, reset, SLVT (2.5%), hold buffers (7,480, 548 um2, 3.34%),
testability, and shift load (18.5 mW against 141.9 mW). Picture:
``runs/layout-eco-tag-05b.png``.

Next
----

* The capture-mode port registers under the gate clones and at the far west
  edge need an earlier clock than any lower net gives them; the upper nets gave
  it at the cost of the group's other sinks (run A). A feed from the upper tree
  through its own buffer, or moving these registers' leaves nearer their group's
  tree, are the open choices.
* Step 3 with a lower sink count, or the post-route repair's ``repair_design``
  with a slew margin, for the last slew pins.
* The 4 setup endpoints (-8.0 ps) are for the post-route repair's next round.
