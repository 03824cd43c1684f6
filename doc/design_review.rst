Dromore-LBS design review
=========================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the specification
already contains every fix. Findings DR1 to DR12 come from the first review.
DR13 to DR18 come from a second review of the fixed plan, and the interface
document states their outcome.

Storing the flow-table tag and scoring aliases by it (the tag rule) changes
the architecture after release 1.0. The change was reviewed the same way as
the plan, before its RTL, by a reviewer with only the requirements, the
specification and the change. DR19 to DR27 come from that review. The
specification and the interface document state their fixes. The RTL and
bench of the change are patches in ``eco/`` (``make eco-bench``), and the
checks that need the ECO's database are still to be run.

DR28 to DR31 are faults of release 1.0's RTL against the specification and
the interface document, each shown by a failing input. The RTL, the
specification and the interface document now carry their fixes.

A test named by its plusarg is a run of the top-level testbench, and the
reference model's figure comes from its throughput run. This table records coverage only, not results,
which are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Descriptors M1 and M2 of one flow arrive back to back. M1 starts a migration at F and is parked, while M2 still holds the entry it read at L1 and is dispatched to the old core ahead of M1. A descriptor can also be parked under a slot that has since been freed and reused, and two descriptors of a new flow can go to two cores.
     - High
     - F takes the migration state from the slot registers and the last core from the latest decision for the flow (now the snoop of DR13). A slot frees in the F cycle of its last release.
     - ``make model`` pipeline model. ``+test=migrate`` with back-to-back bursts of one flow and of new flows.
   * - DR2
     - With four write-buffer entries a bank, each lane saturates near 0.70 placements a cycle, 1.41 in all, below the required 1.5.
     - High
     - Eight entries a bank, with L0 counting the write-backs still in the pipeline.
     - Reference model throughput figure. ``+test=workload``, ``placements_per_cycle`` of at least 1.5.
   * - DR3
     - Descriptor B of flow M is dispatched to core C, and its in-flight increment waits behind completions. The next descriptor of M starts a migration, reads a count of zero and is released to the target while B is still on C.
     - High
     - Dispatch increments are applied at D0 without a queue and with priority. Only completions queue, and the release check reads through the forwarding.
     - ``make model`` pipeline model. ``+test=migrate`` with migrations right after a dispatch of the same flow.
   * - DR4
     - Core X is disabled and four of its flows take all four slots of a lane. A fifth flow on X waits at F with no free slot, which also blocks the parked heads from re-entering F, so no slot ever frees and both ingress streams stop.
     - High
     - A descriptor that cannot be placed waits and is replayed from the lane's pending queue, while released descriptors still pass F in the cycles that L0 leaves free. (The plan used a one-entry hold register; the RTL replays instead.)
     - ``make model`` message model deadlock check. ``+test=disable`` and ``+test=backpressure``.
   * - DR5
     - Configuration packets were steered by their key field. Two writes to one register on ``ing0`` land in different lanes and take effect in the wrong order, and a read on ``ing1`` that lands in lane 0 has no path to ``dsp1``.
     - Medium
     - Configuration packets bypass the lanes. Each stream's packets are executed in order and answered on the dispatch stream with the same number.
     - ``+test=config`` with a write, a write and a read of one register on each stream under load.
   * - DR6
     - A reset of the block alone in mid-traffic lets handshakes complete that the block then forgets. Completions of the old work drive the counts below zero, a later migration waits for a count that never reaches zero, and the lane deadlocks.
     - High
     - Outputs are held low during reset, returns carry an epoch bit, counts stop at their bounds, and credits are reloaded after reset (the reset parts were revised by DR14, DR17 and DR18).
     - ``+test=reset`` in mid-traffic with late returns, at the minimum length at a random point, with a transfer at each offset around the reset and in the first cycle after release.
   * - DR7
     - IR drop was judged on the uniform workload. At 70% of peak power a drop of 2.3% passes, but it is about 4.1% at 1.25 times the peak.
     - High
     - The workload run has a second phase at peak load, and sign-off takes the power window from ``peak_start_ns`` and ``peak_end_ns``.
     - Sign-off power and IR checks on the window of ``+test=workload``. Shift-load script ``scripts/shift_load.tcl``, which adds the shift-mode drop if the shift load is the larger.
   * - DR8
     - Stagger groups formed from flop locations put a clock gate on group 1 and some of its registers in a group 2 chain, so one bit is lost in each shift. The macros and the synchronizer had no clock in shift mode.
     - Medium
     - Groups are built from whole clock-tree clusters, with gates cloned where needed, and chains pass only through registers on their group's clock.
     - Groups built from whole clusters by ``flow/scan_stitch.tcl``. Chain and group check ``scripts/check_scan.tcl`` (asserts each chain's clock), shift simulation ``scripts/scan_shift_sim.py`` through every chain on the final netlist, and sign-off's constrained check in shift mode.
   * - DR9
     - Five 64-to-1 selects, scoring, a five-way compare and the depth and credit update came to about 1,100 ps in LVT at SS against 1,111 ps, and about 1.39 ns in RVT. SLVT would close it but breaks the 25% SLVT limit.
     - High
     - Stage F0 fetches and scores the candidates a cycle early, and F only corrects them for the previous winners. Latency becomes 13 cycles.
     - Placed timing at SS of the trial netlist, within 5% of the period (runs/place-02.rst: -14.5 ps after repair), and the SLVT share script (2.0% placed). ``+test=latency``.
   * - DR10
     - About 64 mW over the core is 1.5 W/mm2. With bumps of one rail 71 um apart a stock mesh drops an estimated 2.5 to 3.5%, and eight in-flight banks packed into 111 x 34 um push the north row to 3.5 to 5%, against 2.4%.
     - High
     - The small macros are spread along the whole north edge, and the grid is designed for the target.
     - Early drop estimate at the floorplan stage (1.65% VDD and 1.91% VSS, runs/place-02.rst), and sign-off's IR check.
   * - DR11
     - With all 14 macros on one tree, clock arrivals spread over about 165 ps and the 1,008 macro inputs need 12 to 15 hold buffers each, 11 to 15% of the cell area with scan hold.
     - Medium
     - Each macro's clock pins hang on the leaf of its driving registers, which are placed at its pin edge.
     - Hold-buffer area script ``scripts/hold_buffer_area.tcl``, and the report of each macro's clock arrival against its anchor register, late and early, that ``flow/post_cts.tcl`` prints after the tree.
   * - DR12
     - Four facing pairs of in-flight banks across 111 um leave 11 um channels (7 um of rows after halos) for 160 timed inputs, their hold buffers and 288 nets a pair.
     - Medium
     - The row spans the whole north edge with 18 to 20 um channels.
     - Congestion report and placement density at global route (``make grt``).
   * - DR13
     - Descriptor B of a flow stalls behind the hold register for more than seven cycles while A of the same flow decides at F. When B reaches F the decision has left the seven-cycle history, and B follows the stale entry to a different core.
     - High
     - The history is replaced by a snoop. Every decision at F updates the last core and valid state of every descriptor of the same flow index between L0 and F0, moving or stalled.
     - ``make model`` pipeline model. ``+test=migrate``, ``+test=alias``, ``+test=backpressure`` and ``+test=random``.
   * - DR14
     - The block is reset alone while a core still holds work from before the reset. Credits restart at the full queue size and the old credit returns are dropped, so the block overfills the core's queue.
     - High
     - Every core has zero credits after reset. A write of the core's queue size loads its credits, and software writes it only once the core has finished its earlier work.
     - ``+test=reset`` with work left in the cores, and ``+test=config``.
   * - DR15
     - A core has a single credit. Lane 1 needs two under the fixed rule, so a lane 1 migration to that core never releases its head and the lane hangs. With credits returned one at a time, lane 0 takes each one and lane 1 starves.
     - High
     - A registered credit turn. The holder needs one credit and the other lane two. The turn passes every cycle unless the holder waits for the last credit of a core (DR30). With 32 tree leaves each lane searches its own half of the cores, so no core is shared and a lane needs one credit; the turn is built only above 32 leaves (``runs/synth-09-core-state.rst``).
     - ``+test=limits`` with cores of a one-entry queue and both lanes loaded, at 32 leaves. ``+test=turn`` at 64 leaves (``make bench-leaves``).
   * - DR16
     - A flow is migrating to core T when software disables T. The released head needs an eligible target and never leaves, so the parking queue blocks every flow behind it and no slot frees.
     - High
     - The enable mask excludes a core from new choices only. Released descriptors go to their migration's target even if it is disabled.
     - ``+test=disable`` with the target disabled before the release. ``make model`` message model deadlock check.
   * - DR17
     - Two resets follow each other, so the epoch bit returns to its earlier value. A completion from before the first reset arrives with a matching epoch and lowers the count of new work, and a migration is released while work is still on the old core.
     - High
     - After reset every return is dropped until software sets ``CONTROL.accept``, once all work from before the reset has returned. Work descriptors before that are dropped and counted.
     - ``+test=reset`` with a second reset before configuration and returns from before both.
   * - DR18
     - ``rst_n`` falls at an arbitrary time and the asynchronous gate forces a ``ready`` output low just before a neighbour's sampling edge. The neighbour may see a transfer that the block does not, or go metastable.
     - High
     - ``rst_n`` is synchronized on assertion as well as release. ``cpl*_ready`` fall at the 3rd edge and the other ready and valid outputs, which are clocked registers, at the 4th (one edge later when the synchronizer's first stage resolves late), and the logic resets two edges later.
     - ``+test=reset`` with a reset at each offset from a transfer. Four-state reset simulation ``scripts/reset_xsim.py`` and sign-off's constrained check.
   * - DR19
     - A new flow's A0 is at D0 while C0 of another index is at F. D0 was to read the writer's tag from the oldest pending entry, which by then can be C0's, so A0's entry gets C0's tag and A's next descriptor becomes an alias of its own flow.
     - High
     - F reads the tag of its descriptor from the oldest pending entry, where it reads the payload, and registers it into D0 (26 flip-flops a lane). D0 writes the entry with that tag.
     - ``make model`` pipeline model, case C9. The ECO bench has no run with another index one cycle behind a new flow.
   * - DR20
     - With hysteresis 16, A0 takes core 0 and the alias B0 stays. B1, scored on load alone, finds 502 + 16 below 520 and moves the index to core 16, A1 follows, and A2 moves it back. Two flows on one index change core about every other descriptor, each move waiting for a drain, where release 1.0 keeps both on core 0.
     - High
     - In the stay test every descriptor of the index gets the core bonus of the last core. The tag decides only the scores of a migration target and the tag written at a new entry or a migration start.
     - ECO bench ``+test=tag`` (phases ``tag_drained``, ``tag_forward``, ``tag_inflight`` and ``tag_takeover``). Reference model stress run with three tags an index.
   * - DR21
     - The snoop was given three ways. If an alias's stay were broadcast with its tag, A1 behind it would take the alias bit while the entry still holds A's tag. Scored as an alias of its own flow, A1 started a needless migration in the review's case, which rewrote the entry and parked the index.
     - Medium
     - Only the D0 write-back is snooped, into L1 to S3, with the written tag. Stays, parks and releases update nothing.
     - ECO bench ``+test=tag`` (phase ``tag_forward``). ``make model`` pipeline model with two tags on one index, cases C7 and C11.
   * - DR22
     - The new flip-flops belong to the groups where their logic sits. Group 0 alone would take 520 of 1,780, and the chains would be 364 against 351 (3.7%). Cutting the groups again moves existing flip-flops to other group trees and restitches all 32 chains, which is not an ECO.
     - Medium
     - The ECO places and clocks the new flip-flops by band: 443, 442, 447 and 448 in groups 0 to 3, with the ingress port registers of the tag on group 1 and the pending-queue tags behind cloned clock gates in group 2. Groups hold 24.97 to 25.03% and chains 354 to 356 cells. Otherwise the change needs a new implementation run.
     - Chain and group check ``scripts/check_scan.tcl`` and the shift simulation ``scripts/scan_shift_sim.py`` on the ECO database (to be run with the ECO).
   * - DR23
     - The count assumed that the ingress stage entries, lane queues and lane heads already hold the tag. Synthesis keeps those 468 flip-flops, but the floorplan stage removes them as unloaded, so the placed block has none.
     - Medium
     - The 468 are counted, which gives 1,780 new flip-flops and 11,349 in all, and the group split includes them.
     - Flip-flop count of ``scripts/check_scan.tcl`` on the ECO database, 11,349 (to be run with the ECO).
   * - DR24
     - The throughput target had no figure under the tag rule. The reference model scored aliases with the bonuses, and with 4,096 flows about a fifth of the descriptors are aliases against a margin of 2%.
     - Medium
     - The reference model applies the tag rule. At a buffer depth of 8 it gives 1.544 with 4,096 flows and 1.539 with the testbench's 1,024, which is the uniform workload of the target.
     - ``model/run_model.py throughput``, with and without ``--flows 1024``. ECO bench ``+test=workload`` on the patched RTL (``make eco-bench``): 1.785.
   * - DR25
     - The change claimed that the write-backs stay those of release 1.0, yet an alias that moves writes the entry where an alias of release 1.0 may have stayed.
     - Low
     - Every migration makes one write-back, an alias's included. The model counts them: 60 of 1,974 migrations are started by an alias at depth 8 with 4,096 flows, against 2,106 migrations under the rule of release 1.0, so the write-backs do not rise on this workload.
     - ``model/run_model.py throughput`` (migrations by aliases and write-backs).
   * - DR26
     - Read as "two stages behind", the spacing at L0 lets B0 issue two cycles after A0. B0 is then at F0 when A0's write-back is snooped into L1 to S3, misses it, is placed again as a new flow and rewrites the entry with its tag.
     - Low
     - L0 issues a descriptor at least three cycles after the last one of its flow index, waiting while that one is at L1 or L2, as the RTL does.
     - ``+test=migrate`` case C1 (one flow). ECO bench ``+test=tag`` (phase ``tag_forward``, an alias 0 and 3 to 10 cycles behind). ``make model`` pipeline model, case C13.
   * - DR27
     - The specification said that a release and a park never share a cycle, while the interface document gave an outcome for both in one cycle. Which one holds decides whether a slot can free while an alias is parked under it.
     - Low
     - Both documents say that the two are never decided in the same cycle, because a release takes F only without a new descriptor, and that the slot stays held until a descriptor parked under it has been released.
     - ``make model`` pipeline model (release path of the RTL). ECO bench ``+test=tag`` (phase ``tag_migrating``, aliases sent while the index's last parked descriptors are released).
   * - DR28
     - Lane 0's cores are all disabled and 16 of its descriptors wait on ``ing0``, or ``dsp1_ready`` is held low behind lane 1's work. A read taken on ``ing0`` behind that work is not answered until the lane moves, because each stream's stage entries were one queue for work and packets.
     - High
     - Each stream holds work and configuration packets in stage entries of their own, so a packet that the stream has taken goes to the configuration unit whatever the lanes hold. A packet is still taken only after the words ahead of it on its stream.
     - ``+test=config``: a read behind work for a lane without enabled cores, reads behind work for a stopped dispatch stream, an enable written on the other stream while a stream is full of stalled work, and the Rate bounds with writes of ``CORE[c]`` on both streams.
   * - DR29
     - Case C9. C0 goes to core 0, and A0, one or two cycles behind it in the same lane, goes to core 0 too, because F0 scored both candidates from the registered load, which had not yet seen C0's dispatch.
     - Medium
     - F0 lowers each fetched load for the winners of the cycle before and for each count of the winners of its own cycle, and the late count selects the score before the F registers.
     - ``+test=migrate``, phase C9, with A0 one and two cycles behind C0 in each lane.
   * - DR30
     - Above 32 leaves, a lane that waits for a reason other than credits (a dispatch stream not ready, no enabled core, no free slot) kept the turn, so the other lane could not use any core with a single credit, and a released descriptor waited for its target while the turn stayed away. A core with one credit that F refuses to the lane without the turn also won its group of 16 in the search and hid every eligible core of the group. A descriptor whose search found no live leaf for want of credit did not count as a wait for credit, so with one core returning its credits in a steady rhythm one lane took nearly all of them.
     - High
     - The holder keeps the turn only while it waits for a core's credit, which includes a search that found no live leaf and passed over an enabled core for want of credit. The search counts a core with one credit only for the lane that holds the turn.
     - ``+test=turn`` at 48 and 64 leaves (``make bench-leaves``), phases T1 to T5.
   * - DR31
     - Between 32 and 64 leaves, the lane without the turn needed two credits also on the cores that it alone searches, and a wait for a core that only the waiting lane searches kept the turn. A lane waiting for its own core then stopped the other lane on a core that the other lane alone searches. At any leaf count above 32, a flow whose last core lacked credit kept the turn while it waited for a migration slot to a core that was eligible to it.
     - High
     - Only shared cores ask the lane without the turn for two credits, and only a wait for a shared core's credit keeps the turn. A failure waits for credit only when no candidate is eligible, and a flow that must move counts it only while a slot is free and the parking queue has room.
     - ``+test=turn`` phase T6 at 48 leaves and phase T7 at 48 and 64 leaves (``make bench-leaves``).
