Run 12: a clean checkout to SIGNOFF PASS, the run of release 1.0
==================================================================

Run 12 builds every stage from a clean checkout of commit 4f6b566 on an empty
build folder, on 12 threads, with one command:

.. code-block:: text

   git clone ... && make signoff JOBS=12

It ran from 21:12 to 00:41 UTC (3 h 29 min) with nothing changed or restarted
by hand, and ended with **SIGNOFF PASS** from sign-off and a pass from every
own script. Release 1.0 quotes this run (README).

Stages
------

.. code-block:: text

   stage            finished   database
   synthesis        21:17      106,364 cells
   floorplan        21:22      (with the drop estimate on the planned grid)
   global place     21:32      scan stitched, shift port groups
   placement        21:42      sha256 d968b3c4..., the same as runs 10 and 11
   clock trees      21:55      sha256 8c0803c4..., the same as run 11
   global route     22:06      no overflow
   detailed route   22:57      22,877, 2,558, 1,498, 52, 0 violations; peak 46.1 GB
   post-route repair 00:04     two rounds (below)
   final            00:11      GDS, SPEF
   sign-off         00:35      SIGNOFF PASS, 29 groups pass, 5 not applicable
   own scripts      00:41      all pass

Up to the clock trees the databases equal run 11's byte for byte (the placed
one also run 10's). The global-route database differs from run 11's, as run
10's differed from run 11's, though runs 10 and 11 still routed to the same
database: its size differs by 12 bytes, and the stage printed the same figures.
Run 12's routed database differs from runs 10 and 11's in 658 bytes, after the
same violation counts in every pass. The post-route repair then read and did
exactly what it did on run 10's routed database (runs 10c and 10d), and the
final figures equal run 10d's. What differs in those databases was not traced.

Post-route repair
-----------------

From ``eco_summary.txt`` of the run (flow constraints, extracted parasitics,
worst of SS, TT and FF):

.. code-block:: text

   first round, before     setup -28.6 ps (TNS -84.9 ps), hold -34.4 ps
     4 clock pins over 60 ps; 12 clock buffers, 458 new or resized cells,
     949 nets changed, the wires of 525 removed and routed again: 0 violations
     (the repair session peaked at 47.8 GB, the most of the run; 24 GB of swap was set up)
   first round, after      setup +5.8 ps, hold -2.2 ps
   second round            30 new or resized cells, 61 nets changed;
                           detailed routing 46, 5, 1, 1, 0 violations
   second round, after     setup +10.6 ps, hold +9.9 ps

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dromore.toml`` on the final
database: **SIGNOFF PASS dromore: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults**. Slack by mode and corner (internal paths; port paths
in brackets, output setup and output hold):

.. code-block:: text

   mode     corner   setup          hold        output setup   output hold
   func     SS       +10.6 ps       +12.9 ps    (+96.4)        (+69.8)
   func     TT       +160.8 ps      +16.0 ps    (+236.0)       (+44.8)
   func     FF       +231.4 ps      +9.9 ps     (+318.8)       (+28.2)
   shift    SS       +1,351.4 ps    +24.4 ps    (+3,009.2)     (+83.2)
   shift    TT       +1,620.8 ps    +16.0 ps    (+3,130.7)     (+55.4)
   shift    FF       +1,764.1 ps    +8.6 ps     (+3,203.1)     (+38.2)
   capture  SS, TT, FF  as func

   worst setup   u_config/configuration[284] to u_core_state/load[416], func SS
   worst hold    scan_in[26] to u_score_lane0/g_quad[2].entrant[43]/SI, shift FF
   clock-pin slew 50.2 ps at TT (limit 60), u_final_select1/park_payload[2]
   port skew     capture SS 50.8 ps (limit 55.6), func SS 37.9 ps
   slew, capacitance: no pin over at any corner (worst slew 309.4 ps of 320)
   IR drop       VSS 2.08% (14.6 mV), VDD 1.95% (13.7 mV) at 132.8 mW (limit 2.4%)
   die 57,464 um2 (goal 58,100), core 55,404 um2, standard cells 13,801 um2 (54.9%)
   112,385 cells in the final database; wire length 924,132 um on M2 to M7
   routing, DRC (125 of 621 windows drawn), LVS and port buffers pass

Own scripts (``build/checks/final/summary.txt``):

.. code-block:: text

   scan_balance: PASS groups=4 chains=32 flops=9569 chain_lengths=298..300 spread=0.67%
   scan_shift: PASS chains=32 cycles=316
   reset_xsim: PASS netlist 6_final.v (rtl not run: Icarus cannot parse it)
   floorplan: PASS
   slvt share: PASS, 1.4% of 112385 cells are SLVT, limit 25%
   hold_buffer_area: PASS 5312 hold buffers, 390.06 um2 of 13801.09 um2, 2.83% (limit 10%)
   testability: PASS, measures of 5 units in 25.6 s
   shift_load: PASS shift 16.400 mW, peak functional 132.814 mW

Notes of sign-off that stand (each also in run 10d): surviving mutants 28 and
101 (README), the SRAM paths and power are estimates on typical-only views,
the DRC deck drew 125 of the die's 621 windows, and 65 of 30,714 compare
points of the RTL check rest on 20,000 random cycles.

Record and release runs
-----------------------

On the same checkout and database, with the hand-off scripts of commit 0d7ab5f
pulled in (no flow stage or sign-off input reads them), on eight threads:

.. code-block:: text

   signoff run signoff/dromore.toml --record  -j 8   00:42 to 01:09
     SIGNOFF PASS dromore: 28 passed; not applicable: ..., record
     (writes runs/signoff.csv: setup 0.010587 ns, hold 0.008609 ns,
      cell area 13,801.1 um2, power 132.814 mW, wire length 924,132 um)
   signoff run signoff/dromore.toml --release -j 8   01:09 to 01:37
     SIGNOFF PASS dromore: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults
     report.json: verdict PASS, release true, nothing left out

Sign-off refuses ``--release`` and ``--record`` in one run (CI and releases
compare their figures with the record), so they ran one after the other.
