Run 9 synthesis: one winner a core at 32 leaves
===============================================

Cause
-----

With 32 tree leaves lane 0 scores cores 0 to 31 and lane 1 cores 32 to 63. A
flow belongs to one lane (bit 12 of its index), its last core and its migration
target come only from its own lane's decisions, and the flow table is cleared
after reset, so every candidate that a lane sees lies in its own half. No core
can win in both lanes in one cycle. ``core_state`` still built, for each of the
64 cores, the candidates for two winners (``win_both``, ``depth_two``,
``credits_two``, held by ``keep``), and the credit turn made the lane without
the turn ask for two credits. Mutation survivors 0 and 24 of the sign-off run
sat in that unreachable logic.

Change
------

``core_state`` takes ``TREE_LEAVES`` and builds the two-winner update and the
turn register only when the two searches overlap (above 32 leaves). At 32 the
turn output is 0 and ``final_select`` gives each lane the turn for its own
cores, so a lane needs one credit. Commit ``eb42763``.

Results
-------

Cells from ``scripts/cell_counts.py`` on the synthesized netlist, before scan
and repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 8 (``bc0e53c``)
     - Run 9 (``eb42763``)
   * - core_state
     - 45,413
     - 41,111
   * - score_lane (two)
     - 13,954
     - 14,333
   * - flow_table (two)
     - 11,552
     - 11,747
   * - final_select (two)
     - 10,590
     - 10,495
   * - inflight
     - 6,627
     - 6,763
   * - total
     - 110,051
     - 106,364

``core_state`` lost 4,302 cells. The other units moved by up to 380 cells
because synthesis maps the shared netlist again.

The bench (``signoff run --only lock,design,bench``) passed at 32 leaves with
1.785 placements a cycle and an idle latency of 12 cycles, as before. The
64-leaf build was checked by Verilator lint only (``verilator --lint-only -Wall
-GTREE_LEAVES=64``, with a behavioural stand-in for the ICG cell), which gave
the same three package warnings as at 32 leaves and no new one. No bench run
or synthesis at 64 leaves was made.

The Python reference model still searches all cores in both lanes and keeps the
turn, as the plan had it, so its figures describe the 64-leaf design.
