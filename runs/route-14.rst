Run 14: release 1.0's RTL with three repairs, from a clean checkout
===================================================================

Run 14 lays out the RTL of commit aa3512c, which is release 1.0's RTL with the
three repairs below, from a clean checkout on an empty build folder with one
command, on 12 threads:

.. code-block:: text

   git clone ... && make signoff JOBS=12

It ran from 17:42 to 21:50 UTC on 26 December 2026 (4 h 8 min) and was not
restarted. One file was changed by hand in that checkout: the shift port groups
(``constraints/shift_port_groups.tcl``, which only sign-off's shift mode reads)
were replaced at 19:10 with the file that ``scripts/shift_port_groups.py``
wrote from run 14's global placement, so that ``make signoff``'s comparison
with the final netlist's passed. It did, and the file was committed in 85a07f2. Every check of sign-off passed except ``record``,
which compares the run's figures with those that ``runs/signoff.csv`` held,
release 1.0's: the cell area, synthesis cells, timed endpoints and wire length
changed with the design, beyond the 2% it allows, and so did one
configuration figure of the bench. Every own script passed. A second sign-off
run on run 14's database, at commit 85a07f2 with ``--record`` (below), gave
**SIGNOFF PASS**.

Repairs
-------

Each fault was shown by an input against a rule of the interface document or
the specification, and each has a test that fails on the RTL of f447857
(release 1.0's RTL) and passes on aa3512c (design review DR28 to DR30).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Fix
   * - A configuration packet taken behind work of a stalled lane (all its
       cores disabled, or its dispatch stream not ready) is not answered
       until the lane moves
     - Each stream's two stage entries were one queue for work and packets,
       and a packet reached the configuration unit only from its head
     - Stage entries of their own for packets (two a stream) beside the two
       work entries, behind one registered ready that admits a word only if
       it fits either kind
   * - A decision one or two cycles after a dispatch to one of its
       candidates scores that candidate without the dispatch (case C9)
     - F0 took the scores from the registered load, which follows the
       counters a cycle later, and F corrected only the credit check
     - F0 lowers each fetched load for the winners of the cycle before
       (registered in ``core_state``) and for each count of the winners of
       its own cycle, and that late count selects the score before the F
       registers
   * - Above 32 leaves, a lane that waits for another reason keeps the
       credit turn, so the other lane cannot use a core's last credit; a
       core with one credit that F refuses wins its group of 16
     - ``lane_stuck`` was raised on every failure at F and for every waiting
       release; the leaf liveness did not know the turn
     - The turn is kept only while the holder waits for the last credit of a
       core; the leaves count a core with one credit only for the lane that
       holds the turn

.. code-block:: text

   run                 f447857 RTL                 aa3512c RTL
   +test=config        FAIL, 2 errors              PASS
   +test=migrate       FAIL, 4 errors (C9)         PASS
   +test=turn (64)     FAIL, 24 errors             PASS
   other 10 runs       PASS                        PASS

   ERROR [cycle 6881] read behind a lane without enabled cores: dsp0 answered a
     configuration packet 283 cycles after its take or not yet, limit 20
   ERROR [cycle 16709] dsp0: index 00000805 placed on core 0, expected core 16
   ERROR [cycle 2708] T1: lane 0 flow beside stopped dsp1: index 0000057c still
     waiting after 200 cycles, limit 200

(The first line was printed with the bench's earlier limit of 20 cycles; the
limit is now 21, the derived worst case.)

The configuration Rate bounds of the interface document are now 8 cycles from
the previous word taken on a stream and 21 from a take to its response. Both
come from the RTL (the hold of three cycles after a write of ``CORE[c]``, the
alternation between streams, the ready rule of the stage entries, the response
queue and the dispatch stream's alternation between placements and
responses), and the bench reaches both exactly, at 32 and at 64 leaves, with
writes of ``CORE[c]`` back to back on both streams while placements wait. The
derivation was not proven formally.

The first layout trial selected the corrected score at F, by the registered
count. Its global placement read -295.6 ps at SS (TNS -228.8 ns): the select
and its fan-out sat at the start of the loop through F, from
``stage_taken`` to the depth and credit counters. It was stopped in detailed
placement, and the select moved in front of the F registers, driven by the
late count, so that the compare in F starts from registers as in release 1.0.
With 32 leaves the other lane's winners are left out of the compares, since a
lane's candidates lie in its own half. Run 14 is the second trial.

Synthesis
---------

.. code-block:: text

   unit           release 1.0   run 14    change
   core_state          41,111   42,220    +1,109
   final_select        10,495   12,774    +2,279   (both lanes)
   score_lane          14,333   14,037      -296
   flow_table          11,747   11,496      -251
   inflight             6,763    6,770        +7
   other units         21,915   22,574      +659   (ingress, config_regs, dispatch, parking, reset)
   total              106,364  109,871    +3,507   (+3.3%)

The other units grew by 659 cells, most of them the packet stage entries, and
``core_state`` by 1,109, mostly the ``load_room`` registers. The variants of
the score at F0 account for the growth of the final selects.

Stages
------

.. code-block:: text

   stage              finished   database
   synthesis          17:48      109,871 cells (106,364 in run 13)
   floorplan          17:50
   global place       18:05      setup WNS -196.6 ps, TNS -109.5 ns (run 6: -196.5 ps)
   placement          18:18      setup WNS -30.0 ps, TNS -2.24 ns (run 10: -13.6 ps)
   clock trees        18:34      setup WNS -3.2 ps, hold WNS -34.5 ps (BC), 55.9%
   global route       18:48      no overflow, 29.5% of the capacity, clock slack +7.4 ps
                                 (with the 10 ps margin), 380 hold buffers
   detailed route     19:48      24,318, 2,776, 1,588, ..., 1, 0 violations; 59 min, peak 46.5 GB
   post-route repair  21:00      two rounds (below)
   final              21:07      GDS, SPEF
   sign-off           21:44      27 groups pass, 6 not applicable; record fails (below)
   own scripts        21:50      all pass

At placement the worst paths are release 1.0's, from the configuration
weights to ``core_state``'s load registers (-30.0 ps), and the new ones into
the score registers of F (-25.5 ps), from the late winner count. The tree at
TT on estimated wires spreads each group over 25 to 88 ps (worst clock-pin
slew 41.9 ps).

Post-route repair
-----------------

From ``eco_summary.txt`` (flow constraints, extracted parasitics, worst of SS,
TT and FF):

.. code-block:: text

   first round, before     setup -32.0 ps (TNS -170.3 ps), hold -17.6 ps
     7 clock pins over 60 ps; 14 clock buffers, 586 new or resized cells,
     1,178 nets changed, the wires of 640 removed and routed again: 0 violations
   first round, after      setup -2.7 ps (TNS -9.7 ps), hold -0.2 ps
   second round            59 new or resized cells, 129 nets changed;
                           detailed routing 213, ..., 0 violations
   second round, after     setup +9.0 ps, hold +9.7 ps

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dromore.toml -j 12`` on the final
database, in the clean checkout of aa3512c:

.. code-block:: text

   SIGNOFF FAIL dromore (not signed off): 27 passed; failed: record;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  record       23 of 28 items passed
        fail bench_config_latency_2_ing0: 10, recorded as 11 (within 0.22)
        fail cell_area_um2: 14442, recorded as 13801 (within 276)
        fail synth_cells: 1.0987e+05, recorded as 1.0636e+05 (within 2.13e+03)
        fail timed_endpoints: 62525, recorded as 60713 (within 1.21e+03)
        fail wire_length_um: 1.0004e+06, recorded as 9.2413e+05 (within 1.85e+04)

The lock check was not applicable there, since that checkout has no locked
limits beside it. The second run, from the main checkout at commit 85a07f2
(the same RTL, constraints and sign-off configuration, the bench with the two
checks for mutants and the Rate bounds), read run 14's database and wrote its
figures with ``--record``:

.. code-block:: text

   signoff run signoff/dromore.toml -j 12 --record       (21:47 to 22:22 UTC)
   PASS  lock         2 of 2 items passed
   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dromore: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The physical figures equal the first run's. That run wrote ``runs/signoff.csv``
and compared nothing, so a later run compares against run 14's figures. The
release bars (``--release``) were not run.

Slack by mode and corner (internal paths; port paths in brackets, output
setup and output hold), from the first run:

.. code-block:: text

   mode     corner   setup          hold        output setup   output hold
   func     SS       +9.0 ps        +11.1 ps    (+233.2)       (+63.0)
   func     TT       +158.1 ps      +16.0 ps    (+340.0)       (+31.1)
   func     FF       +231.0 ps      +9.7 ps     (+401.1)       (+13.2)
   shift    SS       +1,334.4 ps    +11.1 ps    (+5,562.6)     (+86.6)
   shift    TT       +1,632.8 ps    +15.3 ps    (+5,641.6)     (+56.8)
   shift    FF       +1,775.6 ps    +6.2 ps     (+5,679.5)     (+38.4)
   capture  SS, TT, FF  as func for internal paths

   worst setup   u_config/configuration[285] to u_core_state/load[374], func SS
   worst hold    scan_in[26] to u_score_lane0/g_quad[1].entrant[30]/SI, shift FF
   port skew     44.3 ps at SS (limit 55.6), 0 of 1,116 port registers over
   clock-pin slew 47.1 ps at TT (limit 60)
   IR drop       2.08% (14.6 mV) at 132.7 mW
   electrical    no slew or capacitance miss; worst slew 0.314 ns (limit 0.32)

Own scripts
-----------

.. code-block:: text

   scan_balance: PASS groups=4 chains=32 flops=9871 chain_lengths=308..309 spread=0.32%
   scan_shift: PASS chains=32 cycles=325
   reset_xsim: PASS netlist 6_final.v ... ready 2055 cycles after the release (limit 2060)
   check floorplan: PASS (utilization 56.1%, aspect ratio 1.188)
   slvt share: PASS, 2.3% of 118436 cells are SLVT, limit 25%
   hold_buffer_area: PASS 5668 hold buffers ..., 416.57 um2 of 14441.59 um2, 2.88% (limit 10%)
   testability: PASS, measures of 5 units in 27.7 s
   shift_load: PASS shift 16.900 mW ..., peak functional 132.698 mW

The four stagger groups hold 2,467, 2,468, 2,468 and 2,468 flip-flops. The
placed chain check that CI now runs (``make scan-check-placed``) gave 308 to
309 cells a chain (9,871 flip-flops) on the global placement of CI's run of
commit 1efa4e7. On the first trial's global placement it had given 311 to 312
cells (9,963 flip-flops); the message of commit 5a9834e calls that placement
run 14's.

Against release 1.0 (run 12)
----------------------------

.. code-block:: text

                          run 12      run 14
   synthesis cells        106,364     109,871
   final cells            112,385     118,436
   standard-cell area     13,801      14,442 um2
   utilization            54.9%       56.1%
   wire length            924,132     1,000,421 um
   setup at SS            +10.6       +9.0 ps
   hold (worst)           +8.6        +6.2 ps
   hold buffers           5,312       5,668
   IR drop                2.08%       2.08%

Not run or left open
--------------------

- Run 14 was made once; its repeatability was not checked.
- The hand-off views (``make handoff``) were not written from run 14's
  database.
- The first trial's run was stopped in detailed placement and left no
  database that was kept.
- The Rate bound of 21 cycles from take to response is derived and reached
  by the bench, not proven.
