Run 16: credit turn for shared cores only, signed off from one clean run, and its hand-off
==========================================================================================

Run 16 lays out the RTL of commit 1f396d3 from a clean checkout of 7efd82e,
which adds the tests and documents and changes no RTL or flow input, on an
empty build folder with one command, on 12 threads:

.. code-block:: text

   git clone ... && git checkout 7efd82e && make signoff JOBS=12

It ran from 07:13 to 12:00 UTC on 27 December 2026 (4 h 47 min) and was not restarted,
and nothing in its checkout was changed by hand. ``make signoff`` gave
**SIGNOFF PASS** and every own script passed. The hand-off was then written
from its final database (below).

The repair
----------

Two faults of the credit turn remained above 32 tree leaves (design review
DR31).

- Between 32 and 64 leaves each lane also searches cores that the other lane
  never does: with 48 leaves lane 0 alone searches cores 0 to 15 and lane 1
  alone cores 48 to 63. The lane without the turn still needed two credits on
  those cores, and a wait for any enabled core of the lane's window counted as
  a wait for credit. A lane whose descriptors waited for a core of its own
  therefore kept the turn for as long as that core held its work, and the
  other lane could not use the single credit of a core that it alone searches.
- At any leaf count above 32, a flow whose last core lacked credit counted as
  waiting for credit whatever else stopped it, since the last core is always a
  candidate. A flow that waited for a free migration slot, to a target that
  was eligible to it, kept the turn, and a new flow of the other lane that
  needed that target's single credit was not placed.

Commit 1f396d3 mends both in ``core_state`` and ``final_select``:

- ``eligible_spare`` equals ``eligible`` on a core that one lane alone
  searches, so that lane needs one credit there whatever the turn.
- ``final_select`` registers a shared flag beside each candidate and beside
  the release target. Only a shared core counts as short of credit, in the
  candidate check and in the search flags of bb3d0a2.
- A failure counts as a wait for credit only when no candidate is eligible:
  at once for the last core, and for the other candidates and the search
  flags only while a migration slot is free and the parking queue has room.
  A released descriptor keeps the turn only for a shared target.

All of it sits in the generate block that is built only above 32 leaves. With
the design's 32 leaves the canonical RTLIL that synthesis starts from equals
bb3d0a2's line for line, once source attributes are left out; declarations at
module level had reordered it, which is why the new logic is declared inside
the block. The tag change's patches touch none of these lines and apply
unchanged.

Tests
-----

``scripts/bench_leaves.sh`` (``make bench-leaves``, in CI) now builds the bench
at 48 and at 64 leaves, and phases T1 to T5 of ``+test=turn`` take their cores
from ``TREE_LEAVES`` so that each finds the shared or own cores it needs at
either count. Two phases are new:

- T6, below 64 leaves: lane W offers work for a core that only it searches and
  that keeps its one descriptor, as new flows or as further descriptors of one
  flow, while lane O feeds a core of its own that returns one credit and one
  completion every P cycles; P from 1 to 8, queue sizes Q from 1 to 3 on the
  working core, either lane waiting, 96 cases of 2,000 cycles. Lane O must
  place at least 2000 / (32 + 4P) in each.
- T7, at 48 and 64 leaves: four flows of lane W park for a migration slot and
  a fifth waits for one with its last core out of credit; a new flow of lane O
  must be placed within 200 cycles.

T3 now leaves lane 0 only shared cores with one credit when flow X comes back,
and expects X on its last core. Before, X could move to the core with 40
credits, so the phase passed even where the lane waiting for a slot kept the
turn.

The same bench (7efd82e's ``tb/``) on the two RTLs, run on this machine for
this record with ``scripts/bench_leaves.sh``:

.. code-block:: text

   bench_leaves, +test=turn      RTL of bb3d0a2                RTL of 1f396d3
   48 leaves  T1 to T5           PASS                          PASS
              T6, 96 cases       32 fail (every case with Q 1) 96 pass
              lane O placed      0 to 3 (limits 31 to 55)      143 to 513
              T7, both lanes     fail (not placed in 200)      pass (placed after 35 cycles)
   64 leaves  T1 to T5           PASS                          PASS
              T6                 does not apply                does not apply
              T7, both lanes     fail                          pass (placed after 22 cycles)
   workload, latency, config, random seeds 1 and 2: PASS at both counts on both RTLs

   ERROR [cycle 106510] T6: W 0, new flows, P 5, Q 1: lane 1 placed 0 on core 55, limit 38
   ERROR [cycle 71112] T7: lane 1 flow beside a lane 0 flow that waits for a slot:
     index 00001208 still waiting after 200 cycles, limit 200

In the session that wrote the tests, a copy of 1f396d3 in which a wait for a
slot keeps the turn failed T3 and T7 at both counts; that copy was not kept.
T5's shares stay even on 1f396d3 (P 5, Q 2 at 64 leaves: 119 and 119).

The tag change's patches were also applied to 7efd82e's ``rtl/`` and ``tb/``
and the same script run on the result: every run passes at 48 and 64 leaves.
The tag run itself (``+test=tag``) passes at 64 leaves and fails at 48 with 79
errors, the same on the patched RTL of bb3d0a2 as on that of 1f396d3, so the
mend does not cause it. Its cause was not traced; the run is part of no check,
and the tag change is benched only at 32 leaves (``make eco-bench``).

Stages
------

.. code-block:: text

   stage              finished   database
   synthesis          07:19      109,871 cells
   floorplan          07:20
   global place       07:33      setup WNS -196.6 ps, TNS -109.5 ns
   placement          07:44      setup WNS -30.0 ps, TNS -2.24 ns
   clock trees        08:05      setup WNS -3.2 ps, hold WNS -34.5 ps (BC)
   global route       08:16      no overflow, 29.5% of the capacity, clock slack +7.4 ps,
                                 380 hold buffers
   detailed route     09:31      24,318, 2,776, 1,588, 23, 1, 1, 0 violations; 74 min, peak 46.5 GB
   post-route repair  11:01      first round setup -32.0 / hold -17.6 ps before, -2.7 / -0.2 after;
                                 second round +9.0 / +9.7 ps
   final              11:10      GDS, SPEF
   sign-off           11:54      SIGNOFF PASS, 28 groups pass, 6 not applicable
   own scripts        12:00      all pass

Every database figure above equals run 15's. Run 15's databases are no longer on this
machine, so they were compared by these figures and by the sign-off report
below, not byte for byte; the final database differs from run 15's (sha256
2e4ec450... against f3951374...), as run 15's post-route repair database
differed from run 14's in content. The layout picture drawn from run 16's
final database (``make pictures``) equals ``runs/layout-14.png`` byte for
byte, so no new picture is committed. Detailed routing took 74 min against
run 15's 59, with nothing else running, and peaked at 46.5 GB against 46.4.

``.ci/run`` in a fresh clone of 7efd82e with an empty HOME, held to four
cores, ran beside the synthesis, floorplan and global placement, from 07:14 to
07:36, and passed in 1,305 s (function checks 552 s, with ``make bench-leaves``
passing at 48 and 64 leaves). Its synthesised netlist, floorplan, global
placement and stitched scan map equal run 16's byte for byte.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dromore.toml -j 12`` on the final
database, in the clean checkout of 7efd82e, without ``--record``:

.. code-block:: text

   PASS  bench        19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS dromore: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults

The lock check is not applicable in a checkout with no locked limits beside it.
``record`` compared the run's figures with the rows of ``runs/signoff.csv``
(run 14's, written at 85a07f2) and every one was within its band; each of
those 21 figures is equal to the recorded one, so the file was not rewritten.
The timing, power, area and wire figures equal run 15's:

.. code-block:: text

   mode     corner   setup          hold
   func     SS       +9.0 ps        +11.1 ps
   func     TT       +158.1 ps      +16.0 ps
   func     FF       +231.0 ps      +9.7 ps
   shift    SS       +1,334.4 ps    +11.1 ps
   shift    TT       +1,632.8 ps    +15.3 ps
   shift    FF       +1,775.6 ps    +6.2 ps
   capture  SS, TT, FF  as func

   port skew      44.3 ps at SS in func and capture (limit 55.6)
   clock-pin slew 47.1 ps at TT (limit 60)
   IR drop        2.08% (14.6 mV) at 132.7 mW
   cells          118,436 placed, 14,442 um2, utilization 56.1%
   wire length    1,000,421 um, 0 router and 0 DRC violations

The release bars (``--release``) were not run.

Own scripts
-----------

.. code-block:: text

   scan_balance: PASS groups=4 chains=32 flops=9871 chain_lengths=308..309 spread=0.32%
   scan_shift: PASS chains=32 cycles=325
   reset_xsim: PASS netlist 6_final.v ... ready 2055 cycles after the release (limit 2060)
   check floorplan: PASS
   slvt share: PASS, 2.3% of 118436 cells are SLVT, limit 25%
   hold_buffer_area: PASS 5668 hold buffers ..., 416.57 um2 of 14441.59 um2, 2.88% (limit 10%)
   testability: PASS, measures of 5 units in 32.7 s
   shift_load: PASS shift 16.900 mW ..., peak functional 132.698 mW

Hand-off
--------

The hand-off was written in run 16's checkout once its final database
existed, by the hand-off scripts of 7efd82e, with nothing in the flow stages
redone:

.. code-block:: text

   make handoff-views HANDOFF_RUN=route-16 HANDOFF_THREADS=3    11:10 to 11:51
   make handoff-ir HANDOFF_RUN=route-16 HANDOFF_THREADS=12      12:00 to 12:06
   make handoff-manifest HANDOFF_RUN=route-16                   12:06

The views step ran beside the sign-off run, so its IR step found no
functional figure and its manifest stopped on the missing functional drop map;
``make handoff-ir`` and ``make handoff-manifest`` were then run once sign-off
and the own scripts had ended, as for runs 13 and 15. The manifest lists 47
files and names the source database (sha256 2e4ec450...), the sign-off verdict
that read it (SIGNOFF PASS) and commit 7efd82e.

.. code-block:: text

   handoff_ir: PASS both loads within 2.4% per rail at the load
     func  VDD 1.909%, VSS 2.085% at 132.7 mW
     shift VDD 0.213%, VSS 0.229% at 16.9 mW

The black-box trial passed at SS, TT and FF: no interface reads better in the
views than in the block timed flat. As in run 15, the inputs other than
``scan_in`` read within 7 ps of the block (``scan_in`` setup 16.5 to 46.9 ps), and
the outputs 32.9 to 69.6 ps worse in setup and hold, since a view cannot carry
the clock reconvergence credit. With the boundary SDC, ``dispatch out`` hold
reads -11.3 ps at TT and -19.8 ps at FF in the black box, against +31.1 and
+13.2 ps in the block.

Not run or left open
--------------------

- No design above 32 leaves, the only one that holds the turn logic, has been
  laid out, and its flag and shared-core paths were not timed.
- The Murphi message model keeps the turn for any wait while an enabled core
  lacks credit, and treats every core as shared; it was not changed.
- The tag change's own run ``+test=tag`` fails at 48 leaves (above); the tag
  layout ECO runs at f447857 and was not run here.
- The Rate bound of 21 cycles from take to response is derived and reached by
  the bench, not proven.
