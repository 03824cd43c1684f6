Run 4: first scan stitching, clock trees and global route
==========================================================

Run 4 was the first pass of the flow through scan stitching, the clock tree and
global routing. Its RTL was the tree before the lane queue change of commit
09008e6, and its hook scripts were the first versions, so it served to find
faults in the scripts. Run 5 carries the fixes. It ran on 8 threads.

Scan stitching
--------------

The stitching script found 9,572 flops, 20 clock gates and 14 macros. Clusters
of clock gates and macro drivers merged into eleven clusters of more than one
flop, the largest 645 flops around the lane 0 flow-table pair. The four groups
came out at exactly 2,393 flops each and the 32 chains at 298 to 300 cells.

.. code-block:: text

   scan stitch: 7353 clusters, 11 with more than one flop
   scan stitch: largest clusters 645, 557, 503, 79, 79, 73, 73, 73 flops
   scan stitch: group 0 holds 2393 flops (25.00%)
   scan stitch: 32 chains of 298 to 300 cells (0.67% apart)

The flow's own ``check_setup`` in shift mode then listed 1,708 unconstrained
endpoints, all behind clock gates. OpenSTA passes no clock through an ICG whose
``SE`` is held at 1, which is a known limit of the tool. The flow therefore
checks only the func, capture and flow constraints, and shift mode is judged by
sign-off's constrained check, which times through the gates (it passes on run
5's placement).

Two faults of the first script came out of the project's own checks. The AND
and NAND cells that form the mux select had the names of their output nets,
which is not legal Verilog, and the chains ended on unreset flops straight at
``scan_out``, so the four-state reset simulation saw ``scan_out`` unknown in
functional mode. The cells are renamed, and ``scan_out`` is now an AND of the
last flop and ``test_mode``.

Clock tree
----------

The tree builder took 66 s. The first post-tree script showed three faults.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Finding
     - Cause
     - Fix in run 5
   * - Group latencies read 1.18 to 1.24 ns
     - The measure took the worst arrival at the clock pin, which is the falling edge half a period later (the rising edge arrives at about 605 ps)
     - Only propagated clock paths of the rising edge count
   * - Balancing stages went back and forth, up to the limit of 12 rounds
     - A ``BUFx4`` stage adds about 30 ps, and the goal was 10 ps
     - Fixed target, a stage added only where the gap exceeds half the measured stage
   * - The lane 1 flow-table macros were clocked 200 ps after their anchor register, and hold at their write data stayed at -59 ps after 347 hold buffers
     - The macro pin hung on the anchor's leaf net, at the end of a long leaf wire
     - A copy of the leaf buffer is placed at the macro's pin edge; the gap fell to 17 to 47 ps

The repair after the tree took 51 minutes. It began at -346 ps on the enable
pins of the clock gates, because ``scan_en`` was timed at the core clock with
its 10,000-pin tree, and it stalled at -81 ps on the stage F loop. After the
tree the flow constraints now leave ``scan_en`` and ``test_mode`` out of setup
repair (they move only with the clocks stopped, and every sign-off mode holds
them by case analysis).

.. code-block:: text

   stage 4_cts, func mode at the slow corner (WC)
   cells 130113, 14905 um2 (taps included); macros 16357 um2
   utilization 56.4% (cells and macros over the core)
   setup WNS -7.9 ps, TNS -334.0 ps
   hold WNS -58.8 ps, TNS -2159.9 ps at the fast corner (BC)

Global route
------------

Global routing took 6 minutes and ended without overflow at 23.6% use of M2
to M7, so the outline leaves routing room to spare.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1085927        363101           33.44%             0 /  0 /  0
   M3             1415875        561455           39.65%             0 /  0 /  0
   M4             1085977        214494           19.75%             0 /  0 /  0
   M5             1145749        218609           19.08%             0 /  0 /  0
   Total          6503058       1536592           23.63%             0 /  0 /  0

The repair after global routing then stalled at -43 ps on the stage F load
registers (``u_core_state/load``) after more than 900 moves, with the first
versions of the clock scripts underneath, and the run was stopped there to free
the cores for run 5. Detailed routing was not run.
