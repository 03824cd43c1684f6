Run 6: spread placement, held-back M2 and the whole sign-off run
=================================================================

Run 6 is the first run of ``make signoff`` from a clean checkout. The stages
through global route ran from commit 1b5420e (``make grt``); the checkout was
then brought to commit 336369e, whose changes touch only the sign-off
configuration, the hand-off target and the feed-point check and none of the
stage inputs, and ``make signoff SIGNOFF_FLAGS=--record JOBS=12`` went on from
the saved global route. Every flow stage ran on 8 threads.

It changes two things against run 5 (``route-05.rst``), both for the M2
violations that run 5's detailed routing could not clear:

- placement at a target density of 0.50 instead of 0.60, with one site of
  padding on each side of every cell at global and detailed placement;
- global-route layer adjustments of 0.60 on M2, 0.45 on M3, 0.20 on M4 and 0.15
  on M5 to M7, in place of the platform's 0.25 on every layer, set at the
  global-route stage only (``flow/pre_global_route.tcl``).

Placement
---------

The cells now fill the core evenly (``layout-cts-06.png``; compare
``layout-cts-05.png``). The longer wires cost timing before repair, and repair
got it back:

.. code-block:: text

   stage 3_3_place_gp  setup WNS -196.5 ps, TNS -116345.6 ps   (run 5: -174.6 ps, -13469.6 ps)
   stage 3_5_place_dp  setup WNS -188.4 ps, TNS -109698.3 ps   (run 5: -100.9 ps, -5877.5 ps)
   stage 3_place, func mode at the slow corner (WC)
   cells 122555, 14132 um2 (taps included); macros 16357 um2
   utilization 55.0% (cells and macros over the core)
   setup WNS -5.9 ps, TNS -13.8 ps

Clock tree
----------

The four group trees came out at 507 to 529 ps and the balancing stages brought
them to 528 to 537 ps. Each macro is clocked 9 to 46 ps after its anchor at SS
(the two flow-table macros of lane 1 are the latest, as in run 5).

.. code-block:: text

   post-cts: round 0 group latencies 524.0 529.4 519.5 507.3 ps, target 529.4 ps
   post-cts: round 2 group latencies 528.1 529.4 536.7 534.8 ps, target 529.4 ps
   post-cts: u_flow_table1/g_bank\[0\].u_ram/u_macro clock 613.1 ps late, 334.8 ps early; anchor -45.6 ps late, -31.8 ps early
   stage 4_cts, 4_cts mode at the slow corner (WC)
   cells 129624, 14902 um2 (taps included); macros 16357 um2
   utilization 56.4% (cells and macros over the core)
   setup WNS -1.8 ps, TNS -3.1 ps
   hold WNS 3.2 ps, TNS 0.0 ps at the fast corner (BC)

Repair after the tree inserted 4,123 hold buffers (2,710 in run 5): the
spread placement lengthened the clock tree's branches as well as the data
wires.

Global route
------------

No overflow. Against run 5, M2 carries 23% less demand and M4 to M6 take the
difference; the total wire grew by 24% with the spread cells.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              535342        268680           50.19%             0 /  0 /  0   (run 5: 349131)
   M3              964711        522855           54.20%             0 /  0 /  0   (run 5: 523736)
   M4             1095795        336190           30.68%             0 /  0 /  0   (run 5: 201911)
   M5             1282445        378477           29.51%             0 /  0 /  0   (run 5: 194343)
   M6             1066611        257097           24.10%             0 /  0 /  0   (run 5: 125678)
   M7              948116         52785            5.57%             0 /  0 /  0   (run 5: 30470)
   Total          5893020       1816084           30.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1258028 um            (run 5: 1017227 um)
   [INFO RSZ-0032] Inserted 226 hold buffers.
   [INFO FLW-0009] Clock clk slack 0.052

Setup repair at global route ended at +0.05 ps and hold at +10.0 ps (the
10 ps margin), both from the flow's estimate. The run went on to detailed
routing.

Detailed routing
----------------

Detailed routing ended clean: no violation after seven passes, in 2 hours 5
minutes. The first pass took 41 minutes and left 25,846 violations (run 5: 46
minutes, 38,973); the second took 54 minutes and left 3,185 (run 5: 66 minutes,
7,847); the later passes took 19, 8, 1, 0.1 and 1.4 minutes.
M2 end-of-line keep-out still leads, at about a fifth of run 5's count after
two passes. Memory peaked at 45.7 GB of the machine's 47 in the second pass, as
in run 5; a 24 GB swap file on the machine kept the run from being killed if it
grew further (none of it was used by then).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25846.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   1332      0    104      0    117      0     23
   Metal Spacing      109    466      0    994      0    245      0    203
   Short                0   1218     30    232      8    252     40    266
   eolKeepOut           0  10035      0    403      0    657      0    132
   Total wire length = 1045644 um.

   after the second pass: 3,185 (then 1,722, 43, 2, 2, 0)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    310      0     21      0     40      0      4
   Metal Spacing       14     53      0    241      0     33      0     10
   Short                0    140      1     52      1     27      0      2
   eolKeepOut           0   1473      0     79      0    154      0     21

Final and sign-off
------------------

The flow wrote the GDS, and ``signoff run signoff/dromore.toml -j 12 --record``
ran on it in all three modes at SS, TT and FF (``runs/signoff.csv``). The
whole ``make signoff`` took 184 minutes of wall time from the global route.

.. code-block:: text

   PASS  lock, size, placement, bench, structure, design, grid, equiv, coverage,
         mutants, gatesim, crossings, macros, lvs, power, parasitics, corners,
         rtl, drc, ir, exceptions, constrained, sdc, routing, goals
   FAIL  slack        41 of 54 items passed
         setup/func/SS: -0.004239 ns, 5 of 20048 endpoints miss
         hold/func/FF: -0.018505 ns, u_flow_table1/buffer_entry[91] to u_flow_table1/g_bank[1] wd_in[4]; 20 endpoints
         setup/shift/SS: -2.092 ns, ing1_valid to u_ingress/g_stage[1].entry[133]; 906 endpoints
         output_setup/shift/SS: -1.8772 ns, 176 of 208 endpoints
         hold/shift/SS: -0.059427 ns, rst_n to u_reset_sync/u_synchronizer/first
   FAIL  clocks       slew/*/TT: 153.51 ps (at most 60), 223 of 9572 pins over
   FAIL  electrical   slew/*/SS: 700 pins over; worst u_score_lane1/_10979_/A1 4.274 ns (at most 0.32)
   SIGNOFF FAIL dromore (not signed off): 25 passed; failed: slack, clocks, electrical

Sign-off figures of run 6: standard cells 14,644 um2 (taps included, fill
left out), macros 16,357 um2, core 216.0 x 256.5 um (55,404 um2), die
220.32 x 260.82 um, utilization 56.5%, aspect ratio 1.19; wire 1,043 mm;
power 139.9 mW on the workload's peak window (104.1 mW of it the macros'
stated power); static drop 2.24% (15.7 mV) fed at the bump pads.

Own scripts on the final database (``make own-checks``, after two script
fixes below): scan_balance PASS (4 groups, 32 chains of 298 to 300 cells),
scan_shift PASS (316 cycles), reset_xsim PASS on the final netlist, floorplan
PASS, slvt PASS (2.0%), hold_buffer_area PASS (4,459 buffers, 328 um2, 2.24%),
shift_load FAIL (the script stops before a verdict; see below).

The first own-check run found three faults of the project's scripts, not of
the design: ``scripts/check_floorplan.py`` called a wire method that this
OpenROAD lacks (it had only run on unrouted databases) and counted the DECAP
fill cells as logic (88.2%); ``scripts/shift_load.tcl`` read the power figure
as a bare number where the report holds an object. The first two are fixed;
shift_load still passes its window to ``scripts/vcd_window.py`` as two lines
and stops, and stays a listed miss.

Next fixes: a scripted ECO stage on the routed database for the func and
capture setup and hold misses (a few picoseconds, 25 endpoints); keep repair
from cloning clock gates after the tree (or rebuild the tree for the clone);
find the 4 ns slews in the score lanes; and the shift-mode constraints of the
functional ports.
