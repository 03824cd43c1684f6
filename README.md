# Dromore-LBS

Dromore-LBS is a flow-affinity task scheduler for one half of a 128-core server
SoC. It takes work descriptors from two ingress streams, keeps each flow on the
core or cache domain that served it last, moves a flow only once its dispatched
work has completed, and sends placements out on two dispatch streams. It is one
flat ASAP7 block at 900 MHz with 14 SRAM macros and 32 scan chains in four
stagger groups, built with OpenROAD-flow-scripts and the project's own hook
scripts.

![Run 7, routed](runs/layout-routed-07.png)

The design is **not signed off**. The latest run (run 7, `runs/route-07.rst`)
takes run 6's routed database through the post-route repair stage
(`flow/eco.tcl`), the final stage and the whole `make signoff`. Sign-off gives SIGNOFF FAIL.
Shift-mode port timing and clock-pin slew now pass, and slew is over on 9 pins
instead of 700. Setup misses by 14.5 ps and hold by 15.8 ps, after the repair
stage routed every net again. The routing, DRC and LVS checks fail because the
stage wrote its database after an extraction that drops the router's patch
shapes. The stage now writes it first, but no run has tested that fix yet.

**RTL freeze:** the RTL is frozen at commit `09008e6` ("Judge lane queue room
from the registered count"). A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in `runs/`.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained placements, uniform workload | at least 1.5 a cycle | 1.785 | bench `+test=workload` on the frozen RTL |
| Idle ingress-to-dispatch latency | at most 14 cycles | 12 | bench `+test=latency` |
| Core clock, setup at SS with OCV | 1.111 ns | sign-off: func -14.5 ps (7 endpoints), capture the same (listed in `signoff/pending`); shift mode met | route-07 |
| Hold at FF, all modes | no violation | sign-off: func and capture -15.8 ps (46 endpoints, mostly SRAM inputs), shift -8.6 ps (30 SRAM address pins); -1.3 ps at TT on one scan path (listed) | route-07 |
| Shift clock, four copies 2.5 ns apart, 25% (±2%) of the flops each | | four groups of 2,393 flops (25.00% each) | route-07, `scripts/check_scan.tcl` on the final database |
| Scan, 32 chains balanced within 2% | | 298 to 300 cells (0.67%); shift simulation passes on the final netlist (316 cycles) | route-07, `scripts/check_scan.tcl`, `scripts/scan_shift_sim.py` |
| Input and output delay | ingress 500 ps, completion 445 ps, dispatch 555 ps, scan 40% | set in the SDC from the mean clock arrival, and in shift mode against each port's stagger-group clock; sign-off's sdc and clocks checks pass the budgets, and shift-mode input and output setup are met | route-07 |
| Utilization, aspect ratio | 56%, 1.0 to 1.3 | 56.6% routed, 1.19 (core 216.0 x 256.5 um, die 220.32 x 260.82 um; standard cells with taps 14,723 um2, macros 16,357 um2) | route-07, sign-off and `scripts/check_floorplan.py` |
| Pin edges | ingress west, dispatch east, completion north, test south | met | `scripts/check_floorplan.py` |
| Layers | signals M1 to M7, power M8 and M9 | signal wires on M2 to M7, none above (route-06, whose routing check passed); route-07's routing check fails on lost patch shapes (listed) | route-06, route-07 |
| Static IR drop | at most 2.4% at the load | 2.13% (14.9 mV) at 140.1 mW, fed at the bump pads | route-07 sign-off |
| SLVT share | at most 25% of cells | 2.1% of 121,492 placed cells | route-07, `scripts/slvt_share.py` |
| Hold buffers | under 10% of cell area | 4,924 buffers, 362 um2, 2.46% of the standard-cell area | route-07, `scripts/hold_buffer_area.tcl` |
| Cell count | about 50,000 (estimate) | 110,051 at synthesis; 121,492 placed cells in the final database | route-07 sign-off |
| Shift load against peak functional load | shift-mode drop if larger | 17.8 mW in shift over the simulated shift window against 140.1 mW at the functional peak, so the functional load sets the drop limit (`scripts/shift_load.tcl`) | route-07 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; slack, routing, drc and lvs fail, clocks fails only on its stale pending row, electrical is open; each miss is listed in `signoff/pending` | route-07 |

Figures that involve the SRAMs rest on their typical-only timing views and the
assigned macro power, so they are estimates.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command of
this machine, which judges the design), OpenROAD-flow-scripts at
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus
Verilog and Python 3. `make model` also needs the Debian package `rumur`, which
`make tools` installs.

The test command is `make ci`. It runs, in order:

1. `signoff run signoff/dromore.toml --only lock,design,bench,coverage,mutants`,
2. the flow through global placement (`make global_place`), scan stitching
   included, which stops on an unconstrained endpoint, a constraint that
   matches nothing, an illegal macro or an unconnected supply,
3. `scripts/check_floorplan.py` on the placed database, and the checks that
   the committed feed points and shift port groups are the placed design's,
4. `signoff run signoff/dromore.toml --early` on the placed database, which
   also judges that every mode is constrained.

| Command | What it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `grt`, `route`, `eco`, `final` | the flow stages, each saved under `build/flow/` and redone when the content of its inputs changes; `eco` is the post-route repair (`flow/eco.tcl`) |
| `make signoff` | the flow to GDS, `signoff run signoff/dromore.toml`, then the project's own scripts |
| `make own-checks` | the project's own scripts on the final database |
| `make handoff` | LEF, Liberty for each corner, netlist, SPEF, SDC, GDS and the scan map in `build/handoff/` |
| `make power-sources` | rewrites `signoff/power_sources.toml`, sign-off's supply feed points under the bump pads, from the floorplan database (`make signoff` and CI stop if the committed file differs) |
| `make shift-ports` | rewrites `constraints/shift_port_groups.tcl`, the shift clock of each functional port in shift mode, from the final netlist and scan map (CI checks it against the placed netlist, `make signoff` against the final one) |
| `make model` | the two Murphi models of the migration protocol (outside CI) |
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

`signoff/pending` lists each check that is known to fail, with its figure and
cause. In short:

- Slack (run 7): setup -14.5 ps at SS on 7 endpoints in functional and capture
  mode; hold -15.8 ps at FF on 46 endpoints, mostly at SRAM inputs, and -8.6 ps
  in shift mode; -1.3 ps at TT on one scan path.
- Electrical: 9 pins over the 320 ps slew limit at SS, worst 369 ps.
- Routing, DRC and LVS of run 7: the repair stage's database lost the router's
  patch shapes (see above); fixed in `flow/eco.tcl`, not yet run.
- `signoff/pending` no longer lists clock slew, which passes; sign-off's clocks
  check fails only because run 7 still carried that row.
- The post-route repair judges its changes on the routed wires, but then routes
  every signal net again, because routing only the changed nets over the kept
  wires did not converge on this block. The new wires moved the slack by about
  10 ps (`runs/route-07.rst`). A repair round that keeps the wires, with the
  router's incremental mode made to work, is the next step.
- Two constant nets of 256 and 259 loads came out of synthesis as an inverter
  on a tie cell; the repair stage replaces them, but synthesis still makes them.
- CI takes about 40 minutes (function checks about 7, the flow through global
  placement and its checks the rest), against the aim of 20 minutes.
- `make handoff` ran end to end once, on run 7's final database, at commit
  `fa23dba`; its views carry run 7's timing misses.
- The RTL's rule for a release that waits for credits differs from the
  model-checked rule, and the flow-table tag is not stored (`doc/spec.rst`).
- Mutants pass (26 of 30 and 19 of 20 in CI on the frozen RTL). Two survivors
  (0 and 24) sit in core_state's correction for two winners on one core, which
  32 tree leaves rule out; one (4) changes only the rate at which configuration
  packets are taken; one (101) only the order of a placement and a response,
  which the specification leaves free. Survivor 30 inverts bit 0 of the byte
  select in an in-flight bank's update stage. Every read, write and forward of
  a count goes through that one select, so the mutant only swaps the bytes in
  which two neighbouring flows keep their counts, and no port can see it.
- The cell count is about twice the plan's estimate (`runs/synth-01-first.rst`).
- Icarus cannot parse the RTL's named struct patterns, so the four-state reset
  simulation runs on netlists only.
