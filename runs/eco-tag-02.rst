Tag ECO 2: the layout ECO on release 1.0's final database
=========================================================

The flow-table tag change was brought into release 1.0's final database (run 13)
by script, in three runs on 2026-12-25. Runs A and B were stopped in detailed
routing, and run C stopped at global routing with overflow, so no routed ECO
database exists yet.

Netlist patch
-------------

``scripts/eco_netlist.py`` compares release 1.0's synthesis with the patched
RTL's. The 45 modules whose RTL the patch leaves alone (``score_lane`` and
``inflight`` among them) keep the release's synthesis, because Yosys numbers
cells across the whole run and ABC gave those modules another structure. The
three patched files (``flow_table``, ``final_select`` and the top) are matched
cell by cell: by name in unchanged modules, by master and inputs, and by
simulated value over 2,048 random patterns, where ABC must prove each match.

.. code-block:: text

   eco_netlist: ABC proved 5682 of 5957 matches by value; 275 are dropped
   ...
   eco_netlist: round 7: 17403 new cells, 5843 matched by value, 1143 inputs moved
   eco_netlist: the patched netlist equals the new one on 2048 fresh random patterns at every net
   eco_netlist: plan: 19672 new cells (1784 flip-flops, 2269 recreated), 1700 inputs moved

The 2,269 recreated cells are release cells that the floorplan stage had removed
as unloaded (the 468 ingress tag flip-flops and their logic), which the patch
loads again. ``flow/eco_tag_apply.py`` applies the plan. 4,597 of the new cells
turn out unread (their readers were matched by value) and are swept with the
2,301 release gates and repair buffers that the patch leaves unread. The moves
find their pin by the net that it reads, since repair may have swapped equal
inputs (one such pin was found).

.. code-block:: text

   eco_tag_apply: 6898 cells swept, 4597 of them new cells that nothing reads
   eco_tag_apply: created 19672 cells and 24 tie cells, moved 1326 inputs (374 already in place, 1 on a swapped pin)

On the patched netlist, before any layout work, sign-off's ``equiv`` (against the
ECO's synthesised netlist), ``rtl`` (against the patched RTL, 62 of 36,060 points
on 20,000 random cycles), ``structure`` and ``crossings`` passed.

Placement and clocks
--------------------

New cells start at the middle of what they connect to and are legalised with
every release cell locked (7.9 um on average, 27.5 um at most). The new
flip-flops keep the specification's stagger table (445, 444, 447 and 448 new
flip-flops, chains 354 to 356 long). Their clocking changed between the runs:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Clocks of the new flip-flops
     - Result
   * - A
     - New leaves for ungated flip-flops; each pending entry's tags on an unbuffered clone of its gate, on a group-2 leaf. The sweep also removed the tree's 208 dummy loads (``clkload*``).
     - Clone GCLK 263 ps plus 93 ps of wire: tags about 330 ps late, hold -266 ps at SS on placement estimates.
   * - B and C
     - Dummy loads kept. Clones with a root and leaf buffer; the far clusters (lane 0, lane 1 entries 4 to 7) on a repeated branch off a higher level of group 2's tree.
     - Tags 9 to 51 ps after the group-2 median (589 ps at SS, placement estimates).

Runs A and B routed only the 26,000 to 28,000 changed nets over the release's
kept wires. Detailed routing left 73,062 violations after its first pass in run
A (23.5 minutes) and 59,446 partway through the second, and 56,012 at 90% of the
first pass in run B. The kept nets have no guides to be routed again in, so run
C removes every signal wire and routes the whole block as the route stage does.

Repair before routing
---------------------

Timing on placement estimates, the flow's constraints, func mode:

.. list-table::
   :header-rows: 1

   * - Run C
     - Setup WNS (ps, SS)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Placed, before repair
     - -2,762.4
     - -3,278,339
     - -157.3
   * - After round 1
     - +11.3
     - 0.0
     - -24.8
   * - After round 1 and legalisation
     - -68.4
     - -2,908.2
     - -23.1
   * - After round 2 and legalisation
     - -5.3
     - -7.7
     - +9.4

The unrepaired netlist carries synthesis' high-fanout nets (357 loads on one
flip-flop output), which ``repair_design`` buffered (1,771 buffers in 725
nets). ``repair_clock_nets`` buffered 7 long clock wires to new leaves.

Checks of the placed and repaired database
------------------------------------------

Before routing, run C's repaired database (``tag_repaired.odb``) was given to
the sign-off command and the own scripts in place of a final database. Checks
that need wires, parasitics or a GDS were not run on it.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed   (62 of 36,060 points on 20,000 random cycles)
   PASS  gatesim      24 of 24 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  frozen       6 of 6 items passed   (frozen.except allows 2,622 changes)
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   goals: cells_added 18,157 (at most 22,000), cells_removed 2,302 (2,500),
          cells_resized 1,987 (3,000), cells_moved 320 (1,000)

   scan_balance: PASS groups=4 chains=32 flops=11353 chain_lengths=354..356 spread=0.56%
   scan_shift: PASS chains=32 cycles=372
   check floorplan: PASS
   slvt share: PASS, 3.0% of 128240 cells are SLVT, limit 25%
   hold_buffer_area: PASS 6073 hold buffers, 445.54 um2 of 16044.63 um2 standard-cell area, 2.78%
   reset_xsim: PASS netlist repaired.v

The shift-mode port groups of the ECO's netlist differ from the release's: the
ingress tag flip-flops of group 1 move 54 input ports from group 0 to group 1
(``eco/shift_port_groups.tcl``, read by sign-off's shift mode through ``make
eco-constraints``).

.. figure:: layout-eco-tag-02c.png

   Run C's repaired database before routing (``make pictures
   PICTURE_DB=build/eco/tag_layout/tag_repaired.odb``): cells by unit, with the
   release's wires of the nets that the patch left alone.

Routing of run C
----------------

With every signal wire removed, global routing of run C (the route stage's
settings, layer adjustments of 0.60, 0.45, 0.20 and 0.15 on M2 to M7) ran all 30
extra iterations, from 16:00 to 17:44 UTC, and stopped with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              528759        344147           65.09%            10 /  1 / 9600
   M3              964711        732045           75.88%             2 / 12 / 14962
   M4             1095795        626472           57.17%             9 /  2 / 12318
   M5             1282445        729603           56.89%             1 / 16 / 13467
   M6             1066611        483736           45.35%             9 /  1 / 13632
   M7              948116        295211           31.14%             2 /  7 / 7110
   Total          5886437       3211214           54.55%            33 / 39 / 71089
   [INFO GRT-0018] Total wirelength: 2273407 um
   [INFO GRT-0014] Routed nets: 129160
   [ERROR GRT-0116] Global routing finished with congestion.

Release 1.0 routed 112,257 nets in 1,125,754 um at 27.3% use with no overflow
(run 13). The placement's wirelength grew only from 1.10 to 1.20 million um
(half-perimeter, at the legalisation of the new cells), so the doubled global
route is detour around congested tiles, not long nets. The first 20,000 entries
of the congestion report fall in these tiles (44 by 52 um, north at the top,
west on the left):

.. code-block:: text

       0     0     0     0     0
      24     0     0     0     0
    1374     0    80  3462  1397
    7392     0   111   455   291
    1862     0    26     2  3524

The west column holds lane 0's flow-table logic along the die's edge, where its
5,756 new cells and 656 new flip-flops were legalised into the free sites nearest
their connections; the east tiles hold lane 1's flow table and the final selects.
Legalisation with every release cell locked fills the free sites next to each
new cell's connections and leaves the open channels empty, so the new logic
packs the regions that the release had already filled.

What failed or was not run
--------------------------

* No routed ECO database exists. Runs A and B were stopped in detailed routing,
  and run C stopped at global routing with 71,089 overflows. The post-route
  repair, the final stage, the ECO's sign-off, IR, the hand-off views and release
  1.1 were therefore not run.
* The goal on rerouted nets (at most 40,000) cannot hold once every net is routed
  again; a new incremental attempt (guides for every net, or spread placement
  first) is needed before that goal is judged.
* ``make signoff`` does not run the ECO. Release 1.0's build takes about 3 h 45 min
  at 12 threads (run 13), and the ECO up to routing took about 1 h 10 min here
  before routing (netlist 2 min, patch 5 min, repair 18 min) plus 1 h 45 min of
  global routing, so both do not fit one session; ``make eco-signoff`` starts
  from release 1.0's saved final database instead.

Next step: spread the new cells before legalisation (an incremental global
placement of the new cells with every release cell fixed and a density target,
or placement of lane 0's new write-buffer logic in the open channel beside its
macros), and judge the result at global routing before any detailed routing.
