Run 5: the frozen RTL through the clock tree and routing
========================================================

Run 5 is the first run of the frozen RTL (commit 09008e6) with the fixed scan
and clock scripts. It ran every stage on 8 threads. Two differences from the
committed scripts were applied by hand to its placed database, because they
were found after its global placement: the two select cells of the clock muxes
were renamed (``scan_shift_select_gate``, ``scan_shift_select_n_gate``), and the
32 port buffers at ``scan_out`` were replaced by the AND gates with
``test_mode`` that ``flow/scan_stitch.tcl`` now writes. A rebuild from the
committed files writes both at stitching, so its database differs from run 5's
only by placement noise.

Placement
---------

The lane queue change removed the single-cycle path from the lane's issue stage
to the queue enables, and placement repair closed setup.

.. code-block:: text

   stage 3_place, func mode at the slow corner (WC)
   cells 118712, 13781 um2 (taps included); macros 16357 um2
   utilization 54.4% (cells and macros over the core)
   setup WNS 2.8 ps, TNS 0.0 ps

Clock tree
----------

The groups' mean clock arrivals at SS came out at 502 to 531 ps, and the
balancing stages brought them to 523 to 540 ps (a spread of 17 ps). Each macro
now sits on a copy of its anchor's leaf buffer, 13 to 48 ps after the anchor at
SS and 5 to 32 ps at FF.

.. code-block:: text

   post-cts: round 0 group latencies 502.2 531.4 502.8 512.5 ps, target 531.4 ps
   post-cts: round 2 group latencies 523.0 531.4 529.1 539.8 ps, target 531.4 ps
   post-cts: u_flow_table1/g_bank\[0\].u_ram/u_macro clock 622.4 ps late, 346.7 ps early; anchor -47.6 ps late, -32.0 ps early
   post-cts: u_inflight/g_bank\[0\].u_ram/u_macro clock 582.4 ps late, 311.5 ps early; anchor -35.8 ps late, -17.1 ps early

With ``scan_en`` out of setup repair, the repair after the tree took 10
minutes (51 in run 4). It closed setup on the stage F loop and inserted 2,710
hold buffers, most of them on scan paths between neighbours in a chain.

.. code-block:: text

   stage 4_cts, func mode at the slow corner (WC)
   cells 125238, 14476 um2 (taps included); macros 16357 um2
   utilization 55.7% (cells and macros over the core)
   setup WNS -4.8 ps, TNS -10.2 ps
   hold WNS 9.5 ps, TNS 0.0 ps at the fast corner (BC)

Global route
------------

Global routing ended without overflow at 21.9% use of M2 to M7. At this stage
the block has 115,930 standard cells of 14,215 um2, 9,481 tap cells of 277 um2
and 16,357 um2 of macros in a core of 216.0 x 256.5 um (die 220.32 x 260.82 um),
55.7% utilization. The 4,183 hold buffers take 308 um2, 2.2% of the
standard-cell area. The repair on
global-route parasitics closed setup (clock slack +9 ps as the flow reports it)
and added 152 hold buffers.

.. code-block:: text

   Total          6502889       1425269           21.92%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 152 hold buffers.
   [INFO FLW-0009] Clock clk slack 0.009

Detailed routing
----------------

Detailed routing started from the repaired global route on 8 threads. Its first
pass took 46 minutes and 41 GB, and left 38,973 violations, most of them on M2.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38973.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   2576      0    545      0    150      0     19
   Metal Spacing      104    981      0   1988      0    159      0    116
   Recheck             13   5322      0   3339      0    866      0    185
   Short                0   3300    121    868     19    214     32    153
   eolKeepOut           0  14376      0   1804      0    692      0     93
   Total wire length = 832307 um.
   Total wire length on LAYER M2 = 170164 um.
   Total wire length on LAYER M3 = 312075 um.

The global route had no overflow, but it used every layer with the platform's
single adjustment of 0.25, and it put 20% of the wire on M2, where the cells'
pins and the rails leave the least room. The picture after the tree
(``layout-cts-05.png``) shows the other half of the cause: global placement
packed the cells to its target density of 0.60 in the middle and north of the
core and left the rows along the west edge and in the south-east nearly empty,
so the local density where the logic sits is well above the 55.7% average.
The later passes work through these violations from the start.

Two fixes follow, to be judged together at global route (congestion report and
wire length by layer) before another detailed route: a placement density near
the real utilization, so that the cells fill the core, and a higher
global-route adjustment on M2 and M3 in ``flow/pre_global_route.tcl``.

The second pass took 66 minutes (peak 44.5 GB of the machine's 47) and brought
the count to 7,847, still led by M2.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7847.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    720      0    171      0     80      0     16
   Metal Spacing       37    151      0    970      0     48      0     18
   Short                0    451     13    285      5    102      1     15
   eolKeepOut           0   3090      0    550      0    400      0     69

Not run on run 5: the remaining routing passes, extraction, the GDS, the
sign-off run and the own scripts on a final database. The figures above come
from the flow's own estimates.

Run 5 ended in its third routing pass, when the session that ran it stopped;
no routed database was saved. Run 6 (``route-06.rst``) carries the two fixes
above.
