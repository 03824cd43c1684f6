Run 10: port buffers at stitching; stopped in the post-route repair
===================================================================

Run 10 builds every stage from a clean checkout on an empty build folder, on
12 threads, with ``make signoff``. It started at commit 0d070a2; commit 31b9c01
(legal names for the clone cells, read only by the final stage) came in before
the post-route repair ended. The run **stopped in the post-route repair stage**
with 292 routing violations left, so it has no final database and no sign-off
verdict. Run 9a remains the latest sign-off figures.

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

Of the 292, 253 involve a supply rail (VDD or VSS). The violations name 122 other nets,
most of them clock-tree nets of every group (88 of the 122); the violations lie all over the die, not around the net that the
retry rerouted. The kept clock wires were not among the changed nets, apart
from the 12 split ones. The cause was not analysed further before the session
ended. The next step is to read the
violations by net and place, and compare them with run 9's repair, which
routed clean in 36 minutes without a retry.

Not done
--------

- No final stage, sign-off or own scripts on run 10.
- The final-stage renaming of the clone names (``flow/final_names.tcl``) was
  tried on run 9's final database only: it renamed exactly the 8 clone cells
  and their 8 nets, and found nothing on a second pass. A SPEF read-back after
  the renaming has not been run.
