Hand-off 13: Liberty views that are never kinder than the block, release 1.0.1
===============================================================================

Run 12's build folder was gone, so release 1.0 was built again: run 13 is a
clean checkout of commit e40f197 (whose stage inputs are release 1.0's) with
``make signoff JOBS=12`` on an empty build folder, from 08:19 to 12:03 UTC.
Nothing was restarted or changed by hand, and other work ran beside it on the
machine's spare cores. It gave **SIGNOFF PASS** (29 groups pass, 5 not
applicable) and every own script passed, with run 12's figures: setup +10.6 ps
at SS and hold +9.9 ps at FF after the post-route repair, IR 2.08% at
132.8 mW, chains of 298 to 300 cells, 5,312 hold buffers (2.83%).

.. code-block:: text

   stage            finished   database
   synthesis        08:23
   floorplan        08:27
   global place     08:35
   placement        08:43      sha256 d968b3c4..., as runs 10 to 12
   clock trees      08:56      sha256 8c0803c4..., as runs 11 and 12
   global route     09:08
   detailed route   10:13      2,558, 1,498, 52, 0 violations, as run 12; peak 45.8 GB
   post-route repair 11:25     setup -28.6 / hold -34.4 ps before, +10.6 / +9.9 ps after, as run 12
   final            11:32      sha256 4f591375..., the size of run 12's
   sign-off         11:58      SIGNOFF PASS
   own scripts      12:03      all pass

The final database differs from run 12's in content though not in size, as
the routed databases of runs 10 to 12 differed; every figure of sign-off and of
the own scripts equals run 12's.

The views of release 1.0.1 were then written from run 13's final database by
the hand-off scripts of this commit, in the main checkout, on four threads:

.. code-block:: text

   make handoff-views HANDOFF_RUN=route-13 HANDOFF_THREADS=4 \
     FLOW_WORK=<run 13>/flow FLOW_RESULTS=<run 13>/flow/results/asap7/dromore/base \
     HANDOFF_SIGNOFF=<run 13>/signoff/dromore HANDOFF_CHECKS=<run 13>/checks/final

The Liberty, SDC and trial steps took 30 minutes (11:33 to 12:03) beside run
13's sign-off. The IR step ran first before that sign-off had ended and found
no functional figure, so it was run again once run 13 was done, by the target
that ``make handoff-views`` now calls for it (``make handoff-ir`` with the same
settings, 5 minutes), and then the manifest (``make handoff-manifest``). The
trial passed at all three corners: no interface reads better in the black box
than flat.

Manifest (excerpt)
------------------

.. code-block:: text

   Dromore-LBS hand-off manifest
   run: route-13
   commit: fcd56106a132 (the scripts that wrote these views)
   written: 2026-12-25 12:12 UTC
   source database: <run 13>/flow/results/asap7/dromore/base/6_final.odb, sha256 4f591375ae8b36e034e1702923cb025ee4690e7a8fc1f007aa95dc1406e451d1
   sign-off report: <run 13>/signoff/dromore/report.json, verdict SIGNOFF PASS, read this database
   Every file below was written from that database by make handoff-views, the part of make handoff after the flow stages.
   The three SPEF files hold the same extraction: the kit has one set of extraction rules.
   
           size  sha256            file: what it is
      163535002  248e0b62c2b9e222  dromore.gds: GDS of the block, standard cells merged
         107301  e279d0dc1a51fe9f  dromore.lef: abstract LEF: outline, pins, obstructions (write_abstract_lef -bloat_occupied_layers)
      228866676  4f591375ae8b36e0  dromore.odb: routed database (OpenROAD), the final stage's
         442188  d6bf47a3b6903a4a  dromore_FF.lib: timing model at the kit's fast views (FF), functional mode, setup view (latest clock-to-output)
         442302  f35685f3b111fac5  dromore_FF_min.lib: timing model at FF, functional mode, hold view (earliest clock-to-output), for read_liberty -min
         442867  ce6e5a2e7e3c8357  dromore_SS.lib: timing model at the kit's slow views (SS), functional mode, setup view (latest clock-to-output)
         442970  66d17faa6a91b849  dromore_SS_min.lib: timing model at SS, functional mode, hold view (earliest clock-to-output), for read_liberty -min
         442393  50d30c591174080c  dromore_TT.lib: timing model at the kit's typical views (TT), functional mode, setup view (latest clock-to-output)
         442507  d822b24bf6eacbe6  dromore_TT_min.lib: timing model at TT, functional mode, hold view (earliest clock-to-output), for read_liberty -min
           1314  c2ac5a60c46962e3  ir/summary.txt: static IR drop per rail at the functional and the shift load
         194798  b76e5492b76ab0c9  sdc/func_boundary_SS.sdc: functional mode at SS for the block as a black box: port budgets from the clk pin
           4108  a1431d5a293dd0f2  trial/compare.txt: the black-box trial against the block timed flat, per interface
      ...

Why release 1.0's views were kinder than the block
--------------------------------------------------

The trial of release 1.0 (``runs/handoff-12.rst``) read every input 17 to 43 ps
better than the block, in setup and in hold. Each candidate was tried on the
clock-tree database of run 13 with estimated wires, then on the final one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Candidate
     - Finding
   * - OCV derates
     - The cause of the input figures. OpenSTA's ``write_timing_model`` sets the
       derates of the constraints aside while it writes the model, so the check
       values of the inputs carry none, and a black-box session's derates scale
       delay arcs but never checks. On a small test block the model's setup
       value equals the underated data delay less the underated clock arrival
       plus the setup time. Timed flat with the derates and the sign-off
       driving cells, every input's value rose at every corner, at SS by up
       to 70.3 ps in setup (``scan_in[4]``) and 37.0 ps in hold
       (``cpl0_valid``).
   * - Input slew and load
     - A second, smaller cause. The black box drives each input pin with the
       sign-off driving cell into the pin's whole capacitance, where the block's
       port wires shield it, so the pin's early arrival comes later and hold
       reads better. It was 2.6 ps on every interface at SS on the clock-tree
       database, and up to 52.8 ps at ``scan_in``, whose ports had no buffer
       yet. On the final database the hold values rose by up to 34.4 ps at
       SS (``scan_in[23]``). The check values now also take the clock's arrival
       at the ``clk`` net's loads off the capture clock, since the parent's
       driver delivers the clock to the pin itself.
   * - Clock insertion
     - Not a cause at the inputs: the boundary SDC adds the reference
       register's arrival, and the check values take the capture register's.
       At the outputs the arcs carry the insertion, the parent's derate scales
       all of it, and the block's own timing takes back the derate of the clock
       path that the launching and the reference register share (clock
       reconvergence pessimism removal). The views cannot carry that credit, so
       the outputs stay pessimistic.
   * - One clock-to-output arc
     - A cause that release 1.0's trial did not flag: the model writer gives an
       output one arc, with its latest arrival, and a hold check takes it as the
       earliest too. ``completion ready out`` read 391.8 ps of hold in the black
       box against 188.6 ps in the block at SS on run 12. The hold views now
       lower each arc by the spread between the output's latest and earliest
       arrival (up to 307.9 ps at SS, ``cpl1_ready``).
   * - SRAM derate
     - Not a cause. The SRAMs are inside the black box and no interface path
       reaches one through the model's arcs; the check values now carry their
       10% derate, and the boundary SDC leaves out the four derate commands
       that named libraries a black-box session does not load.
   * - ``rst_n``
     - The model writer took the clock latency into the setup value of
       ``rst_n``, whose bound ignores clock latency: -453.6 ps at SS, which
       would have read rst_n about 490 ps better than the block. Its value is
       now the data delay plus the setup time (35.7 ps).

The trial fails on the old views
--------------------------------

The same trial was run on views written the old way: each corner's raw model
from ``write_timing_model`` taken as the view as it stands, with the library
renamed for the hold view, against the same boundary SDC and run 13's flat
figures. ``scripts/handoff_compare.py`` failed with exit code 1 and 30 findings
(ten at each corner), for example:

.. code-block:: text

   handoff_compare: FAIL SS ingress in setup: the black box reads 82.86 ps, better than the block's 44.24 ps
   handoff_compare: FAIL SS completion ready out hold: the black box reads 391.85 ps, better than the block's 188.59 ps
   handoff_compare: FAIL SS rst_n setup: the black box reads 1041.31 ps, better than the block's 556.05 ps
   handoff_compare: FAIL FF scan_in hold: the black box reads 28.93 ps, better than the block's 9.93 ps

Its figures equal run 12's trial wherever both were reported, since run 13's
final database times as run 12's did.

Before and after
----------------

Worst slack in ps of each interface, black box against the block timed flat
(``trial/compare.txt``); pessimism is flat less black box:

.. code-block:: text

   corner  interface             check      flat   old view  new view   old less flat  new less flat
   SS      ingress in            setup      44.2       82.9      41.7            38.6           -2.6
   SS      ingress in            hold       54.9       86.8      54.9            31.9            0.0
   SS      completion in         setup     128.1      170.7     125.5            42.5           -2.7
   SS      completion in         hold       47.2       80.7      47.2            33.5            0.0
   SS      dispatch ready in     setup      33.3       71.7      27.1            38.4           -6.2
   SS      dispatch ready in     hold       54.1       84.8      54.1            30.6            0.0
   SS      scan_in               setup     298.6      331.1     289.7            32.6           -8.8
   SS      scan_in               hold       12.9       49.6      12.9            36.8            0.0
   SS      rst_n                 setup     556.0     1041.3     554.0           485.3           -2.0
   SS      ingress ready out     setup     411.7      343.7     343.7           -68.0          -68.0
   SS      ingress ready out     hold      108.7       72.5      49.6           -36.1          -59.1
   SS      completion ready out  setup      96.4       27.6      27.6           -68.8          -68.8
   SS      completion ready out  hold      188.6      391.9     130.9           203.3          -57.7
   SS      dispatch out          setup     300.9      233.3     233.3           -67.6          -67.6
   SS      dispatch out          hold       69.8       27.8      11.1           -41.9          -58.7
   TT      ingress in            setup     214.2      243.0     210.8            28.9           -3.3
   TT      ingress in            hold       32.2       54.4      32.2            22.2            0.0
   TT      completion in         setup     288.6      317.2     286.4            28.6           -2.2
   TT      completion in         hold       24.6       48.4      24.6            23.7            0.0
   TT      dispatch ready in     setup     160.8      190.4     156.4            29.6           -4.5
   TT      dispatch ready in     hold       30.8       52.6      30.8            21.8            0.0
   TT      scan_in               setup     363.0      388.8     356.4            25.9           -6.5
   TT      scan_in               hold       17.3       45.0      17.3            27.7            0.0
   TT      rst_n                 setup     700.6     1065.3     699.3           364.6           -1.4
   TT      ingress ready out     setup     467.5      416.1     416.1           -51.4          -51.4
   TT      ingress ready out     hold       73.7       46.5      30.2           -27.2          -43.5
   TT      completion ready out  setup     236.0      184.1     184.1           -51.9          -51.9
   TT      completion ready out  hold      136.0      291.7      93.5           155.7          -42.5
   TT      dispatch out          setup     375.3      324.2     324.2           -51.1          -51.1
   TT      dispatch out          hold       44.8       12.8       1.5           -32.0          -43.3
   FF      ingress in            setup     295.7      319.1     292.9            23.4           -2.8
   FF      ingress in            hold       17.4       34.7      17.4            17.3            0.0
   FF      completion in         setup     374.8      397.8     372.8            22.9           -2.0
   FF      completion in         hold       12.7       30.8      12.7            18.1            0.0
   FF      dispatch ready in     setup     231.4      255.8     227.9            24.3           -3.5
   FF      dispatch ready in     hold       19.8       36.8      19.8            17.0            0.0
   FF      scan_in               setup     406.9      428.5     401.8            21.6           -5.1
   FF      scan_in               hold        9.9       28.9       9.9            19.0            0.0
   FF      rst_n                 setup     783.5     1079.6     782.5           296.1           -1.0
   FF      ingress ready out     setup     497.8      456.9     456.9           -40.9          -40.9
   FF      ingress ready out     hold       52.7       31.1      18.9           -21.7          -33.8
   FF      completion ready out  setup     318.8      277.4     277.4           -41.3          -41.3
   FF      completion ready out  hold      100.8      230.2      67.3           129.4          -33.5
   FF      dispatch out          setup     415.9      375.4     375.4           -40.6          -40.6
   FF      dispatch out          hold       28.2        2.8      -5.5           -25.5          -33.7

Supply pins and the trial's reading
-----------------------------------

Each view gives VDD and VSS as ``pg_pin`` groups with a ``voltage_map`` and
related supply pins on every signal pin. The trial found the view's 660 signal
pins and the LEF's in agreement (none in one only, no direction differing),
read all 1,980 commands of each boundary SDC and refused none, and printed no
warning or error of the tools at any corner. Release 1.0's trial had noted the
plain VDD and VSS pins and four warnings for the SRAM derates.
