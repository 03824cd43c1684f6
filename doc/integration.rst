Dromore-LBS integration notes
=============================

The SoC carries two instances of Dromore-LBS, and each one places work on its
own 64 cores. The instances share nothing. Each has its own clock pin, reset,
streams and scan ports, and you can reset one without the other. This note
gives what you need to place, connect, power and test an instance. The ports,
word layouts and registers are in the *Dromore-LBS interface* document.

.. important::

   The figures in this note are those of release 1.0: run 12, a
   clean-checkout ``make signoff`` that gives SIGNOFF PASS
   (``runs/route-12.rst``). The hand-off views are those of release 1.0.1,
   written from run 13, a clean-checkout rebuild of release 1.0 with the same
   figures (``runs/handoff-13.rst``).

Outline, pins, abutment and keep-outs
-------------------------------------

The block is a hard macro, ``dromore`` (LEF class BLOCK), of 220.32 x 260.82
um, with its cells in a core inset 2.16 um from each edge. Pins sit on the die
edge that faces their partner:

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 36

   * - Edge
     - Pins
     - Layer
     - Span (um from the south-west corner)
   * - West
     - ``ing0_*``, ``ing1_*`` from the on-chip network (260 pins)
     - M4
     - y 130.2 to 260.0
   * - East
     - ``dsp0_*``, ``dsp1_*`` towards the core queues (260 pins)
     - M4
     - y 2.1 to 257.6
   * - North
     - ``cpl0_*``, ``cpl1_*`` from the cores (68 pins)
     - M5
     - x 12.0 to 219.5
   * - South
     - ``clk``, ``rst_n``, ``shift_clk0`` to ``shift_clk3``, ``scan_en``,
       ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]`` (72 pins), east of
       the flow-table macros
     - M5
     - x 137.6 to 216.2

The block uses M1 to M7 for its signals and M8 and M9 for its power mesh. The
abstract LEF obstructs every metal layer, M1 to M9, over the whole outline, so
no top-level wire, signal or supply, may cross the block, and the parent
reaches each pin from outside the outline. The supply pins are the block's M9
straps (VDD and VSS, 2 um wide at a 5.4 um pitch, from y 2.15 to 258.67), which
the bumps above the block feed (below); the parent does not connect to them
with wires.

Keep-outs: place no cell and no wire of the parent inside the outline. Every
edge carries pins, so leave a routing channel along each edge for the pin
escape; the block can abut a neighbour only where the neighbour leaves that
channel free. Inside the outline the flow keeps a 2 um halo round each SRAM
and no cell in the 2.16 um ring between the core and the die edge.

Clock and port timing
---------------------

``clk`` runs at 900 MHz (1.111 ns). Every stream port has a register beside it
inside the block, and the budgets below are what the block leaves to the
outside. The external path of an interface must fit in that budget, measured
from the clock edge at the block's port registers (the constraints count it
from the mean arrival of the block's clock tree).

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Interface
     - External budget
     - Applies to
   * - Ingress, west
     - 500 ps
     - ``ing*_valid`` and ``ing*_data`` arriving, ``ing*_ready`` leaving
   * - Completion, north
     - 445 ps
     - ``cpl*_valid`` and ``cpl*_data`` arriving, ``cpl*_ready`` leaving
   * - Dispatch, east
     - 555 ps
     - ``dsp*_valid`` and ``dsp*_data`` leaving, ``dsp*_ready`` arriving
   * - Scan data, functional and capture modes
     - 40% of ``clk``, 444 ps
     - ``scan_in[*]`` arriving, ``scan_out[*]`` leaving
   * - Every port in shift mode
     - 40% of the shift period, 4 ns
     - against the shift clock of one stagger group (see *Test*)
   * - ``rst_n``
     - one ``clk`` period from the pin, no hold check
     - asynchronous; the two-stage synchronizer (or its test-mode bypass) takes it

The constraints assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that
each output carries 5 fF, with 5% on-chip variation on cells and wires (10% on
the SRAMs), 33 ps setup and 8 ps hold uncertainty on every clock.

No output of the block depends combinationally on an input, and every ready
output comes from a register. Bits 42:0 of each dispatch word are constant 0,
and bits 6:0 of each completion word and bits 65:64 of each ingress word are
not read (the interface document reserves them), so those pins have no timing
arc in the Liberty views. Nor do the test pins that functional mode holds
(``test_mode``, ``scan_en``, ``shift_clk0`` to ``shift_clk3``) or
``scan_out[*]``, which functional mode holds at 0: the Liberty views time the
functional mode only.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``shift_clk0..3``
     - Clocks
   * - Functional
     - 0
     - 0
     - held low
     - ``clk``, 1.111 ns
   * - Capture
     - 1
     - 0
     - held low
     - ``clk``, 1.111 ns; the reset synchronizer is bypassed
   * - Shift
     - 1
     - 1
     - running
     - ``shift_clk0`` to ``shift_clk3``, 10 ns (100 MHz), rising at 0, 2.5, 5.0
       and 7.5 ns; ``clk`` is not used

Each stagger group's clock comes out of its own clock mux
(``scan_group*_clock_mux``, an AO22 cell near the south pins), which passes
``clk`` unless both ``test_mode`` and ``scan_en`` are high, and then passes the
group's shift clock. Every register, clock gate and SRAM of the block sits in
one group, so in shift mode ``clk`` reaches nothing; hold it low.

Reset and start-up
------------------

``rst_n`` can come from any source and needs no relation to ``clk``, but
``clk`` must run while it is low. Hold it low for at least 8 cycles of ``clk``.
A shorter pulse may or may not reset the block. Counted from the first rising
edge of ``clk`` at which ``rst_n`` is low, ``cpl*_ready`` are cleared at edge 3
and ``ing*_ready`` and ``dsp*_valid`` at edge 4, each one edge later when the
first synchronizer stage resolves late at edge 1. A transfer can still complete
at the edge where its ready or valid output is cleared, and none completes after
it. The ready outputs rise at most 2,060 cycles after ``rst_n`` rises.

After every reset, software brings an instance up in this order:

#. Wait until every descriptor dispatched before the reset has been completed
   and its credits returned by the cores.
#. Read ``CONTROL`` to learn the new epoch.
#. Write ``WEIGHTS``, ``HYSTERESIS`` and each ``CORE[c]`` (queue size and cache
   domain). Each write of ``CORE[c]`` loads that core's credits.
#. Write ``ENABLE_LOW`` and ``ENABLE_HIGH``.
#. Set ``CONTROL.accept``.

Work sent before step 5 is dropped and counted in ``DROPPED``, so hold it back.
Outside this sequence, write ``CORE[c]`` only once the core has finished all
work that the block sent it, because the write replaces its credits.

Cores and the completion streams
--------------------------------

Every core must send a completion and a credit return for each descriptor it
receives, and must copy the epoch bit of the dispatch word into both. A core
can merge up to 15 descriptors in one word. A core that holds back its returns
also holds back every migration of the flows it serves, because a flow moves
only when its in-flight count is zero. The completion streams are
back-pressured with ``cpl*_ready`` when the block's queues are full.

Each dispatch stream carries placements and configuration responses. The
receiver tells them apart by the opcode and must not expect any order between
them.

Power and bumps
---------------

VDD and VSS (0.70 V nominal) are fed from bumps on a 50 um checkerboard
centred on the block, each with a 16 um pad over the block's M9 straps: 13 VDD
bumps and 12 VSS bumps, the first VDD bump at (10.16, 30.41) um from the
block's south-west corner (``flow/bumps.tcl``). Under each pad the straps of
the pad's net are fed at up to nine points, 102 for VDD and 93 for VSS in all
(``signoff/power_sources.toml``, written by ``scripts/power_sources.tcl``).
The block has no other supply connection.

The drop limit is 3% per rail at 1.25 times the larger of two loads, the peak
functional load and the shift load, which is 2.4% (16.8 mV) at the load
itself, counted from ideal supplies at the bump pads:

.. list-table:: Static IR drop of run 12, per rail, at the load
   :header-rows: 1
   :widths: 20 12 34 34

   * - Load
     - Power
     - VDD
     - VSS
   * - Peak functional (sign-off's ir check)
     - 132.8 mW
     - 13.65 mV, 1.95%, at (71.87, 256.77) on M1, a macro clock buffer
     - 14.55 mV, 2.08%, at (6.34, 241.58) on M1, an SRAM's supply pin
   * - Shift, 32 chains, four groups 2.5 ns apart at 100 MHz
     - 16.4 mW
     - 1.91 mV, 0.27%, at (71.87, 252.45) on M1
     - 1.61 mV, 0.23%, at (207.31, 241.92) on M1

The functional load sets the limit, and the drop is within it on both rails
(``runs/ir-func-12.png``, ``runs/ir-shift-12.png``). Both worst nodes lie in
the band of register-file SRAMs along the north edge, north of the last row of
bumps. At the functional peak the block
itself uses 14.55 mV of VSS's 16.8 mV (87%) and 13.65 mV of VDD's (81%), or
2.60% and 2.44% of the 3% at 1.25 times the load. What is left for the
parent, from the package to the bump pads, is **2.2 mV on VSS and 3.1 mV on
VDD at the block's peak load** of 190 mA a rail (132.8 mW at 0.70 V), about
15 mA a bump. So the parent must hold each bump pad within 2.2 mV of the
ideal supply at that current, an equivalent of at most about 12 milliohm from
the supply to all the block's pads of a rail together. If your chip feeds the
block through a top-level grid instead of bumps directly above it, the drop of
that grid comes out of the same 2.2 mV.

The functional load is sign-off's power check on the workload's peak window
(``test=workload``, TT, extracted wires). Of its 132.8 mW, 104.1 mW is in the
SRAMs, which includes the assigned 6 mW for each flow-table macro and 2 mW for
each register file on top of their Liberty figures: those are assigned values,
not characterised ones, so the drop is an estimate. The shift load is
``scripts/shift_ir.tcl`` on the activity of the shift simulation
(``scripts/scan_shift_sim.py``: random data through all 32 chains of the final
netlist, four shift clocks 2.5 ns apart), over a 100 ns window of it; the SRAMs
are not enabled in shift (``scan_en`` holds their enables off) and take their
Liberty power only, 8.2 mW.

Memories and models
-------------------

The SRAMs are the kit's fake macros, each behind a wrapper module. Their timing
view is typical only, so every timing and power figure that involves them is
an estimate. When you replace them with production memories, only the wrappers
change.

Test
----

The block has 32 scan chains in four stagger groups of eight chains, about
2,393 flops a group. The tester's view:

- **Shift clocks**: one 100 MHz (10 ns) test clock, supplied as four copies
  ``shift_clk0`` to ``shift_clk3`` whose rising edges come 2.5 ns apart in the
  order 0 to 3 (at 0, 2.5, 5.0 and 7.5 ns of each period, 50% duty), so that
  only a quarter of the flops switch at once. Group ``g`` shifts on
  ``shift_clkg`` and holds chains ``8g`` to ``8g+7``.
- **Modes**: ``test_mode`` high for the whole test. Shift with ``scan_en``
  high; capture with ``scan_en`` low, on ``clk`` at 1.111 ns, the shift clocks
  held low. Change ``scan_en`` only while the clocks are stopped.
- **Reset in test mode**: the reset synchronizer is bypassed, so ``rst_n``
  acts directly, two edges earlier than in functional mode; the minimum length
  is still 8 cycles of ``clk``. Change ``rst_n`` only while the clocks are
  stopped. The two synchronizer flops are the only flops in no chain.
- **Scan port timing**: ``scan_in[c]`` is driven and ``scan_out[c]`` strobed
  against the shift clock of chain ``c``'s group, with 40% of the shift period
  (4 ns) for the tester on either side of the block's own path. In shift mode
  every functional port is driven or strobed the same way against one group's
  shift clock, as ``constraints/shift_port_groups.tcl`` lists.
- **Inversions**: the scan flops have only an inverted output, so each chain
  inverts the data at every stage; the pattern generator takes the inversions
  from the chain map.

The chain and stagger-group map, ``scan_map.json``, is written from the final
database by ``flow/scan_map_final.tcl``. Instance names are those of the
routed database and the netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Contents
   * - ``groups[g].shift_clock``
     - the shift clock of group ``g`` (``shift_clkg``)
   * - ``groups[g].clock_mux``, ``groups[g].clock_net``
     - the group's clock mux instance and its output net
   * - ``groups[g].flops``
     - the number of flops on the group's clock
   * - ``groups[g].members``
     - the group's flops, clock gates and macros, by instance name
   * - ``macro_clock_anchors``
     - for each macro, the register whose clock leaf also clocks the macro
   * - ``chains[c].group``, ``scan_in``, ``scan_out``
     - the chain's group and ports (chain ``c`` uses ``scan_in[c]`` and ``scan_out[c]``)
   * - ``chains[c].cells``
     - the chain's flops in shift order, from ``scan_in`` to ``scan_out``

The tables below are the map of run 12.

.. scan-table-start

Generated by ``scripts/scan_table.py`` from ``build/flow/scan_map.json`` of route-12, which flow/scan_map_final.tcl writes from the final database; do not edit, run the script again.

.. list-table:: Stagger groups
   :header-rows: 1
   :widths: 7 13 9 24 10 11 11 11

   * - Group
     - Shift clock
     - Rises at (ns)
     - Clock mux
     - Chains
     - Flops clocked
     - Cells in its chains
     - Share of the flops
   * - 0
     - ``shift_clk0``
     - 0.0
     - ``scan_group0_clock_mux``
     - 0 to 7
     - 2,392
     - 2,392
     - 25.00%
   * - 1
     - ``shift_clk1``
     - 2.5
     - ``scan_group1_clock_mux``
     - 8 to 15
     - 2,392
     - 2,392
     - 25.00%
   * - 2
     - ``shift_clk2``
     - 5.0
     - ``scan_group2_clock_mux``
     - 16 to 23
     - 2,392
     - 2,390
     - 25.00%
   * - 3
     - ``shift_clk3``
     - 7.5
     - ``scan_group3_clock_mux``
     - 24 to 31
     - 2,393
     - 2,393
     - 25.01%

9,569 flops in all, 9,567 of them in the chains; each group must clock 25% +- 2% of the flops.
Flops on a group's clock but in no chain: ``u_reset_sync/u_synchronizer/first$_DFF_P_`` (group 2), ``u_reset_sync/u_synchronizer/q$_DFF_P_`` (group 2).

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 6 6 12 12 12 7 22 23

   * - Chain
     - Group
     - Shift clock
     - Scan in
     - Scan out
     - Length
     - First cell (after scan in)
     - Last cell (before scan out)
   * - 0
     - 0
     - ``shift_clk0``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 299
     - ``u_flow_table0/buffer_entry\[13\]$_DFFE_PP_``
     - ``u_flow_table0/buffer_row\[142\]$_DFFE_PP_``
   * - 1
     - 0
     - ``shift_clk0``
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 299
     - ``u_flow_table0/buffer_row\[10\]$_DFFE_PP_``
     - ``u_ingress/g_lane\[1\].entry\[483\]$_DFFE_PP_``
   * - 2
     - 0
     - ``shift_clk0``
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 299
     - ``u_ingress/g_stage\[1\].entry\[199\]$_DFFE_PP_``
     - ``u_ingress/lane_work\[117\]$_DFFE_PP_``
   * - 3
     - 0
     - ``shift_clk0``
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 299
     - ``u_ingress/g_stage\[0\].entry\[95\]$_DFFE_PP_``
     - ``u_final_select0/slot_index\[32\]$_DFFE_PP_``
   * - 4
     - 0
     - ``shift_clk0``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 299
     - ``u_ingress/g_stage\[0\].entry\[136\]$_DFFE_PP_``
     - ``u_flow_table0/g_pending\[2\].stored_payload\[39\]$_DFF_P_``
   * - 5
     - 0
     - ``shift_clk0``
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 299
     - ``u_ingress/g_stage\[0\].entry\[23\]$_DFFE_PP_``
     - ``u_flow_table0/g_pending\[2\].stored_payload\[9\]$_DFF_P_``
   * - 6
     - 0
     - ``shift_clk0``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 299
     - ``u_ingress/g_stage\[0\].entry\[44\]$_DFFE_PP_``
     - ``u_flow_table0/g_pending\[4\].stored_payload\[54\]$_DFF_P_``
   * - 7
     - 0
     - ``shift_clk0``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 299
     - ``u_ingress/g_stage\[0\].entry\[160\]$_DFFE_PP_``
     - ``u_inflight/g_stream\[0\].word\[20\]$_DFFE_PP_``
   * - 8
     - 1
     - ``shift_clk1``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 299
     - ``u_config/queue_size\[32\]$_SDFFE_PP0P_``
     - ``u_core_state/depth\[234\]$_DFF_P_``
   * - 9
     - 1
     - ``shift_clk1``
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 299
     - ``u_flow_table0/score_last_domain\[1\]$_DFF_P_``
     - ``u_final_select1/writeback_domain\[2\]$_DFF_P_``
   * - 10
     - 1
     - ``shift_clk1``
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 299
     - ``u_config/x_packet\[19\]$_DFF_P_``
     - ``u_flow_table1/g_pending\[3\].stored_payload\[30\]$_DFF_P_``
   * - 11
     - 1
     - ``shift_clk1``
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 299
     - ``u_flow_table1/g_pending\[2\].stored_payload\[30\]$_DFF_P_``
     - ``u_core_state/credits\[34\]$_DFF_P_``
   * - 12
     - 1
     - ``shift_clk1``
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 299
     - ``u_flow_table1/g_pending\[3\].stored_payload\[32\]$_DFF_P_``
     - ``u_flow_table1/g_pending\[6\].stored_payload\[31\]$_DFF_P_``
   * - 13
     - 1
     - ``shift_clk1``
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 299
     - ``u_flow_table1/g_pending\[7\].stored_payload\[58\]$_DFF_P_``
     - ``u_inflight/g_bank\[0\].forward_select\[5\]$_DFF_P_``
   * - 14
     - 1
     - ``shift_clk1``
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 299
     - ``u_inflight/g_bank\[0\].last_count\[5\]$_DFF_P_``
     - ``u_inflight/g_bank\[0\].last_count\[7\]$_DFF_P_``
   * - 15
     - 1
     - ``shift_clk1``
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 299
     - ``u_flow_table1/g_pending\[7\].stored_payload\[47\]$_DFF_P_``
     - ``u_inflight/g_bank\[5\].stage_valid$_SDFF_PP0_``
   * - 16
     - 2
     - ``shift_clk2``
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 298
     - ``u_config/queue_size\[322\]$_SDFFE_PP0P_``
     - ``u_core_state/credits\[168\]$_DFF_P_``
   * - 17
     - 2
     - ``shift_clk2``
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 299
     - ``u_core_state/credits\[170\]$_DFF_P_``
     - ``u_config/configuration\[73\]$_SDFFE_PP0P_``
   * - 18
     - 2
     - ``shift_clk2``
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 299
     - ``u_core_state/load\[295\]$_SDFF_PP0_``
     - ``u_core_state/credits\[115\]$_DFF_P_``
   * - 19
     - 2
     - ``shift_clk2``
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 299
     - ``u_core_state/load\[156\]$_SDFF_PP0_``
     - ``u_final_select1/release_seen_select\[51\]$_SDFF_PN0_``
   * - 20
     - 2
     - ``shift_clk2``
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 298
     - ``u_core_state/credits\[134\]$_DFF_P_``
     - ``u_core_state/eligible\[44\]$_SDFF_PP0_``
   * - 21
     - 2
     - ``shift_clk2``
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 299
     - ``u_core_state/load\[20\]$_SDFF_PP0_``
     - ``u_core_state/credits\[240\]$_DFF_P_``
   * - 22
     - 2
     - ``shift_clk2``
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 299
     - ``u_core_state/credits\[341\]$_DFF_P_``
     - ``u_core_state/load\[557\]$_SDFF_PP0_``
   * - 23
     - 2
     - ``shift_clk2``
     - ``scan_in[23]``
     - ``scan_out[23]``
     - 299
     - ``u_core_state/credits\[288\]$_DFF_P_``
     - ``u_dispatch/g_stream\[1\].entry\[124\]$_DFFE_PP_``
   * - 24
     - 3
     - ``shift_clk3``
     - ``scan_in[24]``
     - ``scan_out[24]``
     - 299
     - ``u_score_lane0/g_quad\[4\].entrant\[19\]$_DFFE_PN_``
     - ``u_flow_table1/buffer_row\[170\]$_DFFE_PP_``
   * - 25
     - 3
     - ``shift_clk3``
     - ``scan_in[25]``
     - ``scan_out[25]``
     - 299
     - ``u_score_lane0/g_quad\[5\].entrant\[5\]$_DFFE_PN_``
     - ``u_score_lane0/g_quad\[2\].entrant\[3\]$_DFFE_PN_``
   * - 26
     - 3
     - ``shift_clk3``
     - ``scan_in[26]``
     - ``scan_out[26]``
     - 299
     - ``u_score_lane0/g_quad\[2\].entrant\[43\]$_DFFE_PN_``
     - ``u_score_lane1/g_group\[2\].entrant_index\[6\]$_DFFE_PN_``
   * - 27
     - 3
     - ``shift_clk3``
     - ``scan_in[27]``
     - ``scan_out[27]``
     - 299
     - ``u_flow_table1/fetch_last_select\[30\]$_SDFF_PP0_``
     - ``u_final_select1/stage_limit\[11\]$_DFF_P_``
   * - 28
     - 3
     - ``shift_clk3``
     - ``scan_in[28]``
     - ``scan_out[28]``
     - 299
     - ``u_final_select1/rank\[45\]$_DFF_P_``
     - ``u_score_lane1/g_quad\[12\].entrant\[31\]$_DFFE_PN_``
   * - 29
     - 3
     - ``shift_clk3``
     - ``scan_in[29]``
     - ``scan_out[29]``
     - 299
     - ``u_config/r_response\[12\]$_SDFF_PP0_``
     - ``u_dispatch/dsp0_data\[53\]$_SDFFCE_PP0P_``
   * - 30
     - 3
     - ``shift_clk3``
     - ``scan_in[30]``
     - ``scan_out[30]``
     - 299
     - ``u_core_state/depth\[277\]$_DFF_P_``
     - ``u_dispatch/dsp0_data\[80\]$_DFFE_PP_``
   * - 31
     - 3
     - ``shift_clk3``
     - ``scan_in[31]``
     - ``scan_out[31]``
     - 300
     - ``u_config/g_response\[1\].entry\[35\]$_DFFE_PP_``
     - ``u_dispatch/dsp1_data\[120\]$_SDFFCE_PP0P_``

Chain lengths 298 to 300 cells (spread 0.67%, limit 2%).

.. scan-table-end

Hand-off views
--------------

``make handoff HANDOFF_RUN=route-NN`` builds the views from the final database
into ``build/handoff/`` (never committed), after bringing the flow stages up to
date; ``make handoff-views`` writes them from the final database as it stands,
and ``make handoff-trial`` reads them back. ``MANIFEST.txt`` in the folder
lists every file with its size and checksum, the run and commit that made it,
the checksum of the final database, and whether sign-off's report read that
same database.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``dromore.odb``, ``dromore.gds``
     - the routed database and the GDS (standard cells merged; the SRAMs are
       the kit's fake macros, without layout)
   * - ``dromore.lef``
     - abstract LEF: outline, pins, supply straps, obstructions on every layer
   * - ``dromore_SS.lib``, ``dromore_TT.lib``, ``dromore_FF.lib``
     - timing models of the block in functional mode, one a corner, each
       written in an OpenROAD session of its own: the setup views, with the
       latest clock-to-output delays
   * - ``dromore_SS_min.lib``, ``_TT_min``, ``_FF_min``
     - the hold views of the same corners, with the earliest clock-to-output
       delays, for ``read_liberty -min``
   * - ``dromore.v``, ``dromore.pg.v``
     - gate-level netlist without and with VDD and VSS pins (fill and tap cells
       are in the layout only)
   * - ``dromore_SS.spef``, ``dromore_TT.spef``, ``dromore_FF.spef``
     - parasitics; the kit has one set of extraction rules, so the three hold
       the same extraction
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - each mode's constraints as sign-off reads them, written out again on the
       final database with every value resolved (times in ps, capacitances in
       fF); ``sdc/source/`` holds the constraint files themselves
   * - ``sdc/func_boundary_SS.sdc``, ``_TT``, ``_FF``
     - the functional constraints for the block as a black box, one a corner,
       written beside that corner's Liberty view: each port budget counted
       from the clock at the ``clk`` pin instead of from a register inside
       the block (below)
   * - ``scan/scan_map.json``, ``scan/scan_table.rst``, ``scan/scan_chains.csv``
     - the chain and stagger-group map, and its tables
   * - ``ir/summary.txt``, ``ir/ir-func.png``, ``ir/ir-shift.png``
     - the static drop of each rail at both loads, and the drop maps
   * - ``trial/``
     - the black-box trial: what a fresh session read and did not read

The Liberty views and the SDC carry the sign-off constraints only. The setup,
hold and slew margins of the repair steps are not in them. The flow's extra hold
margin at the SRAM clock pins (``flow/macro_hold_margin.tcl``) is 0, so those
pins carry the clock's own 8 ps of hold uncertainty, as in the sign-off
constraints. The Liberty views time the functional mode only: the shift and
capture modes are the tester's, in the netlist, SPEF and ``sdc/`` views. The
standard-cell views that the Liberty views are made from are the kit's, with
the clock-gate cells' clock-to-output arcs read without their ``when``
condition, as sign-off reads them.

Read each corner's two Liberty views together, the setup view as the library
and the hold view for early arrivals:

.. code-block:: tcl

   read_liberty dromore_SS.lib
   read_liberty -min dromore_SS_min.lib

``scripts/liberty_view.py`` makes both from the timing model that OpenROAD's
``write_timing_model`` writes, and changes three things in it:

- The check values of every input (setup and hold against ``clk``) are the
  block's own, timed flat on the extracted parasitics with the sign-off
  constraints: data delay from the pin to each register, less the capture
  clock's arrival counted from the ``clk`` pin, plus the register's setup or
  hold time, the largest over the pin's endpoints. They include the block's
  5% OCV and the SRAMs' 10%. The model writer sets the derates of the
  constraints aside while it writes, and a parent's derates scale delay arcs
  but not checks, so its own check values read every input about 5% of the
  data and clock paths better than the block (17 to 43 ps on run 12).
- Each value is also raised by whatever the black box would gain over the
  block from its lumped pins: the trial's session drives each pin of the view
  with the sign-off driving cell (``BUFx4_ASAP7_75t_R``) into the pin's whole
  capacitance, and where that early arrival is later, or the clock's arrival
  at ``clk`` earlier, than the block's own arrivals through its extracted port
  wires, the hold value takes the difference (setup the other way round). A
  stronger driver in the chip changes little; a much weaker one arrives later
  at the pin than these values allow for, so time such an input flat.
- The model writer gives each output one clock-to-output arc, with the latest
  arrival, which a hold check would also take as the earliest. The hold view
  lowers each arc by the spread between the latest and the earliest arrival
  at that output, both without derates (297 ps at ``cpl1_ready`` at SS, whose
  shortest path is much shorter than its longest).

The delay arcs carry no OCV: your derates apply to them as to your own cells.
VDD and VSS are ``pg_pin`` groups (``primary_power`` and ``primary_ground``),
the library has a ``voltage_map`` at the corner's supply, and every signal pin
names them as its related supply pins, so ``dromore.v``, the LEF and the views
agree.

The port budgets of ``sdc/func.sdc``, ``sdc/capture.sdc`` and the sign-off
constraints count from the clock's arrival at a register inside the block
(``set_input_delay -reference_pin``), the register that sign-off's SDC
procedure finds nearest the mean arrival of the block's tree. A black box has
no such pin, so each ``sdc/func_boundary_CORNER.sdc`` counts the same budgets
from the clock at the ``clk`` pin: each input delay carries that register's
clock arrival at the corner on top of its budget (the late arrival on
``-max``, the early one on ``-min``), and each output delay has it taken off
(the early arrival on ``-max``, the late one on ``-min``). It leaves out the
SRAMs' derates, which the check values already carry. The written SDC files
are in ps and fF, like the kit's libraries and the Liberty views. Sign-off's
own copies (``timing/MODE/CORNER/effective.sdc``) are in ns and pF and carry no
units command; read against the Liberty views their numbers would be taken as
ps.

What the views cost you
~~~~~~~~~~~~~~~~~~~~~~~

The black-box trial (``make handoff-trial``) times a wrapper of the block, with
its views and its boundary SDC, and compares every interface with the block
timed flat in the session that wrote the view (whose figures equal sign-off's
where sign-off reports the same path). It fails where the black box reads any
interface better than the block. On run 13 (worst slack in ps, black box / flat;
``runs/handoff-13.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Interface
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - ingress in
     - 41.7 / 44.2, 54.9 / 54.9
     - 210.8 / 214.2, 32.2 / 32.2
     - 292.9 / 295.7, 17.4 / 17.4
   * - completion in
     - 125.5 / 128.1, 47.2 / 47.2
     - 286.4 / 288.6, 24.6 / 24.6
     - 372.8 / 374.8, 12.7 / 12.7
   * - dispatch ready in
     - 27.1 / 33.3, 54.1 / 54.1
     - 156.4 / 160.8, 30.8 / 30.8
     - 227.9 / 231.4, 19.8 / 19.8
   * - scan_in
     - 289.7 / 298.6, 12.9 / 12.9
     - 356.4 / 363.0, 17.3 / 17.3
     - 401.8 / 406.9, 9.9 / 9.9
   * - rst_n
     - 554.0 / 556.0, no hold check
     - 699.3 / 700.6, no hold check
     - 782.5 / 783.5, no hold check
   * - ingress ready out
     - 343.7 / 411.7, 49.6 / 108.7
     - 416.1 / 467.5, 30.2 / 73.7
     - 456.9 / 497.8, 18.9 / 52.7
   * - completion ready out
     - 27.6 / 96.4, 130.9 / 188.6
     - 184.1 / 236.0, 93.5 / 136.0
     - 277.4 / 318.8, 67.3 / 100.8
   * - dispatch out
     - 233.3 / 300.9, 11.1 / 69.8
     - 324.2 / 375.3, 1.5 / 44.8
     - 375.4 / 415.9, -5.5 / 28.2

The inputs read a few ps worse in setup than they are, and their hold values
equal the block's. The outputs read 34 to 69 ps worse, in setup and in hold,
because a view's arc carries the clock insertion and the parent's derate then
scales all of it, while the block's own timing takes back the derate on the
clock path that the launching register shares with the reference register
(clock reconvergence pessimism removal). At FF the dispatch outputs read
-5.5 ps of hold in the black box, where the block has +28.2 ps: before you
add delay to that interface, time it flat from ``dromore.v`` and the SPEF.
Inside the block the hold margin is 9.9 ps in func and 8.6 ps in shift at FF
(release 1.0), and a block inside a top can read its hold some ps worse than
alone, so keep that margin if you time the block flat in the chip.

Port timing of run 13's Liberty views, functional mode, at the ``clk`` pin
(the clock insertion included; outputs into 1.44 fF):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - SS
     - TT
     - FF
   * - ``ing0_valid`` setup (rise, fall)
     - -4, 14 ps
     - -23, -5 ps
     - -30, -15 ps
   * - ``ing0_valid`` hold (rise, fall)
     - 354, 359 ps
     - 270, 278 ps
     - 222, 232 ps
   * - ``clk`` to ``dsp0_valid``, setup view (rise, fall)
     - 590, 591 ps
     - 433, 432 ps
     - 342, 341 ps
   * - ``clk`` to ``dsp0_valid``, hold view (rise, fall)
     - 568, 569 ps
     - 418, 418 ps
     - 331, 331 ps
