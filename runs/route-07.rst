Run 7: post-route repair on run 6's routed database, and shift-mode port timing
================================================================================

Run 7 continues from run 6's routed database (``route-06.rst``). The stages
through detailed routing were not run again: their database, logs and reports
were copied from run 6 into a fresh checkout of commit b327cdf. Between the two
commits the stage inputs changed in two ways that touch no database. The
synthesis stamp now lists only the constraint files that the stages read, so
``constraints/shift.sdc`` left it. ``scripts/check_floorplan.py``, which the
placement stage runs as a check, was fixed after run 6 (it had failed only on
routed databases). The copied stamps were therefore written again from the new
inputs, and the saved databases were dated after them, so that make took the
copied stages as current. ``make eco`` then ran the new post-route repair stage
(``flow/eco.tcl``, 12 threads), and ``make signoff SIGNOFF_FLAGS=--record
JOBS=12`` ran the final stage, the two committed-file checks, sign-off and the
project's own scripts.

Shift-mode port timing
----------------------

Run 6 timed every functional port in shift mode against all four shift clocks.
A port launched on one group's clock and caught by a register of the next group
in the rising order had 2.5 ns for a 4 ns tester budget, hence setup -2.09 ns
and output setup -1.88 ns. Each functional port now has the clock of one stagger
group, chosen by ``scripts/shift_port_groups.py`` from the groups of the
registers that it reaches (``constraints/shift_port_groups.tcl``, generated).
No port needs more than one: 72 inputs and 110 outputs take group 0, 24 and 28
group 1, 58 and 39 group 2, and 174 and 85 group 3. Only ``scan_en`` and
``test_mode`` reach every group, and case analysis holds both. On run 6's
database, in the project's own OpenSTA session with sign-off's parasitics, the
shift mode then read:

.. code-block:: text

   shift, SS   setup WNS +406.3 ps, hold WNS +18.6 ps, output paths met
   shift, FF   setup WNS +654.7 ps, hold WNS -18.5 ps (the macro write-data pins,
               the same endpoints as in functional mode)

``rst_n`` in shift mode has the capture mode's treatment (a bound of one period
and no hold check), since the tester changes it only with the clocks stopped.
Sign-off's early run on the placed database passed ``constrained`` and ``sdc``
with the new constraints.

Post-route repair
-----------------

The repair stage extracts the routed wires with OpenRCX and reads the result at
both corners. Its timing before any change equalled run 6's sign-off figures:

.. code-block:: text

   eco: before repair, extracted parasitics
   worst slack max -4.2      (sign-off run 6: -4.239 ps, setup/func/SS)
   worst slack min -18.5     (sign-off run 6: -18.505 ps, hold/func/FF)
   700 pins over their slew limit (sign-off run 6: 700 at SS)

The repairs:

- The two score-lane nets with 256 and 259 loads were constants: an inverter
  whose input is a tie-low cell. They got a tie-high cell each, and
  ``repair_tie_fanout`` then gave every tie-high load a tie cell of its own
  (1,155 tie cells, the block's other tie-high nets included).
- Run 6's clock-pin slew (153 ps at TT against 60) was not a cloned clock gate,
  as the run 6 record supposed: the clone has its own tree. The slow pins sat on
  long leaf wires of the flow-table pending registers' gated trees (44 ps of
  wire delay on one leaf), so the slew hardly changed with the corner (155,
  152 and 152 ps at SS, TT and FF). Each group of sinks over 50 ps at the slow
  corner within 15 um got a BUFx8 at its centre: 120 buffers on 71 clock nets.
- ``repair_design`` inserted 12 buffers on 9 nets and resized one cell.
- Setup repair with a 10 ps margin resized 54 cells (47 of them to a faster
  threshold voltage) and ended at +10.7 ps in its own estimate; hold repair with
  a 10 ps margin inserted 465 buffers and ended at +10.0 ps.
- Only the 1,804 new or resized cells were legalized (the rest held in place;
  largest move 14.1 um).

Routing only the changed nets over the kept wires was tried first and stopped:
the router's first pass grew to 2.2 million violations at 60% and 47 GB. The
stage now removes every signal wire and routes the block again as the route
stage does. Global routing had no overflow (1,260,126 um, run 6: 1,258,028 um).
Detailed routing ended clean after seven passes in 1 hour 34 minutes on 12
threads (25,652, 3,062, 1,713, 27, 1, 1, 0), with a peak of 47.8 GB, a few GB of
it in the swap file. Antenna checks found nothing.

The new routing changed the wires that the repair had judged on. Extracted
again, the stage read:

.. code-block:: text

   eco: after repair, extracted parasitics
   worst slack max -14.5
   worst slack min -16.0
   tns max -47.6
   9 pins over their slew limit, worst u_flow_table1/g_pending[5].u_gate/u_cell/ENA 369.4 ps (limit 320)

Final and sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record JOBS=12`` wrote the final database and
GDS, passed the feed-point and shift-port checks, and ran sign-off in all three
modes at SS, TT and FF (``runs/signoff.csv``):

.. code-block:: text

   PASS  lock, size, design, bench, placement, structure, grid, coverage, equiv,
         mutants, gatesim, crossings, macros, rtl, parasitics, corners, power,
         ir, exceptions, constrained, sdc
   FAIL  clocks       24 of 25 items passed; the one failure is the pending row
                      for clock slew, which nothing fails any more
   OPEN  electrical   slew/*/SS: 9 pins over; worst u_flow_table1/g_pending[5].u_gate/u_cell/ENA
                      369.4 ps (at most 320); slew/*/TT: 1 pin, 332.7 ps
   FAIL  slack        46 of 54 items passed
         setup/func/SS and capture/SS: -14.5 ps, u_config/x_core[0] to u_config/r_response[28]; 7 endpoints
         hold/func/FF and capture/FF: -15.8 ps, u_final_select0/slot_index[5] to
                      u_inflight/g_bank[1] raddr_in[2]; 46 endpoints
         hold/shift/FF: -8.6 ps, u_parking0/head[5] to its macro's raddr_in[5]; 30 endpoints
         hold/func, capture and shift at TT: -1.3 ps on one scan path
   FAIL  lvs          gds/wires: 11 wires, vias or pins of the database are missing from the GDS,
                      on M2 at scan flop pins
   FAIL  drc          gds/wires as above; M2.S.6 293, M3.S.6 1,503, M4.S.2 2, V1.M2.EN.2 32,153,
                      V1.S.3 4 markers in 125 sampled windows
   FAIL  routing      5 of 24 items passed: Corner_Spacing on M2 to M7 (868, 5,338, 1,669,
                      180, 12, 1) and a few end-of-line faults
                      note: no wire has a patch: extract_parasitics drops them, so write the
                      database and the DEF before it
   SIGNOFF FAIL dromore (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks;
                open: electrical

Against run 6: shift-mode setup and output setup pass (run 6: -2.09 and
-1.88 ns); clock-pin slew passes (run 6: 153.5 ps on 223 pins); slew is over on
9 pins instead of 700, and by 49 ps instead of 3.95 ns. Setup at SS is 10 ps
worse and hold at FF 3 ps better, on more endpoints. The routing, GDS and DRC
checks that run 6 passed fail here, although detailed routing reported no
violation. Sign-off's note gives the cause: the repair stage ran its closing
extraction before it wrote the database, and ``extract_parasitics`` drops the
router's patch shapes, so the written wires lack them (V1 enclosure on M2 and
corner spacing, where patches fill notches). ``flow/eco.tcl`` now writes the
database first; no run has tested that yet. The clocks check fails only because
``signoff/pending`` still listed clock slew, which now passes; the row is gone.

Power was 140.1 mW on the workload's peak window (104.1 mW of it the macros'
stated power), static drop 2.13% (14.9 mV), standard cells 14,723 um2 and
121,492 placed cells, utilization 56.6%.

Own scripts on the final database (run inside ``make signoff``): scan_balance
PASS (4 groups of 2,393 flops, 32 chains of 298 to 300 cells), scan_shift PASS
(316 cycles), reset_xsim PASS, floorplan PASS, slvt PASS (2.1%),
hold_buffer_area PASS (4,924 buffers, 362 um2, 2.46%), and shift_load PASS for
the first time: 17.8 mW in the shift window against 140.1 mW at the functional
peak, so the functional load sets the drop limit.

``make handoff`` then ran end to end on this final database for the first
time (at commit fa23dba, which adds the shift port groups to the hand-off
files): Liberty views for the slow and fast corner, each in a session of its own
from the final SDC without ``set_driving_cell``, LEF, netlist, SPEF, GDS, the
mode constraints with the shift port groups, and the scan map, in
``build/handoff/``.

Next: a repair round that keeps the routed wires (the incremental router's
failure on this block needs a cause first), the GDS and DRC markers of the
reroute, and hold margin at the SRAM inputs where the estimate and the extracted
wires differ most.

