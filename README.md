# Dromore-LBS

Dromore-LBS is a flow-affinity task scheduler for one half of a 128-core server
SoC. It takes work descriptors from two ingress streams, keeps each flow on the
core or cache domain that served it last, moves a flow only once its dispatched
work has completed, and sends placements out on two dispatch streams. It is one
flat ASAP7 block at 900 MHz with 14 SRAM macros and 32 scan chains in four
stagger groups, built with OpenROAD-flow-scripts and the project's own hook
scripts.

![Runs 14 to 16, routed: standard cells coloured by unit, SRAM macros outlined, signal wires](runs/layout-14.png)

**The current design** is release 1.0's RTL with the repairs of design review
DR28 to DR31 (commits aa3512c, bb3d0a2 and 1f396d3, `runs/route-14.rst` to
`runs/route-16.rst`): configuration packets no longer wait behind stalled
work, each decision scores its candidates with every earlier dispatch, and
above 32 tree leaves a lane keeps the credit turn only while it waits for the
credit of a core that both lanes search, which includes a search that passed
over such a core for want of credit; on a core that one lane alone searches
that lane needs one credit. Run 16 built it from a clean checkout of 7efd82e
with `make signoff JOBS=12` on an empty build folder, with nothing restarted
or changed by hand, and gave **SIGNOFF PASS** (28 groups pass; lock, frozen,
antenna, rebuilt, levels and faults not applicable), with every own script
passing. The hand-off was written from run 16's final database in that
checkout (`make handoff-views`, then `make handoff-ir` and
`make handoff-manifest` once sign-off had ended). The signed-off database
holds the RTL of 1f396d3: 7efd82e adds the tests and documents, and the later
commits change only the README and the run records, so no RTL or flow input
has changed since. The turn logic is built only above 32 leaves, so with the
design's 32 leaves that RTL synthesises to the netlist of aa3512c (the
canonical netlist that synthesis starts from equals bb3d0a2's, source
attributes aside), and every figure of run 16 equals run 15's. The figures
of the table below are run 16's. The flow-table tag change stays outside
the build (below), so the flow table still writes its tag as zero.

**Release 1.0** is the design of commit 4f6b566 as run 12 built it: a clean
checkout of that commit, `make signoff JOBS=12` on an empty build folder, with
nothing restarted or changed by hand (`runs/route-12.rst`). It gives
**SIGNOFF PASS**: setup, hold, slew, clock-pin slew, port skew, port buffers,
routing, DRC, LVS and IR pass in the func, shift and capture modes at SS, TT
and FF, and every own script passes. The same database passes
`signoff run signoff/dromore.toml --release`, the release bars, after a run
with `--record` wrote its figures to `runs/signoff.csv`. The hand-off views
come from run 12's final database (`runs/handoff-12.rst`). The tag v1.0 marks
the commit that records the release. Its RTL, constraints, sign-off
configuration and every input of the flow stages are those of commit 4f6b566
(only the hand-off scripts, the records and the documents changed after it),
so `make signoff` on a clean checkout of v1.0 runs the same stages as run 12.
No build from scratch was made at v1.0 itself; `make handoff` at v1.0 on run
12's build folder found every stage up to date and redid none.

**Release 1.0.1** is release 1.0 with corrected hand-off views; its design,
database and sign-off figures are release 1.0's. Run 12's build folder was
gone, so run 13 rebuilt release 1.0 from a clean checkout of e40f197 (whose
stage inputs are those of 4f6b566) with `make signoff JOBS=12`: SIGNOFF PASS,
every own script passing, and the figures of the table below. The views of
1.0.1 come from run 13's final database (`runs/handoff-13.rst`). Each corner
has a setup and a hold Liberty view, whose check values are the block's own,
with its OCV, so that the black-box trial reads no interface better than the
block timed flat (it fails where one does); VDD and VSS are supply pins. The
tag v1.0.1 marks the commit that records this release.

**RTL freeze:** the RTL was frozen at commit `eb42763` ("Build the two-winner
update and the credit turn only above 32 leaves", `runs/synth-09-core-state.rst`)
and changed three times since, at aa3512c for the three faults of DR28 to
DR30, at bb3d0a2 for a credit-turn case that aa3512c left (DR30) and at
1f396d3 for the two credit-turn faults of DR31, each shown by a failing test
(`runs/route-14.rst` to `runs/route-16.rst`). A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in `runs/`.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained placements, uniform workload | at least 1.5 a cycle | 1.816 | sign-off's bench group in run 16 (bench `+test=workload` at 7efd82e) |
| Idle ingress-to-dispatch latency | at most 14 cycles | 12 | sign-off's bench group in run 16 (bench `+test=latency`) |
| Configuration rate | the interface's Rate paragraph | at most 8 cycles take to take and 21 take to response, reached; 3 cycles for reads behind waiting placements | sign-off's bench group in run 16 (bench `+test=config`) |
| Core clock, setup at SS with OCV | 1.111 ns | sign-off: func and capture +9.0 ps at SS (+158.1 at TT, +231.0 at FF); shift mode +1,334 ps | route-16 at 7efd82e |
| Hold, all modes and corners | no violation | sign-off: func and capture +11.1 ps at SS, +16.0 at TT, +9.7 at FF; shift +11.1, +15.3, +6.2 | route-16 at 7efd82e |
| Shift clock, four copies 2.5 ns apart, 25% (±2%) of the flops each | | four groups of 2,467, 2,468, 2,468 and 2,468 flops (24.99 to 25.00%), bands of the core from west to east | route-16 at 7efd82e, `scripts/check_scan.tcl` |
| Scan, 32 chains balanced within 2% | | 308 to 309 cells (0.32%); shift simulation passes on the final netlist (325 cycles) | route-16 at 7efd82e, own scripts `scan_balance` and `scan_shift` |
| Input and output delay | ingress 500 ps, completion 445 ps, dispatch 555 ps, scan 40% | set in the SDC from the mean clock arrival, and in shift mode against each port's stagger-group clock; sdc, constrained and clocks checks pass, port skew 44.3 ps at SS (limit 55.6 ps) | route-16 at 7efd82e |
| Clock-pin slew | at most 60 ps at TT | 47.1 ps | route-16 at 7efd82e |
| Slew, capacitance, port buffers | Liberty and SDC limits; a buffer at every port | electrical passes: no slew or capacitance miss (worst slew 0.314 ns against 0.32 at SS), every port buffered | route-16 at 7efd82e |
| Utilization, aspect ratio | 56%, 1.0 to 1.3 | 56.1% routed, 1.19 (core 216.0 x 256.5 um, die 220.32 x 260.82 um; standard cells with taps 14,442 um2, macros 16,357 um2) | route-16 at 7efd82e, sign-off and `scripts/check_floorplan.py` |
| Die area | at most 58,100 um2 (goal) | 57,464 um2 | route-16 at 7efd82e sign-off goals |
| Pin edges | ingress west, dispatch east, completion north, test south | met | route-16 at 7efd82e, `scripts/check_floorplan.py` (own check `floorplan`) |
| Layers | signals M1 to M7, power M8 and M9 | signal wires on M2 to M7 (1,000,421 um), none above; routing check passes | route-16 at 7efd82e |
| Static IR drop | at most 2.4% at the load | 2.08% (14.6 mV) at 132.7 mW, fed at the bump pads | route-16 at 7efd82e sign-off |
| SLVT share | at most 25% of cells | 2.3% of 118,436 cells | route-16 at 7efd82e, `scripts/slvt_share.py` |
| Hold buffers | under 10% of cell area | 5,668 buffers, 416.6 um2, 2.88% of the standard-cell area | route-16 at 7efd82e, `scripts/hold_buffer_area.tcl` |
| Cell count | about 50,000 (estimate) | 109,871 at synthesis; 118,436 cells in the final database | route-16 at 7efd82e |
| Shift load against peak functional load | shift-mode drop if larger | 16.9 mW in shift over the simulated shift window against 132.7 mW at the functional peak, so the functional load sets the drop limit | route-16 at 7efd82e, `scripts/shift_load.tcl` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS from `make signoff` on a clean checkout of 7efd82e with nothing changed by hand, 28 groups pass, `record` among them | route-16 at 7efd82e |

Figures that involve the SRAMs rest on their typical-only timing views and the
assigned macro power, so they are estimates.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command of
this machine, which judges the design), OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3. `make model` also needs the Debian package `rumur`, which
`make tools` installs.

The test command is `make ci`. It runs two parts side by side, the first on
the cores that the flow's 12 threads leave free, and prints the time of each:

1. `signoff run signoff/dromore.toml --only lock,design,bench,coverage,mutants`,
   then the testbench at 48 and 64 tree leaves (`make bench-leaves`,
   `scripts/bench_leaves.sh`: copies of the RTL with `TREE_LEAVES` set to 48
   and to 64, where the lanes share cores and the credit turn is built, and
   the runs `turn`, `workload`, `latency`, `config` and `random` on each);
2. the flow through global placement, scan stitching included, and then the
   checks of the placed design, which run side by side: the flow's checks in
   the flow, functional and capture modes (`make global_place`), which stop on
   an unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply; `scripts/check_floorplan.py` on the placed
   database; `scripts/check_scan.tcl` on the stitched placement (`make
   scan-check-placed`: 32 chains within 2%, four stagger groups at 25% ± 2% of
   the flops, every chain traced against the stitched scan map); the checks
   that the committed feed points and shift port groups are the placed
   design's; and `signoff run signoff/dromore.toml --early` on the placed
   database, which also judges that every mode is constrained.

The floorplan's drop estimate and the report on the global placement are
left to `make signoff`, which runs the estimate right after the floorplan.

| Command | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make bench-leaves` | the testbench on copies of the RTL with 48 and 64 tree leaves (`scripts/bench_leaves.sh`), where the lanes share cores and the credit turn is built |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, each saved under `build/flow/` and redone when the content of its inputs changes, on 12 threads (global placement, and with it the scan stitching and the shift port groups, repeats exactly only at one thread count); `eco` is the post-route repair (`flow/eco.tcl`), and `FLOW_ECO=skip` passes the routed database on without it |
| `make signoff` | the flow to GDS, `signoff run signoff/dromore.toml`, then the project's own scripts |
| `make own-checks` | the project's own scripts on the final database |
| `make handoff HANDOFF_RUN=route-NN` | the hand-off in `build/handoff/` (`flow/handoff.mk`): database, GDS, LEF, a setup and a hold Liberty view for each of SS, TT and FF (one session a corner), netlists with and without supply pins, SPEF for each corner, the SDC of each mode and a boundary SDC of each corner for the block as a black box, the chain and group map and table, the functional and shift IR results, a black-box trial of the views that fails where one reads an interface better than the block timed flat, and a manifest naming the run and commit; `make handoff-views` writes them from the final database as it stands |
| `make drop-estimate` | the static drop on the floorplan's grid at the planned macro and cell power (`flow/drop_estimate.tcl`), in `build/flow/drop_estimate.txt`; redone when the floorplan or the estimate's scripts change |
| `make power-sources` | rewrites `signoff/power_sources.toml`, sign-off's supply feed points under the bump pads, from the floorplan database (`make signoff` and CI stop if the committed file differs) |
| `make shift-ports` | rewrites `constraints/shift_port_groups.tcl`, the shift clock of each functional port in shift mode, from the final netlist and scan map (CI checks it against the placed netlist, `make signoff` against the final one) |
| `make model` | the two Murphi models of the migration protocol (outside CI) |
| `make eco-rtl`, `eco-bench`, `eco-function`, `eco-synth` | outside the build and CI: the flow-table tag change (`eco/eco.mk`): a copy of `rtl/` and `tb/` in `build/eco/tag/` with `eco/tag_rtl.patch` and `eco/tag_tb.patch` applied, then the bench, or the bench with coverage and mutants, on that copy under `signoff/dromore_tag.toml`, or its synthesis with the release's settings (`runs/eco-tag-01.rst`) |
| `make eco-netlist`, `eco-patch`, `eco-route`, `eco-layout`, `eco-drc`, `eco-second`, `eco-trees`, `eco-signoff`, `eco-handoff` | outside the build and CI, and run at commit f447857, whose `rtl/` is release 1.0's: the layout ECO of the tag change on release 1.0's final database (`eco/eco.mk`, `runs/eco-tag-02.rst` to `runs/eco-tag-05.rst`): the patch from the two syntheses (`scripts/eco_netlist.py`, which also writes the ECO's synthesised netlist), applied, spread by global placement with the release's cells fixed, clocked and chained (`flow/eco_tag_apply.py`, `eco_tag_place.tcl`, `eco_tag_scan.tcl`), repaired on placement estimates (`flow/eco_tag_repair.tcl`) and routed whole (`flow/eco_tag_route.tcl`) in `build/eco/tag_layout/`, then the release's post-route repair and final stage there; where that repair leaves routing violations, `eco-layout` goes on with `eco-drc`, which routes the repaired block again whole (`flow/eco_tag_drc.tcl`) and runs the final stage; `eco-second` runs a second round of the release's post-route repair on that database, and the final stage; `eco-trees` (`runs/eco-tag-05.rst`) then gives the clock nets that release 1.0 routed with a non-default rule their rule back (`flow/eco_tag_clock_rules.py`), moves late new clock leaves to new parents and buffers slow high-fanout nets (`flow/eco_tag_trees.tcl`), routes those nets again over the kept wires, and runs a third round of the repair and the final stage; `eco-signoff` runs `signoff/dromore_tag.toml` and then the own scripts on it, after checking that the committed frozen-placement exceptions and shift port groups are the ECO database's. They start from release 1.0's saved final database. Run E's final database came from `make eco-layout` (which went on with `eco-drc`) and then `make eco-second`, and runs A and B of eco-tag-05 from that and the steps of `make eco-trees`; on 12 threads its routing took about 45 minutes, the first post-route round about an hour, `eco-drc` 52 minutes, `eco-second` 40 minutes, the tree step about an hour and its third round about 40 minutes, and the sign-off about 30 minutes, so the ECO has these targets of its own, outside `make signoff` |
| `make pictures` | draws `build/pictures/layout.png` (standard cells coloured by unit, the macros outlined and named, the density of the signal wires, the power grid left out) and `build/pictures/power.png` (the M8 and M9 mesh by supply net beside the rails and the M5 to M7 straps) from the final database, or from the database that `PICTURE_DB` names (`scripts/layout_picture.py`, run by KLayout) |
| `make reference` | the Python reference model's throughput and stress runs |

A flow stage can be judged on its own: `make grt` stops at global routing, with
the congestion report in `build/flow/grt_summary.txt`.

## The project's own scripts

`signoff` does not trace scan chains, simulate shift, or measure the targets
below, so `scripts/own_checks.sh` (`make own-checks`) runs these scripts on the
final database and netlist. Each prints a last line `KEY: PASS` or `KEY: FAIL`,
and each was seen to fail on a bad input.

| Key | Script | What it checks |
|---|---|---|
| `scan_balance` | `scripts/check_scan.tcl` | every chain traced in the database against `scan_map.json`, each chain's cells on its own group's clock, 25% ± 2% of the flops in each group, chain lengths within 2% |
| `scan_shift` | `scripts/scan_shift_sim.py` | random data shifted through all 32 chains of the final netlist in Icarus Verilog, with the four shift clocks 2.5 ns apart and one inversion a stage |
| `reset_xsim` | `scripts/reset_xsim.py` | from unknown state through the 8-cycle minimum reset, no ready, valid or `scan_out` output is unknown, and the ready outputs rise after the clear |
| `floorplan` | `scripts/check_floorplan.py` | utilization, aspect ratio, macro orientation and channels, pin edges, routing layers |
| `slvt` | `scripts/slvt_share.py` | SLVT cells at most 25% of the cells |
| `hold_buffer_area` | `scripts/hold_buffer_area.tcl` | hold buffers under 10% of the standard-cell area |
| `testability` | `scripts/testability.py` | SCOAP controllability and observability of the score lanes, the per-core state and the final selects in capture mode, and the hardest nets of each (`doc/testability.rst`); it passes once every unit is measured, and fails on an unparsed netlist line, an unknown cell, a cell without a Liberty function or an empty unit, so the verdict does not judge the figures |
| `shift_load` | `scripts/shift_load.tcl` | shift power from the shift simulation against the functional peak from the sign-off run, and the shift-mode drop if shift is larger |

Two committed files are generated, each with its generator and a check that
writes it again and compares: `signoff/power_sources.toml` (sign-off's supply
feed points, `scripts/power_sources.tcl`) and `constraints/shift_port_groups.tcl`
(the shift clock of each functional port, `scripts/shift_port_groups.py`). The
port-group check was seen to stop on a scan map without the reset synchronizer
and to differ on one with `u_inflight`'s registers moved a group.

The hand-off map `scan_map.json` is written by `flow/scan_map_final.tcl` from
the final database: for each group its shift clock, clock mux and members, for
each macro its clock anchor, and for each chain its cells in shift order. The
integration notes describe its keys.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` the SRAM behavioural models |
| `tb/` | the self-checking top-level testbench, and the benches of the scan shift and reset simulations |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC by mode (func, shift, capture) and for the flow |
| `flow/` | flow settings by stage and hook scripts (floorplan, power grid, scan stitching, clock trees, routing) |
| `scripts/` | the project's own checks |
| `tests/cases/` | small bad inputs that the own checks must reject |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` holds one row, the rerouted-nets goal of the tag change's
own configuration (`signoff/dromore_tag.toml`, outside the build); no check of
`signoff/dromore.toml` fails on run 16. What stays open or weak:

- The repairs of aa3512c, bb3d0a2 and 1f396d3 (`runs/route-14.rst` to
  `runs/route-16.rst`):
  - A stream takes its words in order, so a configuration packet queued
    behind work for a lane that cannot take it is taken only after that work
    moves. With work for a lane whose cores are all disabled queued on both
    streams ahead of the write that enables them, no packet reaches the block
    and only a reset recovers. The interface document tells you to send such
    a write on a stream with no such work ahead of it; the bench checks the
    write on the other stream, not the lock.
  - The configuration Rate bounds (8 and 21 cycles) are derived from the RTL
    and reached by the bench; they are not proven.
  - The correction at F0 lowers each registered load for the dispatches made
    since it was taken; completions and credit returns of the cycle before
    are left out, since they can only improve a core.
  - The turn and leaf-liveness repairs (bb3d0a2, 1f396d3) are built only
    above 32 leaves, so the signed-off database (32 leaves) does not contain
    them; they are checked by `make bench-leaves` at 48 and 64 leaves
    (`+test=turn`, phases T1 to T7, of which T6 applies only where each lane
    has cores of its own, so not at 64), and no design above 32 leaves has
    been laid out. The tag change is benched at 32 leaves only: with its
    patches applied, the runs of `scripts/bench_leaves.sh` pass at 48 and 64
    leaves, but its own run `+test=tag`, which no check runs there, fails at
    48 leaves (79 errors, on bb3d0a2's RTL as on 1f396d3's) and passes at 64;
    the cause was not traced (`runs/route-16.rst`). The
    bench's placement check accepts a core with one or two credits for either
    lane, so it does not judge that a core that one lane alone searches needs
    only one; T6 checks that through the placement count. The leaf liveness and the
    search's credit flag read the turn at S1, so they can be a cycle out of
    step when the turn is kept.
  - Setup at SS passes by 9.0 ps, on release 1.0's path from the
    configuration weights to `core_state`'s load registers.

- Repeatability: run 12's databases equal runs 10 and 11 byte for byte up to
  the clock trees. The global-route database has differed by a few bytes in
  each of runs 10, 11 and 12 (runs 10 and 11 still routed to the same
  database), and run 12's routed database differs from theirs in 658 bytes,
  with the same violation counts and, after the repair, the same figures. What
  differs was not traced (`runs/route-12.rst`). Run 15 equals run 14 byte for
  byte from synthesis through detailed routing; its post-route repair's
  database differs in content but not in size, with the same figures. Run
  16's databases could not be compared with run 15's, which are no longer on
  this machine; every stage figure and every sign-off figure equals run 15's,
  its final database's sha256 differs from run 15's, and its layout picture
  equals run 14's byte for byte (`runs/route-16.rst`).
- The scan_in ports are buffered by the post-route repair, not at stitching
  (run 10's placement was kept so that it repeats), and after the repair the
  clock-pin slew is 50.2 ps against 42.1 in run 9a, because the rerouted clock
  nets use the default rule.
- Post-route repair: run 10's router stopped at 292 violations because it held
  clock nets to their double-spacing rule at the pins, against the M1/M2 rails;
  the repair now takes the rule off the clock nets before it routes, and routed
  clean in runs 10b and 10c (`runs/route-10.rst`). It also sets the port delays
  again once the SPEF is read, since the flow's SDC freezes a reference register
  that sign-off does not choose, and buffers scan_in ports that still reach a
  flop directly.
- Port skew passes by 11.2 ps (44.3 against 55.6), setup at SS by 9.0 ps and
  hold by 6.2 ps (shift mode at FF; runs 14 to 16); clock-pin slew is 47.1 ps
  against 60. In run 12 the figures were 50.8, 10.6, 8.6 and 50.2.
  The tree builder balances gated branches against free ones only coarsely:
  after the tree, group 1's flops spread over 136 ps at TT (estimated).
- The repair step after detailed placement (ORFS 3_6, which calls
  `repair_timing` without the flow's `SKIP_GATE_CLONING`) clones eight
  flow-table clock gates and names them and their nets with a raw `/`, which a
  SPEF read-back does not find (STA-1648, STA-1650). The post-route repair and
  the final stage rename them (`flow/final_names.tcl`); since then the SPEF
  reads back whole (run 10b).
- Two constant nets of 256 and 259 loads come out of synthesis as an inverter
  on a tie cell; the floorplan stage (`flow/post_floorplan.tcl`) replaces each
  with a tie cell, but synthesis still makes them.
- CI aims at 20 minutes. On this machine, each time beside a flow run, it
  took 21 min 21 s, 23 min 32 s and 19 min 24 s (function checks 4 to 5.5
  minutes, the flow part the rest), while the flow part still ran the
  floorplan's drop estimate (2 min 35 s in a clean build), the report on the
  global placement (32 s) and the placed checks one after another (1 min 7 s,
  then `--early`). With the estimate and the report left to `make signoff`
  and the placed checks side by side, `.ci/run` in a fresh clone took
  17 min 10 s beside a 12-thread `make signoff` in its clock tree and global
  routing stages (08:46 to 09:03 UTC on 25 December 2026, flow part 1,030 s,
  function checks 251 s), and 14 min 31 s with nothing beside it (12:03 to
  12:18 UTC, flow part 871 s, function checks 255 s). In the quiet run
  synthesis took 4 min 24 s, global placement 6 min 33 s, the placed checks
  25 s and `--early` 2 min 5 s. Both runs' databases through global placement
  equal those of that `make signoff` byte for byte. With the tag change's
  function checks added to the function part (commit 212731e), `.ci/run` in a
  fresh clone took 15 min 54 s with nothing beside it (12:30 to 12:46 UTC,
  flow part 954 s, function checks 567 s, of which the tag change's took
  about 440 s). Without the tag change's checks and with the bench at 64
  leaves and the placed chain check added, `.ci/run` in a fresh clone of
  85a07f2 took 21 min 34 s (1,294 s, function checks 340 s) beside a
  12-thread sign-off run, 21:08 to 21:30 UTC on 26 December 2026, and in a
  fresh clone of 1efa4e7 in 19 min 14 s (1,154 s, function checks 358 s)
  with nothing else heavy beside it, 22:23 to 22:43 UTC. With phase T5 of
  the turn test added, `.ci/run` in a fresh clone of a55911b took 22 min 21 s
  (1,341 s, function checks 405 s) beside run 15's global and detailed
  placement and its clock trees, 00:36 to 00:58 UTC on 27 December 2026; its
  global placement equals run 15's byte for byte. With phases T6 and T7 and
  the bench at 48 leaves added, `.ci/run` in a fresh clone of 7efd82e, held
  to four cores (so its function part ran on two), took 21 min 45 s (1,305 s,
  function checks 552 s) beside run 16's synthesis and global placement,
  07:14 to 07:36 UTC on 27 December 2026; its databases through global
  placement equal run 16's byte for byte.
- The hand-off's Liberty views are never kinder than the block (the trial
  fails where one is), but they cost the parent some margin: in run 16's
  trial the outputs read 33 to 70 ps worse than the block in setup and hold,
  since a view cannot carry the clock reconvergence credit
  (`doc/integration.rst`, `runs/route-16.rst`). With the boundary SDC,
  `dispatch out` hold then reads -11.3 ps at TT and -19.8 ps at FF in the
  black box (+31.1 and +13.2 ps in the block). Their check values assume the
  sign-off driving cell at every input.
- The pipeline model follows the RTL's release rule and bounds a release's
  wait for stage F at 9 cycles under a full ingress stream, but it leaves out
  credits: that a release which finds its target without credits later gets
  them is not proven.
- The RTL writes the flow-table tag as zero, as release 1.0's does. The tag
  change is outside the build and CI. Its RTL and bench patches in `eco/`
  apply to `rtl/` and `tb/` of this commit, and `make eco-bench` passes on
  them (it did not build from commit 099d2b0 until the bench patch gave the
  tag to the one-credit stay check of `+test=limits`); its layout ECO ran on release 1.0's final database at commit
  f447857 and needs that commit's `rtl/`. Runs 14 to 16 use no ECO. The tag
  ECO's frozen-placement exceptions (`signoff/dromore_tag_frozen.toml`) are
  written from the ECO's own final database (`flow/eco_tag_frozen.py`), so
  `make eco-frozen-check` only compares that list with the committed copy
  and cannot fail on a change that the ECO does not declare; a later use of
  the ECO needs the exceptions derived from the patch and the repair
  instead. Earlier, at f447857, the patches' function checks passed; the two survivors
  (27 and 104 in the patched design's draw) are the same mutants as release
  1.0's 28 and 101 below, on the same lines. Its synthesis adds 8,692 cells and
  1,312 flip-flops (`runs/eco-tag-01.rst`). The layout ECO on release 1.0's
  final database gives a final database that routes clean, but it is not signed
  off, so there is no release 1.1. With the new cells spread by global placement
  and kept out of the final selects' region, and the ECO's own routing capacity,
  the block routes clean; the post-route repair's violations are cleared by
  routing the repaired block again whole (`make eco-drc`), and a second round of
  the repair (`make eco-second`) routes clean too (run E, `runs/eco-tag-04.rst`).
  On that database, `make eco-trees` restores the release's clock rules, moves
  late new leaves and buffers slow nets, and a third round of the repair follows
  (runs A and B of `runs/eco-tag-05.rst`; the committed stage is run B's,
  `runs/layout-eco-tag-05b.png`). `signoff run signoff/dromore_tag.toml` on run
  B's final database gives SIGNOFF FAIL, with three checks failing and one goal
  open:
  - setup -8.0 ps at SS in func and capture (4 endpoints; run E -30.7 ps, run A
    -18.0 ps);
  - slew: 8 D pins of flow table 1's pending-tag registers at up to 0.3215 ns
    against 0.32 at SS, on one 9-sink net (none at TT or FF);
  - port skew in capture mode, 104.9 ps at SS against 55.6 ps: 9 registers, two
    new group-2 tag bits far from their group's tree and seven registers under
    the scan stage's gate clones or at a stage entry. Port skew in func mode
    passes at every corner (49.5 ps at SS);
  - the rerouted-nets goal: 89,681 against 40,000, pending in `signoff/pending`,
    since routing only the changed nets failed three ways.

  Equivalence and the RTL check against the patched RTL, the bench, frozen
  placement, LVS, DRC, routing, hold (+6.1 ps) and IR (2.12%) pass. Of the own
  scripts (`make eco-own-checks`), the floorplan check fails: utilization is
  59.6% against 56% ± 3, since the die stays release 1.0's and the change adds
  2,608 um2 of cells. Chains (0.56%), stagger groups, the shift simulation,
  reset, SLVT share, hold buffers (3.34%), testability and shift load pass. The
  next steps are in the record.
- Mutants pass at commit 099d2b0 with 29 of 30 and 19 of 20 caught, after
  two better tests (survivors 4 and 110 of the draw on aa3512c); survivors 30
  and 101 there are release 1.0's 28 and 101, described next.
- Mutants pass (28 of 30 and 19 of 20 on commit `eb42763` with the bench of this
  commit, one and two more proved equivalent). Survivor 28 inverts bit 0 of the
  byte select in an in-flight bank's update stage. Every read, write and
  forward of a count goes through that one select, so the mutant only swaps the
  bytes in which two neighbouring flows keep their counts, and no port can see
  it. Survivor 101 changes only the order of a placement and a response, which
  the specification leaves free. The configuration-packet rate (survivor 4
  before) is now a rule of `doc/interface.rst` that the bench checks.
- The cell count is about twice the plan's estimate (`runs/synth-01-first.rst`).
- The placement follows the floorplan of `doc/spec.rst` only in part
  (`runs/layout-13.png`): the score lanes and final selects fill the east
  region, but the placer spreads `u_core_state` north of the flow tables and
  into their pin channels (about half of its cells lie outside the east
  region), and lane 0's flow-table logic lies mostly along the west edge
  rather than in its channel. Every target holds on this placement; the
  specification still describes the plan.
- Icarus cannot parse the RTL's named struct patterns, so the four-state reset
  simulation runs on netlists only.
