Testability measures on run 8's final netlist
=============================================

``scripts/testability.py`` read run 8's final netlist (``6_final.v``, 125,575
instances and 86 assigns) and the TT Liberty views of the LVT, RVT and SLVT
cells and of the two macros, and computed the SCOAP measures of every net in
scan capture mode (``test_mode`` = 1, ``scan_en`` = 0). ``doc/testability.rst``
says how each kind of cell is taken. The run took 24.3 s (23.6 s of CPU on one
thread) and 423 MB at its peak:

.. code-block:: text

   python3 scripts/testability.py --netlist build/flow/results/asap7/dromore/base/6_final.v \
       --out build/checks/testability

   testability: [   4.4 s] parsed module dromore: 125,575 instances, 86 assigns, 660 port bits
   testability: [   8.7 s] modelled 219 cell types: 213 comb, 1 ff, 1 icg, 2 macro, 2 scanff
   testability: [  10.0 s] built the graph: 125,670 nets, instances 115,969 comb, 2 ff, 20 icg, 14 macro, 9,570 scanff
   testability: [  10.1 s] clock network: 1,910 nets, 3,044 cells
   testability: [  10.5 s] levelized 113,033 logic cells, 0 on feedback loops
   testability: PASS, measures of 5 units in 23.9 s

The netlist has no tap, filler or decap cells, and every SI pin is fed by a
scan flop or a ``scan_in`` port. No combinational loop is left once the scan
flops cut the paths.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Constant nets
     - Macro shadow
     - CC0 p50 / p99 / max
     - CC1 p50 / p99 / max
     - CO p50 / p99 / max
     - Over 200
   * - ``u_score_lane0``
     - 7,457
     - 1,343 (381 cells)
     - 0
     - 4 / 58 / 64
     - 5 / 41 / 63
     - 29 / 95 / 111
     - 0
   * - ``u_score_lane1``
     - 7,470
     - 1,398 (397 cells)
     - 0
     - 4 / 46 / 62
     - 5 / 39 / 85
     - 28 / 94 / 107
     - 0
   * - ``u_core_state``
     - 47,298
     - 0
     - 0
     - 9 / 128 / 575
     - 11 / 176 / 555
     - 69 / 269 / 702
     - 2,320
   * - ``u_final_select0``
     - 5,461
     - 0
     - 60 set, 37 seen
     - 5 / 89 / 679
     - 5 / 53 / 209
     - 36 / 683 / 746
     - 522
   * - ``u_final_select1``
     - 5,221
     - 0
     - 60 set, 3 seen
     - 5 / 85 / 681
     - 5 / 52 / 168
     - 33 / 680 / 737
     - 501

SC0, SC1 and SO are 0 on every net of the five units. The histogram of CO in
``u_core_state`` shows where its weight lies:

.. code-block:: text

          p50   p90   p99  p99.9   max   mean      0-1     2-5    6-10   11-20   21-50  51-100 101-200 201-500    >500
   CO      69   165   269    598   702   81.2    4,239     196   1,173   3,190  10,291  13,725  14,682   1,871      91

Hardest nets
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Hardest CC0
     - Hardest CC1
     - Hardest CO
   * - ``u_score_lane0``
     - ``_00860_`` (OA31, 64), before the leaf rank registers
     - ``_03643_`` (AND4, 63), last-core decode
     - ``_02571_`` (INV, 111), seen at the quad registers
   * - ``u_score_lane1``
     - ``_02554_`` (OAI21, 62), before the leaf rank registers
     - ``_03075_`` (AND4, 85), last-core decode
     - ``_05202_`` (INV, 107), seen at ``survivor_core[]``
   * - ``u_core_state``
     - ``_27944_`` (OR3, 575), set from ``configuration[]``
     - ``_25652_`` (AND5, 555), set from ``configuration[]``
     - ``_36383_`` (XOR2, 702), seen at ``load[]``
   * - ``u_final_select0``
     - ``_4511_`` (OR4, 679), 64-way credit pick
     - ``_3735_`` (NOR2, 209), fetch select
     - ``_4519_`` (MAJ, 746), seen at ``release_credit[]``
   * - ``u_final_select1``
     - ``_4037_`` (OR4, 681), 64-way credit pick
     - ``_0923_`` (NOR3, 168), fetch select
     - ``_3869_`` (MAJ, 737), seen at ``release_credit[]``

By region, the score lanes' compare stages peak at CO 111 (quad registers) and
107 (survivor registers). In ``u_core_state`` the per-core counters (nets seen
at ``depth[]`` and ``credits[]``, 20,901 nets) reach CO 254 and have 15 nets over
200, while the load score (``load[]``, 23,412 nets) reaches 702 and has 2,287.

Test points
-----------

The script added observe and control points one at a time where each helped
most, and counted the nets still over 200:

.. list-table::
   :header-rows: 1

   * - Unit
     - None
     - 8 points
     - 16 points
     - 32 points
     - 64 points
   * - ``u_core_state``, observe (CO)
     - 1,962
     - 1,766
     - 1,632
     - 1,389
     - 1,078
   * - ``u_core_state``, control (CC)
     - 405
     - 389
     - 365
     - 317
     - 259
   * - ``u_final_select0``, observe (CO)
     - 518
     - 391
     - 158
     - 24
     - 0 (38 points)
   * - ``u_final_select1``, observe (CO)
     - 496
     - 355
     - 197
     - 1
     - 0 (33 points)

The decision is no test points. Scan reaches every net of the five units in one
capture. The only infinite values are the redundant logic behind the score
lanes' ties and the shadow of the parking register files, and the hard finite
values are either spread over the 64 copies of the load score or come from the
64-way one-hot credit picks, whose selects are scan flops. ``doc/testability.rst``
gives the reasons in full and the case in which to revisit them.

Unchecked
---------

The figures are SCOAP estimates, not a fault coverage. No pattern generator
was run on the netlist. The shadow of the register files assumes that a
capture cannot write and then read them.

Bad input
---------

``tests/cases/testability_unknown_cell.v`` (a scan flop, an SRAM-flavour
inverter and an AND) was rejected with exit status 1:

.. code-block:: text

   testability: FAIL netlist line 26: unknown cell INVx1_ASAP7_75t_SRAM (instance \u_score_lane0/_00001_), in no Liberty file read

With the inverter changed to ``INVx1_ASAP7_75t_R`` (and ``--clock-ports clk``)
the same netlist passed. An ``always`` line in it, a Liberty file without
AND2x2's ``function`` and a unit name that matches no instance each stopped the
script too:

.. code-block:: text

   testability: FAIL unparsed netlist line 31 (unexpected character '@'): always @(posedge clk) q <= d;
   testability: FAIL cell AND2x2_ASAP7_75t_R: output Y has no Liberty function
   testability: FAIL unit u_score_lane2 is empty: no instance name begins with u_score_lane2/
