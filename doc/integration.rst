Dromore-LBS integration notes
=============================

The SoC carries two instances of Dromore-LBS, and each one places work on its
own 64 cores. The instances share nothing. Each has its own clock pin, reset,
streams and scan ports, and you can reset one without the other. This note
gives what you need to place and connect an instance. The ports, word layouts
and registers are in the *Dromore-LBS interface* document.

Placement
---------

The block is a hard macro of about 205 x 215 um. The final outline is set at the
first routed pass and is given in the LEF. Pins are placed on the edge that
faces their partner:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - West
     - ``ing0_*``, ``ing1_*`` from the on-chip network
   * - East
     - ``dsp0_*``, ``dsp1_*`` towards the core queues
   * - North
     - ``cpl0_*``, ``cpl1_*`` from the cores
   * - South
     - ``clk``, ``rst_n``, ``shift_clk0`` to ``shift_clk3``, ``scan_en``, ``test_mode``, and ``scan_in`` and ``scan_out`` in the east half

The block uses M1 to M7 for its signals and M8 and M9 for its power mesh, so
no top-level signal can be routed over it.

Clock and port timing
---------------------

``clk`` runs at 900 MHz. Every stream port has a register beside it inside the
block, and the budgets below are what the block leaves to the outside. The
external path of an interface must fit in that budget, measured from the clock
edge at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - External budget (ps)
     - Applies to
   * - Ingress
     - 500
     - ``ing*_valid`` and ``ing*_data`` arriving, ``ing*_ready`` leaving
   * - Completion
     - 445
     - ``cpl*_valid`` and ``cpl*_data`` arriving, ``cpl*_ready`` leaving
   * - Dispatch
     - 555
     - ``dsp*_valid`` and ``dsp*_data`` leaving, ``dsp*_ready`` arriving

No output of the block depends combinationally on an input, and every ready
output comes from a register.

Reset and start-up
------------------

``rst_n`` can come from any source and needs no relation to ``clk``, but
``clk`` must run while it is low. Hold it low for at least 8 cycles of ``clk``.
A shorter pulse may or may not reset the block. Transfers can still complete on
the first three edges after ``rst_n`` falls, and none completes from the fourth.
The ready outputs rise at most 2,060 cycles after ``rst_n`` rises.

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

Test
----

The block has 32 scan chains in four stagger groups of eight. Group ``n`` is
shifted by ``shift_clkn``. The tester supplies one 100 MHz test clock as four
copies that rise 2.5 ns apart, in the order 0 to 3, so that only a quarter of
the flops switch at once. Capture runs on ``clk`` at 1.111 ns. Hold
``test_mode`` high during the whole test, and use ``scan_en`` to choose between
shift and capture. In test mode the reset synchronizer is bypassed and
``rst_n`` acts directly; change it only while the clocks are stopped. In shift
mode each functional port is driven or strobed against one group's shift clock,
as ``constraints/shift_port_groups.tcl`` lists, with 40% of the period for the
tester on either side.

The scan flops have only an inverted output, so each chain inverts the data at
every stage. The chain and stagger-group map delivered with the block gives,
for each chain, its group, its length and its flops in order. Your pattern
generator must take the inversions from it.

The map is a JSON file, ``scan_map.json``, written by the flow's scan stitching
script. Instance names are those of the routed database.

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
     - the number of flops in the group
   * - ``groups[g].members``
     - the group's flops, clock gates and macros, by instance name
   * - ``macro_clock_anchors``
     - for each macro, the register whose clock leaf also clocks the macro
   * - ``chains[c].group``, ``scan_in``, ``scan_out``
     - the chain's group and ports (chain ``c`` uses ``scan_in[c]`` and ``scan_out[c]``)
   * - ``chains[c].cells``
     - the chain's flops in shift order, from ``scan_in`` to ``scan_out``

Power
-----

VDD and VSS are fed from bumps on a 50 um checkerboard over the block, which
connect to the block's M9 straps. The block's drop budget is 2.4% per rail at
its measured peak load (3% at 1.25 times the load), counted from the bumps.
The drop in the package and bumps is not part of it. If your chip feeds the
block through a top-level grid instead of bumps directly above it, the drops
add, and the 3% must be shared between your grid and the block.

The peak functional load is estimated at about 64 mW, of which 44 mW is in the
macros. The macro figures are assigned values (6 mW for each flow-table macro
and 2 mW for each small macro), not characterised ones.

Memories and models
-------------------

The SRAMs are the kit's fake macros, each behind a wrapper module. Their timing
view is typical only, so every timing and power figure that involves them is
an estimate. When you replace them with production memories, only the wrappers
change.

Hand-off
--------

The block is handed over as the routed database and GDS, with LEF, Liberty, the
netlist, SPEF and SDC for each mode, the sign-off configuration, the functional
and shift IR results, and the chain and stagger-group map. The repository's
Makefile builds these views from a clean checkout. Whether the block is signed
off, and the measured results against every target, are stated in the README
and recorded in ``runs/``.
