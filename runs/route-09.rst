Run 9: stagger groups on the final placement, a planned clock tree, and the post-route repair
=============================================================================================

Run 9 builds every stage from a clean checkout on an empty build folder, on 12
threads, from synthesis to sign-off. It started at commit 45885b7. Commits
landed while it ran, each before the stage that reads its files, and the
stages' content stamps show that every stage's inputs at the end are the ones
it ran on. Two stages were finished by hand after a fault in a report step
that came after the stage's database was written (below); no database was
changed by that.

Changes against run 8
---------------------

- RTL (commit eb42763, ``runs/synth-09-core-state.rst``): core_state builds its
  two-winner update and the credit turn only above 32 tree leaves. Synthesis
  counts 106,364 cells against 110,051.
- Stagger groups: the full global placement starts again from the core centre,
  so run 8's groups, cut on the placement without pins, were spread over the
  whole core width (each group's flops from x = 2 to 217 um at 3_3). Scan
  stitching now runs in the hook after the timing-driven placement
  (``flow/place_stitch.tcl``), and the groups are bands of the final placement.
- Clock tree plan: leaf clusters of 16 flops within 30 um, a buffer every 40 um,
  and clock gates clustered four at a time within 30 um instead of the tree
  builder's 333 um.
- North row by lane: each parking buffer stands in the middle of its lane's
  four in-flight banks (``IF0 IF1 | PK0 IF2 | IF3 IF4 | IF5 PK1 | IF6 IF7``).
- No extra flow hold margin at the macro clock pins (below).

Stages
------

.. code-block:: text

   synthesis      4 min; 106,364 cells
   global place   3_3: 115,042 cells, 13,415 um2 with taps, 53.7%, setup WNS -113.7 ps
                  (func, SS, estimated wires); 7,720 scan clusters, groups of
                  2,392, 2,392, 2,392 and 2,393 flops, 32 chains of 298 to 300
   placement      3_place: 115,272 cells, 13,459 um2, 53.8%, setup WNS -3.3 ps
   clock trees    8 min; 4_cts: 120,890 cells, 13,989 um2, 54.8%, setup WNS +8.3 ps,
                  hold WNS +9.4 ps (BC), 3,971 hold buffers, 44 clock-sink buffers
   global route   8 min; no overflow, 27.2% of the adjusted capacity, clock slack
                  +9.8 ps (setup with the 10 ps margin), 296 more hold buffers
   detailed route 49 min, 0 violations; peak 46.4 GB

The tree report at TT on estimated wires (``flow/clock_report.tcl``), for the
flops of each group (the clock gates count for slew only):

.. code-block:: text

   group   flops  gates    min ps   mean ps    max ps   skew ps   slew ps
   0        2392      7     372.0     402.5     447.1      75.1      43.5
   1        2392     20     347.0     413.0     483.4     136.4      43.6
   2        2392      1     396.5     405.6     419.4      22.9      37.5
   3        2393      0     380.3     393.2     433.3      52.9      38.1
   clock report: worst clock-pin slew 43.6 ps

On run 8's tree the same report reads 31 to 93 ps of slew, the worst at a
u_flow_table1 clock gate. Group 1, which holds most of the flow-table clock
gates, has the widest spread: the tree builder balances gated branches
against free ones only coarsely.

Post-route repair
-----------------

Extracted with OpenRCX and timed at SS, FF and TT, the routed block read:

.. code-block:: text

   eco: before repair, extracted parasitics
   worst slack max -8.3
   worst slack min -8.8
   tns max -8.7
   place24476/A                          320.0  342.5  -22.5 (VIOLATED)
   u_final_select1/_5293_/A2             320.0  335.5  -15.5 (VIOLATED)
   u_final_select0/_5217_/A2             320.0  334.1  -14.1 (VIOLATED)
   (seven slew pins over 320 ps in all)

Four clock pins were over 60 ps of slew at the slow corner. The stage added
12 clock buffers (ten of them at SRAM clock pins, two on one group-2 leaf),
8 slew buffers, 98 resized cells (87 of them a threshold-voltage swap) and 193
hold buffers, 514 new or resized cells in all. It removed the wires of 675 of
the 1,092 nets that these changes touched and routed them over the kept wires:
the router's passes left 1,386, 293, 273, 4 and 0 violations in 36 minutes
(peak 47.8 GB, with a 24 GB swap file as a guard). No pin lost its access
point this time, so the retry after DRT-1231 did not run. Extracted again:

.. code-block:: text

   eco: after repair, extracted parasitics
   worst slack max 1.3
   worst slack min 3.9
   tns max 0.0

with no slew, capacitance or fanout violation at any of the three corners.

Hold figures at global route
----------------------------

In run 8 the global-route stage closed its hold repair at -69.3 ps (a scan
input of a u_flow_table1 pending register behind the slow clock gates), while
the same database, routed globally again in a fresh session, read -21.8 ps,
and +91.6 ps at that very endpoint. Sign-off read -50.4 ps there on the routed
block. In run 9 the stage closed at its 10 ps margin (hold) and +9.8 ps setup;
a fresh session on its database read +6.5 ps hold at BC, but -44.8 ps setup
at WC (u_final_select1 stage_limit[9]); the routed and extracted block read
-8.8 ps and -8.3 ps before the post-route repair. A fresh session routes every
net again from nothing, which gives a different global route from the stage's
incremental one, and its figures strayed from the routed result by up to
160 ps at one endpoint (run 8) and 36 ps of setup (run 9). The stage's own
closing figures tracked the routed block within about 20 ps in both runs, so
decisions rest on those and on the extracted figures of the post-route repair.

Final and sign-off (run 9a)
---------------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=12`` wrote the final database and
GDS, passed the feed-point and shift-port checks and ran sign-off in all three
modes at SS, TT and FF, with the pending list empty:

.. code-block:: text

   PASS  lock, placement, size, design, bench, structure, equiv, coverage,
         mutants, grid, lvs, gatesim, crossings, macros, power, parasitics,
         slack, corners, drc, ir, rtl, routing, constrained, clocks, sdc, goals
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 32 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 27 more
   SIGNOFF FAIL dromore (not signed off): 27 passed; failed: electrical

Scan stitching now runs after the placer's port buffering, so the AND gate
that ends each chain drives its ``scan_out`` port directly. Run 8 stitched
before that buffering and passed this item. Everything else passed:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 8
     - Run 9a
   * - Setup, func and capture, SS / TT / FF
     - -5.3 ps / met / met
     - +1.3 / +158.1 / +230.7 ps (func FF +234.7)
   * - Setup, shift, SS
     - met
     - +1,325 ps
   * - Hold, func and capture, FF / TT / SS
     - -50.4 / -10.0 / -7.9 ps
     - +4.0 / +15.8 / +16.6 ps
   * - Hold, shift, FF / TT / SS
     - -50.4 / -10.0 ps / met
     - +6.2 / +16.4 / +16.6 ps
   * - Slew, capacitance
     - 14 pins over at SS
     - none over
   * - Clock-pin slew (TT, limit 60 ps)
     - 58.4 ps
     - 42.1 ps
   * - Port skew (limit 55.6 ps)
     - one register at 108 ps
     - 52.7 ps
   * - Clock skew, insertion at SS
     - not recorded
     - 160.6 ps, 475 ps
   * - Power, static drop
     - 140.8 mW, 2.14%
     - 132.7 mW, 2.08% (14.5 mV)
   * - Cells, standard-cell area
     - 125,561, 15,021 um2
     - 112,153, 13,772 um2
   * - Wire
     - 1,077,451 um
     - 923,134 um
   * - Die, utilization
     - 57,464 um2, 56.6%
     - 57,464 um2, 54.9%

The wire is 14% shorter, mostly because each group's tree and chains now stay
in their own band of the core. Utilization fell below run 8's because synthesis
gives 3,687 fewer cells and the repairs add fewer; the outline is the same
(core 216.0 x 256.5 um, aspect ratio 1.19).

Own scripts (run inside ``make signoff``), all PASS:

.. code-block:: text

   scan_balance: PASS groups=4 chains=32 flops=9569 chain_lengths=298..300 spread=0.67%
   scan_shift: PASS chains=32 cycles=316
   reset_xsim: PASS netlist 6_final.v (rtl not run: Icarus cannot parse it)
   check floorplan: PASS
   slvt share: PASS, 0.8% of 112153 cells are SLVT, limit 25%
   hold_buffer_area: PASS 5179 hold buffers, 380.39 um2 of 13772.37 um2 standard-cell area, 2.76% (limit 10%)
   testability: PASS, measures of 5 units in 20.7 s
   shift_load: PASS shift 16.400 mW, peak functional 132.710 mW

Testability on run 9's final netlist (``scripts/testability.py``) gives the
picture of run 8: the score lanes have no net over 200 in CC0, CC1 or CO, and
the hard nets are core_state's load-score arithmetic (1,976 nets over 200,
CO up to 770) and the final selects' one-hot credit picks (480 and 486 nets).
The decision in ``doc/testability.rst`` (no test points) stands.

Extra hold margin at the macros
-------------------------------

The tree stage first ran with run 8's 25 ps of extra hold uncertainty at the
macro clock pins. Its repair stopped at 751 hold buffers with -45.4 ps left at
u_parking0's read address, 552 ps of total hold slack and setup at -0.9 ps.
The same stage from the same placement without the extra margin inserted 3,971
hold buffers and ended at +9.4 ps hold and +8.3 ps setup, so the margin cost no
buffers but stalled the repair. The flow's default is now 0 (commit 90165c9),
and the tree stage was run again with it; its database hashes the same as the
trial's. The routed block read -8.8 ps of hold before the post-route repair,
which closed it.

How the run went
----------------

- The tree stage's first attempt stopped in the new clock report, on a clock
  gate that the repair had cloned (no group property); the report was fixed
  (5bd1f29), and the stage's last two commands (the report and the copy of
  the database) were run by hand, since the tree database was already written.
- The tree stage ran again with the macro margin at 0 (90165c9). Its report
  step then stopped on a summary that cut the report's last line (3bf90e6), and
  again its last two commands were run by hand.
- The final stage's first attempt crashed in the clock report on extracted
  wires (signal 11 in OpenROAD's arrival query); that report was taken out of
  the final stage (3750101), which then ran again.
- Sign-off found the unbuffered ``scan_out`` ports (run 9a). The post-route
  repair now buffers them (98fb927), and the stage ran again from the routed
  database (run 9b).

Post-route repair with port buffers (run 9b)
--------------------------------------------

The post-route repair ran again from the router's database with the port
buffering of commit 2e99158: it made the same repairs as in 9a (12 clock
buffers, 8 slew buffers, 98 resized cells, 193 hold buffers) and put a BUFx2
at the AND gate of each of the 32 ``scan_out`` ports, 546 new or resized cells
in all. It removed the wires of 707 nets, and the router's passes left 2,678,
320, 281, 1 and 0 violations. Extracted again:

.. code-block:: text

   eco: after repair, extracted parasitics
   worst slack max -17.5
   worst slack min 2.4
   tns max -17.5
   scan_out_7__port_buffer/Y             320.0  482.8 -162.8 (VIOLATED)
   scan_out_31__port_buffer/Y            320.0  481.7 -161.7 (VIOLATED)
   (17 pins over, all at the new port buffers)

A buffer at the AND gate drives the whole wire to the south pin, which a BUFx2
cannot do within the slew limit, and the setup miss is on those wires too. The
buffers now stand at their ports, just inside the core edge, as the placer's
own port buffers do (commit 3094a03); tried by itself on the routed database,
that put all 32 under their pins with a legal placement, but it has not run
through the stage.

Sign-off of run 9b (``make signoff SIGNOFF_FLAGS=--record JOBS=12``) gave
SIGNOFF FAIL with 27 checks passing and electrical failing on 16 of 19 items:
``port_buffers`` now passes, but slew in func, shift and capture at SS is
over on the 17 new port buffers (worst ``scan_out_7__port_buffer/Y`` 482.8 ps
against 320). Slack passes all 54 items (setup +0.65 ps at SS, hold +2.4 ps
at FF); the post-route repair's -17.5 ps came from the flow constraints,
which leave ``scan_en`` free. Run 9a, with one failing item, stays the
recorded sign-off (``runs/signoff.csv``); the own scripts were not run on 9b.

Not checked, and next
---------------------

- ``make handoff-views HANDOFF_RUN=route-09`` on run 9a's final database wrote
  the SS Liberty view but stopped on the read-back of the final SPEF: the
  eight clock gates that the post-tree repair cloned
  (``clone_1_u_flow_table1/g_pending[0..7].u_gate/u_cell``) carry a ``/`` in a
  flat name, and the SPEF's names for them and their nets are not found when it
  is read back (STA-1648, STA-1650). The same SPEF is behind the crash of the
  clock report in the final stage. Sign-off extracts for itself and passed.
  Building the tree without gate cloning in its repair (``-skip_gate_cloning``)
  would remove those names; it changes the tree stage and waits for the next
  full run. No hand-off views of run 9 exist yet.
- The per-group clock report on extracted wires crashed OpenROAD, so the
  routed block's group skews are known only through sign-off's clock checks
  (port skew 52.7 ps against 55.6).
- Port skew (2.9 ps of margin) and SS setup (1.3 ps) pass narrowly. Balancing
  the gated branches of group 1 against its free ones would widen both.
- The port buffers belong in the stitching step, ahead of placement repair;
  the post-route repair carries them until the next full run.
