Runs
====

Each row is a flow run that decided something, at the last stage it reached.
Timing is setup in the func mode at the slow corner (WC Liberty, 5% derate, 10%
on the macros, 33 ps uncertainty) and hold at the fast corner (BC), as the flow
estimates them from placement; the sign-off figures come from ``signoff`` on the
final layout. Area is the standard-cell area with taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Core (um)
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
   * - synth-01
     - synthesis
     - none
     - 147,204
     - 17,228
     - none
     - not run
     - not run
     - not run
     - not run
     - not run
   * - place-02
     - placement, repaired
     - 205.2 x 215.2
     - 116,095
     - 14,359
     - 69.6%
     - -14.5
     - -0.31
     - not run
     - not run
     - not run
   * - place-03
     - placement, repaired
     - 216.0 x 256.5
     - 120,087
     - 13,907
     - 54.6%
     - -5.1
     - -0.07
     - not run
     - not run
     - not run
   * - cts-04
     - global route, repair stopped
     - 216.0 x 256.5
     - 130,113
     - 14,905
     - 56.4%
     - -7.9 (after the tree)
     - -0.33
     - -58.8 ps
     - 0
     - not run
   * - route-05 (tree)
     - clock tree, repaired
     - 216.0 x 256.5
     - 125,238
     - 14,476
     - 55.7%
     - -4.8
     - -0.01
     - +9.5 ps
     - not run
     - not run
   * - route-05
     - detailed routing, stopped in its third pass
     - 216.0 x 256.5
     - 125,412
     - 14,492
     - 55.7%
     - +9 (clock slack)
     - 0
     - met with 10 ps margin
     - 0
     - 38,973 after the first pass, 7,847 after the second

   * - route-06
     - sign-off run on the routed GDS
     - 216.0 x 256.5
     - 120,384
     - 14,644
     - 56.5%
     - -4.2 (sign-off, func SS); -2,092 (shift)
     - -0.01 (func)
     - -18.5 ps (func FF)
     - 0
     - 0 (router), DRC deck PASS

   * - route-07
     - sign-off run after the post-route repair of run 6
     - 216.0 x 256.5
     - 121,492
     - 14,723
     - 56.6%
     - -14.5 (sign-off, func SS); shift met
     - -0.05 (func)
     - -15.8 ps (func FF)
     - 0
     - 0 (router); routing, DRC and LVS fail on patch shapes lost when the repair stage wrote its database

   * - route-08
     - sign-off run on the routed GDS, every stage from a clean checkout, post-route repair skipped
     - 216.0 x 256.5
     - 125,561
     - 15,021
     - 56.6%
     - -5.3 (sign-off, func SS); shift met
     - -0.02 (func)
     - -50.4 ps (func FF)
     - 0
     - 0 (router); routing, DRC and LVS pass

   * - route-09 (9a)
     - sign-off run after the post-route repair, every stage from a clean checkout
     - 216.0 x 256.5
     - 112,153
     - 13,772
     - 54.9%
     - +1.3 (sign-off, func SS); shift met
     - 0 (func)
     - +4.0 ps (func FF)
     - 0
     - 0 (router); routing, DRC and LVS pass; electrical fails on 32 unbuffered scan_out ports

   * - route-10
     - every stage from a clean checkout, scan_out port buffers at stitching; stopped in the post-route repair
     - 216.0 x 256.5
     - 120,922 (4_cts)
     - 14,003 (4_cts)
     - 54.8% (4_cts)
     - +10.1 (global route, 10 ps margin); repair read -28.6 extracted
     - not reached
     - -34.4 ps (extracted, before repair)
     - 0
     - router left 292 violations after the repair's retry; no final database

   * - route-10 (10b)
     - run 10's routed database, repaired again (clock nets off their rule, clone names legal)
     - 216.0 x 256.5
     - 112,347
     - 13,798
     - 54.9%
     - +6.9 (sign-off, func SS); shift met
     - 0 (func)
     - -6.8 ps (shift SS, scan_in[27]); -2.7 ps func FF
     - 0
     - 0 (router); routing, DRC and LVS pass; electrical fails on scan_in[27] without a buffer

   * - route-10 (10c)
     - run 10's routed database, repaired again (port delays as sign-off sets them, scan_in buffers)
     - 216.0 x 256.5
     - 112,357
     - 13,799
     - 54.9%
     - +5.9 (sign-off, func SS); shift met
     - 0 (func)
     - -2.0 ps (func FF, one SRAM input)
     - 0
     - 0 (router); routing, DRC, LVS and port buffers pass

   * - route-10 (10d)
     - run 10c's database, the repair's second round (by hand, commit 92e3681)
     - 216.0 x 256.5
     - 112,385
     - 13,801
     - 54.9%
     - +10.6 (sign-off, func SS); shift met
     - 0 (func)
     - +8.6 ps (shift FF), +9.9 ps (func FF)
     - 0
     - 0 (router); every sign-off check passes; stale pending rows only

   * - route-11
     - every stage from a clean checkout (4f09c2c, 379a12b from the repair on); stopped in the repair's second round
     - 216.0 x 256.5
     - same as run 10 to routing (bit for bit)
     - as run 10
     - as run 10
     - first round as run 10c
     - not reached
     - -2.2 ps after the first round (flow constraints)
     - 0
     - EST-0104 at the second round's repair_design; no final database

   * - route-12
     - every stage from a clean checkout of 4f6b566, ``make signoff`` alone; release 1.0
     - 216.0 x 256.5
     - 112,385
     - 13,801
     - 54.9%
     - +10.6 (sign-off, func SS); shift +1,351
     - 0 (func)
     - +8.6 ps (shift FF), +9.9 ps (func FF)
     - 0
     - 0 (router); SIGNOFF PASS, also under the release bars
   * - route-13
     - every stage from a clean checkout of e40f197 (release 1.0's stage inputs), ``make signoff`` alone; the views of release 1.0.1
     - 216.0 x 256.5
     - 112,385
     - 13,801
     - 54.9%
     - +10.6 (sign-off, func SS); shift +1,351
     - 0 (func)
     - +8.6 ps (shift FF), +9.9 ps (func FF)
     - 0
     - 0 (router); SIGNOFF PASS
   * - eco-tag-02 C
     - the tag ECO on route-13's final database: patch, placement, clocks and repair, then global routing of every net; stopped there
     - 216.0 x 256.5
     - 128,240
     - 16,045
     - 58.5%
     - -5.3 (placement estimate, func SS)
     - -0.008
     - +9.4 ps (func, placement estimate)
     - 71,089
     - not run
   * - eco-tag-03 D
     - as eco-tag-02 C, with the new cells spread by global placement; global routing stopped with overflow
     - 216.0 x 256.5
     - not counted
     - not counted
     - not counted
     - +20.1 (placement estimate, func SS)
     - 0
     - +10.0 ps (func, placement estimate)
     - 16,454 (first pass)
     - not run
   * - eco-tag-03 E
     - as D, new cells kept out of the final selects and padded, the ECO's routing capacity; routed, then the post-route repair left 490 violations and ``make eco-drc`` stopped on DRT-1231
     - 216.0 x 256.5
     - not counted
     - not counted
     - not counted
     - -114.2 (extracted, routed before the post-route repair, func SS)
     - -4.47
     - -24.9 ps (func, extracted, before the post-route repair)
     - 0
     - 0 after routing; 490 after the post-route repair
   * - eco-tag-04 E
     - run E's repaired database routed again whole (``make eco-drc``), a second round of the post-route repair (``make eco-second``), final, sign-off: SIGNOFF FAIL (setup, slew, port skew, rerouted nets)
     - 216.0 x 256.5
     - 130,214
     - 16,371
     - 59.6%
     - -30.7 (sign-off, func SS)
     - -1.05
     - +9.4 ps (sign-off, func FF)
     - 0
     - 0
   * - eco-tag-05 A
     - run E's second-round database: clock rules restored, late new leaves moved to new parents, six slow nets buffered (``make eco-trees``), a third round of the post-route repair, final, sign-off: SIGNOFF FAIL (setup, slew, port skew; rerouted nets pending)
     - 216.0 x 256.5
     - 130,698
     - 16,414
     - 59.6%
     - -18.0 (sign-off, func SS)
     - -0.61
     - +4.6 ps (sign-off, func FF)
     - 0
     - 0
   * - eco-tag-05 B
     - as A, with no new parent on the upper clock nets, repeaters on long new-parent wires and the post-route clock-sink buffers moved as leaves; third round, final, sign-off: SIGNOFF FAIL (setup, slew, capture port skew; rerouted nets pending)
     - 216.0 x 256.5
     - 130,562
     - 16,409
     - 59.6%
     - -8.0 (sign-off, func SS)
     - -0.02
     - +6.1 ps (sign-off, func FF)
     - 0
     - 0

   * - route-14
     - every stage from a clean checkout of aa3512c (release 1.0's RTL with three repairs), ``make signoff`` alone; sign-off again at 85a07f2 with ``--record``
     - 216.0 x 256.5
     - 118,436
     - 14,442
     - 56.1%
     - +9.0 (sign-off, func SS); shift +1,334
     - 0 (func)
     - +6.2 ps (shift FF), +9.7 ps (func FF)
     - 0
     - 0 (router); SIGNOFF PASS in the run with ``--record``; in the first run every check but ``record`` passed (release 1.0's figures recorded)
   * - route-15
     - every stage from a clean checkout of bb3d0a2 (the credit-turn repair, built only above 32 leaves), ``make signoff`` alone, then the hand-off; every database through routing equals run 14's byte for byte
     - 216.0 x 256.5
     - 118,436
     - 14,442
     - 56.1%
     - +9.0 (sign-off, func SS); shift +1,334
     - 0 (func)
     - +6.2 ps (shift FF), +9.7 ps (func FF)
     - 0
     - 0 (router); SIGNOFF PASS in ``make signoff`` itself
   * - route-16
     - every stage from a clean checkout of 7efd82e (RTL of 1f396d3: the credit turn for shared cores only, built only above 32 leaves), ``make signoff`` alone, then the hand-off; every figure equals run 15's
     - 216.0 x 256.5
     - 118,436
     - 14,442
     - 56.1%
     - +9.0 (sign-off, func SS); shift +1,334
     - 0 (func)
     - +6.2 ps (shift FF), +9.7 ps (func FF)
     - 0
     - 0 (router); SIGNOFF PASS in ``make signoff`` itself

Records: ``synth-01-first.rst``, ``place-02.rst``, ``place-03.rst``,
``cts-04.rst``, ``route-05.rst``, ``route-06.rst``, ``route-07.rst``,
``route-08.rst``, ``synth-09-core-state.rst``, ``route-09.rst``, ``route-10.rst``, ``route-11.rst``,
``route-12.rst``, ``route-14.rst``, run 15 and its hand-off in ``route-15.rst``, run 16 and its hand-off in ``route-16.rst``; the hand-off of run 8 in ``handoff-08.rst``, of run 10c in ``handoff-10.rst``, of run
12 in ``handoff-12.rst``, run 13 and its hand-off in ``handoff-13.rst``, the synthesis of the tag ECO in ``eco-tag-01.rst``, its layout runs in ``eco-tag-02.rst``, ``eco-tag-03.rst``, ``eco-tag-04.rst`` and ``eco-tag-05.rst``, and the testability of run 8 in
``testability-08.rst``.
