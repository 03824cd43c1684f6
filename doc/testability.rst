Testability of the scoring logic
================================

The scoring logic is the two score lanes (``u_score_lane0``, ``u_score_lane1``),
the per-core state (``u_core_state``) and the two final selects
(``u_final_select0``, ``u_final_select1``). In capture mode every register in
them is a scan flop, so a test sets the logic from the flops and the inputs and
sees it at the flops and the outputs, one clock later. ``scripts/testability.py``
measures how hard that is for each net of the final netlist, with the
controllability and observability measures of SCOAP. On run 8 no net of these
units is left uncontrollable or unobservable by scan, and no test points are
added (see `Test points`_).

Measures
--------

For each net the script computes the combinational controllabilities CC0 and
CC1 (roughly, how many lines must be set to put a 0 or a 1 on it) and the
combinational observability CO (how many lines must be set to see it at an
observation point), and the sequential measures SC0, SC1 and SO, which count
clocks instead of lines. A primary input has CC0 = CC1 = 1, an output has
CO = 0, and inf means that the value cannot be set or the net cannot be seen.
The rules are those of the references below. You can read a stuck-at fault's
cost as CC1 + CO for stuck-at-0 and CC0 + CO for stuck-at-1.

The mode is capture, with ``test_mode`` held at 1 and ``scan_en`` at 0, and
neither costs anything to hold. The other cells are taken as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cell
     - How it is taken
   * - Scan flop (``SDFH``)
     - Its output is a control point (CC0 = CC1 = 1, SC0 = SC1 = 0) and its D
       input an observation point (CO = SO = 0). Its SI and SE inputs are the
       shift path, which the chain test observes, so they count as seen too.
       Every SI on run 8 is fed by a scan flop or a ``scan_in`` port.
   * - Flop without scan
     - Its output costs one more than its D input, and one more clock. Only
       the two reset synchronizer stages are of this kind.
   * - Logic cell
     - From its Liberty ``function``, with one unit of cost a cell. CC1 is the
       cheapest set of input values that forces a 1 on the output while every
       other input is unknown, and likewise CC0. An input is seen through the
       cheapest set of side-input values that makes the output follow it. For
       the simple gates these are the usual SCOAP rules.
   * - Buffer, and a Verilog ``assign``
     - No cost, because how many repeaters a net has depends on placement and
       hold repair, not on the logic. ``--buffer-cost 1`` counts them.
   * - Tie cell
     - A constant, which costs nothing to hold and cannot take the other value.
   * - Clock network
     - Every net and cell reached from ``clk`` and ``shift_clk0`` to
       ``shift_clk3`` up to the clock pins (buffers, the group clock muxes,
       clock gates) is left out. The tester drives the clocks. A clock that
       reaches a data pin stops the script.
   * - Clock gate (``ICG``)
     - Its enable is seen when a flop that it clocks loads a value other than
       the one it holds, so CO of the enable is 1 plus the cheapest CC0 or CC1
       of those flops' D inputs. Its test enable is on ``scan_en``.
   * - SRAM macro
     - A black box. Its read data cannot be set and its inputs cannot be seen
       in one capture. Nets that depend on it are reported apart as its
       shadow. ``--macro-out-cc`` and ``--macro-in-co`` give the macro a cost
       instead, which stands for a write followed by a read.
   * - Tap, filler and decap cells
     - Skipped. They have no signal pins.

A net belongs to the unit of the cell that drives it. A buffer that the flow
added (its name has no hierarchy) belongs to the unit of the net that it
repeats. Each net is also placed in a region, the register at which its
cheapest observation ends (``depth[]``, ``load[]``, ``g_group[].entrant[]``).
The register names come from synthesis, so in a score lane ``g_quad[].entrant[]``
is the leaf rank register, ``g_group[].entrant[]`` and
``g_group[].entrant_index[]`` are the quad registers after the first compare
stage, and ``survivor_valid[]`` and ``survivor_core[]`` are the registers after
the second.

Running it
----------

.. code-block:: text

   python3 scripts/testability.py --netlist build/flow/results/asap7/dromore/base/6_final.v \
       --out build/checks/testability

The script reads the TT Liberty views of the LVT, RVT and SLVT cells and of
the two macros under ``$FLOW_HOME/platforms/asap7/lib/NLDM``, or the files that
you give with ``--liberty``. It reports its progress, then one section a unit
with a percentile table and histogram of CC0, CC1 and CO, a table of regions,
the ten hardest nets by each measure with the register that sets or sees
them, and the effect of adding observe and control points. ``--out`` also
writes ``report.json`` and ``nets.csv`` (every net of the units with its
measures). The run takes about 25 s and 0.4 GB on the final netlist.

The last line is ``testability: PASS`` when the measures are complete. The
script stops with ``testability: FAIL`` and exit status 1 on a netlist line
that it cannot parse, a cell that no Liberty file read describes, an output
without a Liberty ``function``, a clock on a data pin or a clock pin off the
clock network, and a unit without cells. ``tests/cases/testability_unknown_cell.v``
is a small netlist that it must reject, because its inverter is an SRAM-flavour
cell:

.. code-block:: text

   testability: FAIL netlist line 26: unknown cell INVx1_ASAP7_75t_SRAM (instance \u_score_lane0/_00001_), in no Liberty file read

Findings on run 8
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Data nets
     - Constant nets
     - CC0 p99 / max
     - CC1 p99 / max
     - CO p99 / max
     - Nets over 200
   * - ``u_score_lane0``
     - 7,510
     - 1,343
     - 58 / 64
     - 41 / 63
     - 95 / 111
     - 0
   * - ``u_score_lane1``
     - 7,556
     - 1,398
     - 46 / 62
     - 39 / 85
     - 94 / 107
     - 0
   * - ``u_core_state``
     - 49,458
     - 0
     - 128 / 575
     - 176 / 555
     - 269 / 702
     - 2,320
   * - ``u_final_select0``
     - 5,787
     - 0
     - 89 / 679
     - 53 / 209
     - 683 / 746
     - 522
   * - ``u_final_select1``
     - 5,448
     - 0
     - 85 / 681
     - 52 / 168
     - 680 / 737
     - 501

Percentiles are over the nets that are not constant. A net is over 200 when
its largest finite measure is. Every sequential measure is 0, so each net is
set and seen within one capture.

The comparator trees in the score lanes are well reached. The hardest nets are
the compare and select outputs of the first stage, seen at the quad registers
(CO up to 111), and of the second stage, seen at the survivor registers (CO up
to 107). The hardest to set are the leaf-score adders and the last-core decode
(CC up to 85). About 18% of each lane's nets are constant. They are the ties of
the leaves that the lane does not search and the 381 and 397 cells (33 and
35 um2) whose outputs they fix. A further 5 and 8 nets cannot be seen, because
every gate that they feed has a side input held constant. This logic is redundant, so its faults cannot be detected
by any pattern. A test point would not change that, and the faults should be
classed as tied in the fault list.

In ``u_core_state`` the per-core counters are well reached. The nets seen at
``depth[]`` (11,075) and ``credits[]`` (9,826) have CO at most 248 and 254 and
CC at most 190, and only 15 of them are over 200. The hard nets are in the load
score (``load[]``, 23,412 nets, 2,287 over 200, CO up to 702), the two products
of a weight and a counter, their difference and its clamp, built 64 times. The
costs come from the configuration weights, which every product reads.

In each final select the hard nets are the credit checks (``release_credit[]``,
``stage_credit[]``), which pick one core's credits out of 64 with a one-hot
select. Observing one term of that OR of 64 terms needs the other 63 at 0,
which SCOAP adds up to about 680. In the same units 60 nets (the parked
payload, gated by a select) can take a 1 only through the parking register
file's read data, and 37 and 3 nets are seen only at its inputs. With
``--macro-out-cc 10 --macro-in-co 10`` all of them become finite, and the other
figures barely move.

Findings on run 12
------------------

Run 12 is the released layout (``runs/route-12.rst``), after the RTL freeze
that builds the per-core two-winner logic only above 32 leaves. Its
``testability`` own check (``build/checks/final/testability.log``) gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Data nets
     - Constant nets
     - Unobservable
     - CC0 p99 / max
     - CC1 p99 / max
     - CO p99 / max
     - Faults with an infinite cost
   * - ``u_score_lane0``
     - 7,946
     - 1,407
     - 3
     - 58 / 66
     - 42 / 72
     - 94 / 109
     - 6 of 13,078
   * - ``u_score_lane1``
     - 7,442
     - 1,325
     - 7
     - 42 / 58
     - 40 / 63
     - 92 / 104
     - 14 of 12,234
   * - ``u_core_state``
     - 42,636
     - 0
     - 0
     - 141 / 522
     - 183 / 536
     - 289 / 733
     - 0 of 85,272
   * - ``u_final_select0``
     - 5,341
     - 0
     - 0 (32 seen only through the register file)
     - 84 / 683
     - 53 / 177 (60 set only through the register file)
     - 682 / 742
     - 124 of 10,682
   * - ``u_final_select1``
     - 5,385
     - 0
     - 0 (1 seen only through the register file)
     - 83 / 683
     - 51 / 188 (60 set only through the register file)
     - 682 / 742
     - 62 of 10,770

The classes are those of run 8. The score lanes' constant and unobservable nets
are the ties of the leaves that each lane does not search. In ``u_core_state``
the hardest nets to see are still the load score (``load[]``, 412 of the top
1% by CO, up to 733), and the unit has about 6,800 fewer data nets than on run
8, since the two-winner logic is gone. In the final selects the hardest are the
one-of-64 credit checks (``release_credit[]``, CO 682 and up), and the
infinite costs are the parking register file's shadow, which a pattern reaches
by writing the register file and reading it back. The decision below on test
points stands for run 12.

Test points
-----------

No test points are added. The reasons, in order of weight:

- Scan leaves nothing uncontrollable or unobservable. Every infinite value is
  either redundant logic behind the score lanes' ties, which a test point
  cannot make useful, or the shadow of the parking register file, which a
  pattern reaches by writing the register file and then reading it.
- A bypass around the register file's read data would add a mux on
  ``rdata_out``, the start of the path that misses setup by 5.3 ps.
- The hard nets are spread out. In ``u_core_state`` the 64 best observe points,
  placed one at a time where they help most, leave 1,078 of the 1,962 nets with
  CO over 200, and 64 control points leave 259 of 405 over 200 for CC.
- Where points would help, the measure overstates the difficulty. The final
  selects need 38 and 33 observe points to bring every CO under 200, but the
  one-hot selects are scan flops, so one pattern sets all 64 of them, and a
  deterministic pattern generator does not pay the 680 that SCOAP counts.

The decision changes if the block is tested with random patterns (logic BIST)
or with a compressor that limits the specified bits of a pattern. Start then
with 16 observe points on the credit-pick OR trees of each final select,
which the script lists first (they bring the nets over 200 from 518 to 158 and
from 496 to 197).

Limits of the measure
---------------------

SCOAP treats the inputs of a gate as independent, so reconvergent fan-out (the
multipliers of the load score, the wide selects) is counted more than once and
the high figures are upper bounds. One unit of cost a cell makes the figures
depend on the cell mapping. With ``--buffer-cost 1`` the figures grow by a
fifth to a half (``u_core_state`` CO up to 1,039, the score lanes up to 133),
and the ranking of the units and regions, and the decision, stay the same.
The measures rank nets. They do not give a fault coverage, which only a
pattern generator can give.

References
----------

- *Test et testabilité de systèmes informatiques* (thesis), chapter I,
  section 3, part III "Analyse du modèle structurel" (III-2 "Mesure de
  commandabilité", III-3 "Mesure d'observabilité"), and chapter III, section 1,
  part III-1 "Testabilité et points de test".
- *Digital Testing Lecture 8: Testability Measures*, the slides "Goldstein's
  SCOAP Measures", "Sequential Measure Differences", "Algorithm 6.2:
  Testability Computation", "Error Due to Stems & Reconverging Fanouts" and
  "Test Vector Length Prediction".
