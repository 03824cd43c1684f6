Run 15: the credit-turn repair, signed off from one clean run, and its hand-off
===============================================================================

Run 15 lays out the RTL of commit bb3d0a2 from a clean checkout on an empty
build folder with one command, on 12 threads:

.. code-block:: text

   git clone ... && git checkout bb3d0a2 && make signoff JOBS=12

It ran from 00:15 to 04:59 UTC on 27 December 2026 (4 h 44 min) and was not
restarted, and nothing in its checkout was changed by hand. ``make signoff``
gave **SIGNOFF PASS** and every own script passed. The hand-off was then
written from its final database (below).

The repair
----------

Above 32 tree leaves a lane whose descriptor waited for a core's credit could
still pass the credit turn on at once. With only core 45 enabled, every new
flow's search found no live leaf, because the leaf liveness leaves out a core
without credit, and for the lane without the turn a core with one credit.
``final_select`` counted a failure at F as a wait for credit only when one of
the candidates present at F lacked credit, so with no candidate the lane
passed the turn. The replay loop takes 10 cycles, so the descriptor met F on
the same turn parity each time, and with credits coming back in a steady
rhythm the other lane took nearly all of them.

``final_select`` now registers, beside ``eligible``, one flag for an enabled
core of the lane's window with no credit and one for an enabled core with at
most one credit. It takes the flag that matches the turn at S1, as the leaf
liveness does, and carries it to F0 beside the tree. A failure at F with no
live leaf and that flag counts as a wait for credit; a flow that must move
counts it only while a migration slot is free and the parking queue has room.
A first form judged the credits at F0 instead of carrying the S1 flag. In the
new test it left one case at 194 against 323 placements (return period 1,
queue size 3), because the credits at F0 no longer showed what the search had
seen; carrying the flag gives even shares in every case.

The new phase T5 of ``+test=turn`` at 64 leaves enables core 45 alone, keeps
new work of both lanes on offer in every cycle, and returns one credit and one
completion every P cycles while the core owes one, for P from 1 to 8 and queue
sizes Q from 1 to 3, 2,000 cycles a case. Each lane must place at least 40% of
a case's placements, and the case at least 2000 / (32 + 4P):

.. code-block:: text

   bench_leaves, +test=turn     RTL of aa3512c               RTL of bb3d0a2
   T1 to T4                     PASS                         PASS
   T5, 24 cases                 6 fail                       24 pass
   P 5, Q 2                     lane 0 185, lane 1 18        123, 123
   P 6, Q 2                     20, 183                      113, 112
   P 1, Q 3                     124, 395                     253, 253
   P 8, Q 3                     109, 139                     125, 125

   ERROR [cycle 43864] T5: P 5, Q 2: lane 0 placed 185 and lane 1 18, limits 40%
     each and 38 in all

The logic is built only above 32 leaves, and with 32 leaves the elaborated
design is that of aa3512c: the canonical netlist that synthesis starts from
equals run 14's once source attributes are left out, and so do run 15's
synthesised netlist, floorplan, global placement, scan map, placement, clock
trees and global routing, byte for byte. The post-route repair's database
differs from run 14's in content but not in size, as the routed databases of
runs 10 to 12 did, and every figure of its report, of sign-off and of the own
scripts equals run 14's.

Stages
------

.. code-block:: text

   stage              finished   database
   synthesis          00:22      109,871 cells, the netlist of run 14 (source attributes aside)
   floorplan          00:24
   global place       00:37      setup WNS -196.6 ps, TNS -109.5 ns
   placement          00:53      setup WNS -30.0 ps, TNS -2.24 ns
   clock trees        01:12      setup WNS -3.2 ps, hold WNS -34.5 ps (BC)
   global route       01:25      no overflow, 29.5% of the capacity, clock slack +7.4 ps,
                                 380 hold buffers
   detailed route     02:27      24,318, 2,776, 1,588, 23, 1, 1, 0 violations; 59 min, peak 46.4 GB
   post-route repair  04:00      first round setup -32.0 / hold -17.6 ps before, -2.7 / -0.2 after;
                                 second round +9.0 / +9.7 ps
   final              04:09      GDS, SPEF
   sign-off           04:52      SIGNOFF PASS, 28 groups pass, 6 not applicable
   own scripts        04:59      all pass

Every database up to detailed routing equals run 14's byte for byte. The
committed shift port groups equal the file written from run 15's final
netlist, so ``make signoff``'s comparison passed with nothing replaced.
``.ci/run`` in a fresh clone of a55911b (bb3d0a2 and a rebased ECO bench
patch) ran beside the placement and clock-tree stages, from 00:36 to 00:58,
and passed in 1,341 s.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/dromore.toml -j 12`` on the final
database, in the clean checkout of bb3d0a2, without ``--record``:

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
``record`` compared the run's figures with ``runs/signoff.csv`` (run 14's, written
at 85a07f2) and every one was within its band, so the file was not rewritten.
Every timing, power, area and wire figure of the report equals run 14's:

.. code-block:: text

   mode     corner   setup          hold
   func     SS       +9.0 ps        +11.1 ps
   func     TT       +158.1 ps      +16.0 ps
   func     FF       +231.0 ps      +9.7 ps
   shift    SS       +1,334.4 ps    +11.1 ps
   shift    TT       +1,632.8 ps    +15.3 ps
   shift    FF       +1,775.6 ps    +6.2 ps
   capture  SS, TT, FF  as func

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
   testability: PASS, measures of 5 units in 27.2 s
   shift_load: PASS shift 16.900 mW ..., peak functional 132.698 mW

Hand-off
--------

The hand-off was written in run 15's checkout once its final database
existed, by the hand-off scripts of bb3d0a2, with nothing in the flow stages
redone:

.. code-block:: text

   make handoff-views HANDOFF_RUN=route-15 HANDOFF_THREADS=3    04:10 to 04:58
   make handoff-ir HANDOFF_RUN=route-15 HANDOFF_THREADS=12      05:00 to 05:06
   make handoff-manifest HANDOFF_RUN=route-15                   05:06

The views step ran beside the sign-off run, so its IR step found no
functional figure and its manifest stopped on the missing functional drop map;
``make handoff-ir`` and ``make handoff-manifest`` were then run once sign-off
and the own scripts had ended, as for run 13. The manifest lists 47 files and
names the source database (sha256 f3951374...), the sign-off verdict that read
it (SIGNOFF PASS) and commit bb3d0a2.

.. code-block:: text

   handoff_ir: PASS both loads within 2.4% per rail at the load
     func  VDD 1.909%, VSS 2.085% at 132.7 mW
     shift VDD 0.213%, VSS 0.229% at 16.9 mW

The black-box trial passed at SS, TT and FF: no interface reads better in the
views than in the block timed flat. The inputs read within 7 ps of the block
(``scan_in`` setup 16.5 to 46.9 ps), and the outputs 32.9 to 69.6 ps worse in
setup and hold, since a view cannot carry the clock reconvergence credit. With
the boundary SDC, ``dispatch out`` hold reads -11.3 ps at TT and -19.8 ps at FF
in the black box, against +31.1 and +13.2 ps in the block.

Not run or left open
--------------------

- The 64-leaf design, which holds the repair, has not been laid out, and the
  repair's flag path was not timed.
- The Murphi message model keeps the turn for any wait while an enabled core
  lacks credit, which is wider than the RTL's rule; it was not changed.
- The Rate bound of 21 cycles from take to response is derived and reached by
  the bench, not proven.
