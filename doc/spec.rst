Dromore-LBS specification
=========================

Dromore-LBS is a flow-affinity task scheduler. A 128-core server SoC carries two
instances, and each one places work descriptors on its own 64 cores. The block
tries to keep every flow on the core that served it last, or failing that in the
same cache domain. A flow is moved to another core only after all of its
dispatched descriptors have completed, which preserves per-flow order.

The block is one flat ASAP7 design clocked at 900 MHz (1.111 ns), with about
50,000 standard cells and 14 SRAM macros. Sign-off covers three modes
(functional, scan shift and capture) at the slow and fast corners. What you see at
the ports, the word layouts, the registers and the exact decision rules are in
the *Dromore-LBS interface* document, and this specification does not repeat
them. Where the two differ, the interface document is the one to follow.

Data flow
---------

Work arrives on two 128-bit ingress streams from the west. Each descriptor
carries a 64-bit flow key, which is folded into a 13-bit flow index and a 26-bit
tag. Bit 12 of the index selects one of two placement lanes. Every lane owns
half of the flow table (two banks), half of the in-flight counts (four banks)
and one parking buffer, so a flow is handled by one lane only and the lanes
never share a memory. Descriptors from either stream are steered into the input
queue of their lane, which takes two writes a cycle. When both streams carry the
same flow index in one cycle, the descriptor from ``ing0`` goes first.

Each lane reads the flow's entry, scores candidate cores and chooses one. Lane 0
sends its placements on ``dsp0`` and lane 1 on ``dsp1``, whichever stream the
work came in on. Configuration packets skip the lanes. Each ingress stream holds work and
configuration packets in stage entries of their own, the packets of one stream
reach the configuration unit in order, and their responses leave on the
dispatch stream with the same number, so a configuration access that a stream
has taken never waits behind a stalled lane.

Two 32-bit streams from the north return completions and credits. Completions
lower the in-flight count of a flow and the queue depth of a core. Credit
returns raise the credits of a core.

The peak rate is two placements a cycle. The uniform-flow workload must sustain
at least 1.5 placements a cycle, and the bench reports it as
``placements_per_cycle`` in the ``+test=workload`` run.

Pipeline
--------

A descriptor that does not stall passes the stages below. The cycle column
counts cycles from the ingress transfer as the plan set them. The RTL hashes
the key on the way into the ingress register, so the lane queue delivers to L0
one cycle early and the dispatch transfer takes place 12 cycles after the
ingress transfer.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Stage
     - Cycle
     - Work
   * - I0
     - 1
     - Ingress register at the west edge
   * - I1
     - 2
     - Hash of the key into the flow index and tag
   * - I2
     - 3
     - Steering into a lane queue or to the configuration unit
   * - L0
     - 4
     - Lane issue, bank check against the write buffer, SRAM address
   * - L1
     - 5
     - Flow-table read, forwarding from the write buffer, tag compare
   * - L2
     - 6
     - Entry decode, affinity vector
   * - S1
     - 7
     - 64 leaf scores from the shared load score and the affinity bonus
   * - S2
     - 8
     - Comparator tree, 64 to 16
   * - S3
     - 9
     - Comparator tree, 16 to 4
   * - F0
     - 10
     - Credits of five candidates (the four survivors and the last core) as the per-core registers stand, and their scores corrected for every earlier winner
   * - F
     - 11
     - Entry resolved, candidates corrected for the previous cycle's winners, choice, depth and credit update
   * - D0
     - 12
     - Entry write-back, in-flight increment, dispatch or park
   * - D1
     - 13
     - Dispatch register at the east edge

Stage F is the loop that sets the clock. The tree works on load scores that are
up to four cycles old by the time the descriptor reaches F, and F0 reads the
per-core registers one cycle before F. The registered load follows the depth
and credit counters one cycle later, so F0 lowers each candidate's load, and
the last core's limit, for the winners of the cycle before its own, which
``core_state`` registers. It then computes the score for zero, one or (above
32 leaves) two winners of its own cycle. A 6-bit compare of each candidate with
those winners, late in the cycle, selects the score that enters F and gives a
registered count, by which F selects the credit check. Every candidate is
therefore corrected for every earlier dispatch, and the compare in F still
starts from registers. With 32 leaves a lane's candidates lie in its own half,
so only its own winners are compared. The
winner of F updates depth and credits in the same cycle, so every decision of
either lane sees every earlier dispatch. Completions and credit returns that
arrive in the meantime can only improve a core, so they need no correction. A
configuration write can make a core worse (a smaller queue size or a cleared
enable bit), so the configuration unit must apply a write at least one cycle
before it issues the response. That is why the interface document lets a write
take effect only from the cycle after its response.

Back-pressure from ``dsp*_ready`` and from a full parking buffer reaches the
lane through registered stalls and skid queues sized for the stall latency. No
single-cycle path runs from a ready input to a whole lane.

Units
-----

Each unit is one module, and the cell counts are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Module
     - Function
     - Estimated cells
   * - ``dromore``
     - Top level, wiring only
     - 0
   * - ``ingress``
     - Skid registers, hash, lane steering, lane queues
     - 4,000
   * - ``flow_table``
     - Bank control, write buffers, forwarding, tag compare (one per lane)
     - 6,000
   * - ``core_state``
     - Depth and credits of the 64 cores, shared load score, credit turn above 32 leaves
     - 8,000
   * - ``score_lane``
     - Leaf scores and comparator tree (one per lane)
     - 18,000
   * - ``final_select``
     - Stages F0, F and D0, migration slots, the snoop broadcast and the replay of waiting descriptors (one per lane)
     - 6,000
   * - ``inflight``
     - Eight count banks, completion queues
     - 4,000
   * - ``parking``
     - Parking queues and migration slots (one per lane)
     - 3,000
   * - ``dispatch``, ``config_regs``, ``reset_sync``, wrappers
     - Output streams, configuration registers and responses, reset, macro and cell wrappers
     - 3,000
   * - Total
     -
     - 52,000

You set how many cores a lane scores with the parameter ``TREE_LEAVES`` of
the top, from 32 to 64. The plan started at 64 and fixed the value once, after
the first synthesis, at the one that brings the cell count nearest 50,000. The
first synthesis at 64 leaves counted 147,204 cells (about 17,200 um2 of
standard cells), far above the estimate, so the value is 32, which removes
about 14,000 cells. Lane 0 then searches cores 0 to 31 and lane 1 cores 32 to
63, so no core is left out of the search. The count and its causes are in the
run record of the first synthesis.

The configuration registers hold the credit, depth and affinity weights, the
hysteresis, the core-to-domain map (64 entries of 3 bits), the core enable mask,
the queue size of each core and the ``accept`` bit. Their layout is in the
*Configuration* section of the interface document.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 16 14 24

   * - Group
     - Macro
     - Count
     - Size (um)
     - Ports
     - Use
   * - Flow table
     - ``fakeram7_2048x39``
     - 4
     - 20.33 x 166.6
     - 1 read or write
     - 2,048 entries a bank, two banks a lane
   * - In-flight counts
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 1 read, 1 write
     - 1,024 counts a bank, four banks a lane
   * - Parking buffer
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 1 read, 1 write
     - 64 descriptors a lane

A flow-table entry is 39 bits: a valid bit, the 26-bit tag, the last core, its
cache domain, a migrating bit and a slot number. The tag is that of the flow
that owns the entry (see *Scores and choice*). The migrating and slot fields
are written as zero, because the migration state comes from the slot
registers. The RTL in ``rtl/`` writes the tag as zero and lets an alias
inherit the entry with its core. The tag rule of this specification replaces
that in the ECO of ``eco/tag_rtl.patch``, which ``make eco-rtl`` applies to a
copy of ``rtl/``. The in-flight banks
pack eight 8-bit counts into each 64-bit word, which gives one count for each
of the 8,192 flow indexes. A parked descriptor takes one 64-bit word (its payload and slot number), since the flow index is
held in the slot, so a park needs one write cycle.

Every macro is instantiated through a wrapper with its own behavioural model,
because the kit's models for these macros are missing or have the wrong ports.
The kit gives the macros a typical timing view only. The SDC derates them by
10%, and every figure below that depends on them is an estimate. Before derate
the clock-to-output time is 218 ps and each input needs 50 ps of hold. Chip
enables are held off while ``scan_en`` is high.

Placement and migration
-----------------------

This section outlines the mechanism. You will find the exact rules, with their
order of precedence, in the *Placement* section of the interface document.

Scores and choice
~~~~~~~~~~~~~~~~~

A core's load score rises with its credits and falls with its queue depth. A
descriptor stays on its index's last core while that core is eligible and no
other eligible core scores more than the last core's load plus the core bonus
and the hysteresis. Every descriptor of the index is held to this limit,
whatever its tag, because the last core served the index's last dispatch and
every flow of the index follows a move.

The tag decides the scores of the other cores, which are also the scores of a
migration target. The flow whose tag the entry holds (the owner) adds the core
bonus on its last core and a smaller bonus on the cores of the same cache
domain. A descriptor with another tag (an alias) is scored on load alone, as a
flow without an entry would be. A flow without a valid entry goes to the best
eligible core and takes the entry with its tag. A descriptor that starts a
migration writes its tag with the target, so an alias that has to move takes
the entry over. An alias that stays writes nothing, and the owner keeps the
entry and its bonuses. The in-flight count and the slot are kept per index, so
an alias is bound by the work of the other flows of its index as well as by
its own.

Entry state at F
~~~~~~~~~~~~~~~~

The entry read at L1 is five cycles old by the time F uses it, so F never
trusts it alone. It takes the migration state from a compare of the flow index
with the four migration slots of the lane. The last core, the valid state and
the alias bit are kept current by a snoop of the write-back. D0 writes the
entry back only when F has changed it: for a new entry, at a migration start,
and when an owner stays after a write of ``CORE[L]`` has changed the domain of
its last core. Only that write-back is snooped. It is compared with the
descriptors of the lane at L1 to S3, and each one with the same flow index
takes the written entry in place of its own and sets its alias bit from a
compare of the written tag with its own tag. A stay that leaves the entry as
it was, a park under an existing slot and a release write nothing and update
nothing, because the younger descriptors already hold the entry that they
leave. L0 issues a descriptor at least three cycles after the last one of its
flow index (it waits while that one is at L1 or L2), so the younger one is at
S3 or earlier when the write-back arrives. A descriptor therefore never misses
an earlier write-back of its index, however long it was delayed.

Each descriptor carries an alias bit beside its entry. L1 sets it when the
entry is valid and holds a tag other than the descriptor's, whether the entry
comes from the bank or from the write buffer, and the snoop sets it as above.
A write-back carries the tag of the descriptor that made it into the write
buffer and the bank, and the buffer forwards the tag with the rest of the
entry. S1 gives the leaf scores the bonuses only for a valid entry with a
clear alias bit, and F0 does the same for the four survivors. F0 adds the core
bonus to the last core's limit for every valid entry. F lets an alias write
back only when it starts a migration.

The tags do not travel down the stages. Every issued descriptor stays in the
lane's pending queue until F decides it, because a replay issues it again from
there, and the queue holds its tag beside its index and payload. L1 reads the
descriptor's own tag from the queue. The descriptor at F is always the oldest
in the queue, so F reads its tag from there, as it reads the payload, and
registers it into D0 (26 flip-flops a lane). D0 writes the entry with that
registered tag, and the snoop compares it with all eight queue entries, each
stage taking the result for its own descriptor. Descriptors issue in queue
order and a replay empties every stage, so the valid stages hold consecutive
queue entries, and a stage's entry is the issue pointer less the number of
valid stages from L1 up to and including it.

Each flow-table bank has a write buffer of eight entries, which drains when the
bank has no read. L0 counts the write-backs still in the pipeline against the
free space, and later reads are forwarded from the buffer. Four entries would
limit a lane to about 0.70 placements a cycle (DR2). Each buffer entry holds
the row, the last core, the domain and the tag.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tag storage of one lane
     - Bits each
     - Bits
   * - Pending queue, 8 entries
     - 26
     - 208
   * - Write buffer, 2 banks of 8 entries
     - 26
     - 416
   * - Tag of the write-back, D0
     - 26
     - 26
   * - Alias bit, stage registers L2, S1, S2, S3 and F0
     - 1
     - 5
   * - Alias bit, stage F
     - 1
     - 1
   * - Migration slot, parking word
     - 0
     - 0
   * - Total
     -
     - 656

Tag flip-flops and stagger groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress stage entries, the lane queues and the lane heads already hold the
tag in the RTL, and synthesis keeps those 468 flip-flops, but the floorplan
stage removes them because nothing reads them (3,229 unused instances in
all). The placed database of release 1.0 has none of them. With the 656 a lane
above, the tag rule adds 1,780 flip-flops to the release's 9,569 (18.6%),
11,349 in all.

The change is an ECO that leaves every flip-flop of release 1.0 in its stagger
group and every chain as it is up to its last cell. The ECO hangs each new
flip-flop on a leaf of the clock tree of the group below and appends it to one
of that group's eight chains. Each group takes its new flip-flops in its own
band, except the ingress port registers of the tag, which stay at the west
pins (see below).

.. list-table::
   :header-rows: 1
   :widths: 50 20 15 15

   * - New flip-flops
     - Module
     - Count
     - Group
   * - Write buffer, lane 0, and the alias bit at L2 of lane 0
     - ``flow_table``
     - 417
     - 0
   * - Lane head, lane 1
     - ``ingress``
     - 26
     - 0
   * - Ingress stage entries (port registers) and lane queues
     - ``ingress``
     - 416
     - 1
   * - Lane head, lane 0
     - ``ingress``
     - 26
     - 1
   * - Pending queues of both lanes, and the tag of the write-back of lane 0
     - ``flow_table``
     - 442
     - 2
   * - Alias bits S1 to F0 and F of lane 0
     - ``flow_table``, ``final_select``
     - 5
     - 2
   * - Write buffer, tag of the write-back and alias bits, lane 1
     - ``flow_table``, ``final_select``
     - 448
     - 3
   * - Total
     -
     - 1,780
     -

Three things fix this split. The write-buffer tags drive the tag inputs of
their lane's flow-table macros, so they must share the macros' clock leaf (see
*Hold buffers at the macros*), which is in group 0 for lane 0 and in group 3
for lane 1. The tags of a pending-queue entry get a clone of the entry's clock
gate and form a cluster of their own, and every other new flip-flop is
ungated, so these can join any group. The chains then decide the rest, because
32 chains within 2% let one group take at most about 480 of the 1,780. With the
lane 0 write buffer and the ingress port registers both in group 0, that group
would take 520, and its chains would be 364 long against 351 in the others,
3.7% apart. The ingress port registers of the tag therefore take the clock of
group 1, from a leaf at the west edge. The same key bits also feed the index
hash into the port registers of group 0, so in shift mode ``ing0_data[63:38]``
and ``ing1_data[63:38]`` are timed against the clock of group 1, which leaves
7.5 ns to the registers of group 0 (see *Port budgets*).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Group
     - Release 1.0
     - New
     - Total
     - Share
     - Chain lengths
   * - 0
     - 2,392
     - 443
     - 2,835
     - 24.98%
     - 354 to 355
   * - 1
     - 2,392
     - 442
     - 2,834
     - 24.97%
     - 354 to 355
   * - 2
     - 2,392
     - 447
     - 2,839
     - 25.02%
     - 354 to 355
   * - 3
     - 2,393
     - 448
     - 2,841
     - 25.03%
     - 355 to 356

Each group must hold 2,611 to 3,064 of the 11,349 flip-flops (25% plus or
minus 2%). Group 2 includes the two synchronizer flip-flops, which are in no
chain. Each chain takes 55 or 56 of the new flip-flops, and the 32 chains are
then 354 to 356 long, 0.6% apart against the limit of 2%. If the ECO cannot
place or clock the new flip-flops this way, the change cannot be an ECO and
needs a new implementation run from the scan stitch.

Registers outside the table
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The patched synthesis also gives four ungated registers names that the release
does not have (``waiting`` in each ``final_select`` and ``stage_entry[19]`` in
each ``flow_table``), so the ECO places 1,784 flip-flops, not 1,780.
``flow/eco_tag_scan.tcl`` gives each register that the table does not list to
the group with the fewest new flip-flops at that point. Groups 0 and 1 then
take two each (445 and 444 new), every chain still takes 55 or 56 new cells,
and the chains stay 354 to 356 long. The script names each such register in its
output.

Clocking the new flip-flops
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The new flip-flops are placed beside their logic, so most of them lie away from
the leaves of their group's tree. Hung on the nearest existing leaf, they sat 59
to 131 um from its buffer on average (up to 310 um). The ECO therefore gives them
new leaves. Each group's new ungated flip-flops are split into clusters of at most
16 (the release's median leaf fanout), and each cluster gets a copy of the
nearest release leaf of its group (same master, on the same parent net) at its
centre. A new leaf moves to another parent of the same level when its own parent
would exceed the release's largest parent fanout.

Each pending-queue entry's 26 tags get a clone of the entry's gate in group 2,
with a root buffer and one or two leaf buffers, as the release's gated trees
have. A clone with no ungated tap of group 2 within 60 um (every clone of lane 0
and entries 4 to 7 of lane 1) takes its clock from a repeated branch off a higher
level of group 2's tree, because the tree of group 2 lies east of x = 149 um and
lane 0's tags lie near x = 15 um. On placement estimates at the slow corner the
tags of lane 1 then arrive 9 to 31 ps after the median of group 2's release
flip-flops (589 ps), and those of lane 0 35 to 51 ps after it. Unbuffered clones
on a leaf had given 170 to 330 ps. The rest is left to hold repair.

Credits and the credit turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core is eligible for a new choice when it is enabled and has enough credits.
With 32 tree leaves a core is chosen by one lane only. Each lane searches its
own half of the cores, and a flow's last core and its migration target come
from the decisions of the flow's own lane, starting from a flow table that is
cleared after reset. A lane therefore needs one credit, and ``core_state``
updates each core for at most one winner a cycle.

Above 32 leaves the two searches overlap on cores ``64 - TREE_LEAVES`` to
``TREE_LEAVES - 1``, and both lanes can choose one of these shared cores in the
same cycle. ``core_state`` then also builds the update for two winners and a
registered turn bit, which decides how many credits are enough on a shared core.
The lane that holds the turn needs one credit and the other lane needs two, so
both lanes can take the same core in one cycle without overdrawing it. On a
core that one lane alone searches, that lane needs one credit whatever the
turn, and ``eligible_spare`` equals ``eligible`` there. ``final_select``
registers a shared flag beside each candidate and beside the release target.

The turn passes to the other lane every cycle, unless the holder waits for the
last credit of a shared core. ``final_select`` raises ``lane_stuck`` when its
descriptor at F fails for lack of credit, keeps it up until that descriptor is
back at F, and raises it while a released descriptor waits for the credit of a
shared target. A descriptor fails for lack of credit only when no candidate is
eligible. It then counts when its last core is shared and enabled and short of
credit. It also counts when another shared enabled candidate is short of credit,
or when the search found no live leaf and passed over a shared enabled core for
want of credit, but for a flow that must move only while a migration slot is
free and the parking queue has room. For the search case ``final_select``
registers two flags beside ``eligible``, an enabled shared core with no credit
and one with at most one credit. It takes the flag that matches the turn at S1,
as the leaf liveness does, and carries it to F0 beside the tree. A failure for
any other reason (dispatch back-pressure, no enabled core, a core that the lane
alone searches, no free slot, a full parking queue) passes the turn, because
holding it would only keep the other lane from the shared cores that have one
credit. A lane that waits for the credit of a shared core keeps the turn until
it gets one, and neither lane can starve on a core with a single credit.

The leaf liveness of the search follows the turn. ``core_state`` registers
``eligible_spare`` (enabled, and on a shared core two credits or more) beside
``eligible``, and a lane's leaves count a shared core with one credit only
while the lane holds the turn.
Without that, a core with one credit that F then refuses to the lane without
the turn could win its group of 16 and hide every eligible core of the group.
The turn is read at S1 and may have moved by the time the descriptor reaches F,
where the credit check is exact.

After reset every core has zero credits. A configuration write of a core's
queue size loads its credits with that size. Software must write it only once
the core has finished all earlier work, because credits already held by that
work are not counted.

Migration
~~~~~~~~~

When a flow must leave its last core, it takes one of the lane's four migration
slots, if one is free. The slot records the flow index, the target core and the
number of parked descriptors. The descriptor and every later descriptor of the
index, whatever its tag, are parked in the lane's parking queue (64 entries).
The head of the queue is released when its index's in-flight count is zero, or
when an earlier descriptor of the same migration has already gone to the
target. A released descriptor takes F in a cycle without a new descriptor
there. While parking offers a release and every stage from L1 to F is full, L0
issues nothing, so such a gap reaches F within a few cycles. A slot frees in
the F cycle that releases its last parked descriptor, and the entry then holds
the target as its last core.

The write-back of the descriptor that starts a migration already holds the
target and that descriptor's tag, and the slot compare hides the entry from
every descriptor of the index until the slot frees. The slot therefore holds no
tag, a release writes no entry, and the descriptors parked behind the first one
write nothing, whatever their tag. An alias that arrives while its index
migrates is parked and goes to the target like any descriptor of the index.

The enable mask only removes a core from new choices. A released descriptor
goes to its migration's target even if the target has been disabled since, as
soon as the target has the credits that the lane needs. The parking queue
therefore cannot be blocked by a configuration write.

A descriptor that F can neither place nor park is dropped at F together with
every younger descriptor of the lane, and L0 issues them again from the oldest
(replay), each with a fresh read at L1. F is empty until the replayed
descriptor returns, so released parked descriptors still pass F, slots keep
freeing and the waiting descriptor is retried (DR4).

In-flight counts
~~~~~~~~~~~~~~~~

A lane dispatches at most once a cycle into its own four banks. The increment
is applied at D0 without a queue and has priority for the bank. Completions
wait in a queue per stream and take a bank in a cycle without an increment.
When a queue is full, ``cpl*_ready`` is lowered. The release check reads the
count through the same forwarding as the read-modify-write, so it never misses
a dispatch. In-flight counts, depth and credits stop at zero and at their
maximum.

Protocol models
~~~~~~~~~~~~~~~

The migration protocol is checked by two Murphi models, which you run with
``make model`` (outside CI). In both, two keys alias on one flow index. Both
check ownership (an index's work is on at most one core, whatever its tags),
data (no descriptor lost or duplicated, and each entry holds the tag of the
descriptor that last placed its index or started its migration), order (per
flow index, and so per key) and deadlock (from every state the lane and
parking queues can empty). The pipeline model also checks that the descriptor
at F carries the core and the alias bit of the last write-back of its index.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Model
     - Size
     - Left out
   * - Messages
     - Two flow indexes, the first with three descriptors of two aliasing keys in any order and the second with two descriptors of one key, two cores with queues of two, one slot, two parking entries, the other lane as a competitor for credits (2.0 million states, about 2 minutes on three threads)
     - Scores (the last core's limit and the scores of a migration target), a third descriptor of the second index, reset and epoch, ``accept``, configuration other than a core disable
   * - Pipeline
     - One lane cycle by cycle as the RTL runs it: issue at L0 from the lane queue or the replay queue, L1 to F0 with the alias bit, F and D0 with the registered tag, the release path from the parking offer to F, two flow indexes in one bank with a three-entry write buffer that holds the tag, the first index with three descriptors of two aliasing keys and the second with two of one key, filler work of other flows in the other bank that may arrive in every cycle, one slot, two parking entries, a completion queue of two (2.8 million states, about 3.3 minutes on three threads)
     - D1, scores (the last core's limit and the scores of a migration target), the domain and the owner's write-back when a write of ``CORE[L]`` changes it, a second key on the second index and a third descriptor of it, credits and the credit turn, dispatch back-pressure, the exact latency of the parking head and of the in-flight check, reset

Both models leave the scores free. The verifier lets the owner and an alias
each stay or move whenever the last core and another core are eligible, which
the shared limit of the last core allows for some loads. So the models check
what the tag writes and how it reaches F, and the reference model below checks
the scores. The models settled these rules. The pipeline model follows the
RTL's rule for releases, and what neither model covers is marked below:

* A released parked descriptor takes stage F only in a cycle without a new
  descriptor there. While parking offers a release and every stage from L1 to
  F holds a descriptor, L0 issues nothing, so a gap reaches F. The pipeline
  model checks that a release offered by parking (``release_valid``) takes F at
  most 9 cycles later, whatever the lane queue offers, a new descriptor in
  every cycle included; 9 is reached. It leaves out credits: a release that
  finds its target without the lane's credits in its gap waits for a later
  gap, and new work of the lane may take the target's credits in the cycles
  between. That the release then gets its credits in some gap is not proven
  (the message model's release holds the lane's dispatch instead, which the RTL
  does not do). Above 32 tree leaves, where the credit turn is built, the lane
  keeps the turn in a cycle in which its release waits at an empty F.
* A descriptor that F can neither dispatch nor park is dropped with every
  younger one, and the lane issues them again from the oldest (replay), with a
  fresh read at L1. F is empty until the replayed descriptor returns, so
  releases pass a waiting descriptor (DR4).
* A release and a park are never decided in the same cycle, because a release
  takes F only in a cycle without a new descriptor. A parked descriptor is
  counted under its slot at F, so the slot stays held until that descriptor
  has been released, and a slot frees when its last parked descriptor is
  released.
* A new flow with no eligible core waits, as in rule 5 of the decision.
* Every descriptor with a valid entry is held to the last core's load plus the
  core bonus and the hysteresis (not modelled, since the scores are free). The
  entry takes a tag only at a new entry and at a migration start, the tag of
  the descriptor decided. A stay, of the owner or of an alias, a park, a
  release and the free of a slot write none.
* Rule 1 parks every descriptor of a migrating index, whatever its tag, and a
  descriptor whose valid entry holds another tag is decided against that
  entry's last core, never placed as a new flow.
* The write-back at a migration start already holds the target as last core
  and the starting descriptor's tag. Stage F takes the migration state from
  the slot compare alone, and no other descriptor of the migration writes the
  entry.
* F reads the tag of its descriptor from the oldest pending entry and
  registers it into D0, which writes the entry with it.
* Only the D0 write-back is snooped, into L1 to S3, and each younger
  descriptor of its index sets its alias bit from the written tag. The snoop
  wins over the L1 read of the same cycle, and the L1 read forwards a pending
  write-back from the buffer with its tag. The spacing of three cycles at L0
  keeps every descriptor at S3 or earlier when the write-back of the one
  before it arrives (see *Entry state at F*).
* A write buffer drains only in a cycle without a read of its bank, and a
  write-back to a queued row overwrites that entry. L0 issues into a bank only
  while the buffer entries and the bank's descriptors from L1 to D0, counted a
  cycle earlier, leave room. Releases neither write an entry nor reserve
  buffer space.
* The dispatch increment is applied at D0 ahead of queued completions, and the
  release check sees it through forwarding.
* At ingress the older of the two stream heads is served first, and a blocked
  head bound for a lane is never passed by a later word bound for the same lane.

Each counterexample that the models found with a rule taken out is a directed
case of the testbench: a second descriptor of a new flow between one and ten
cycles behind the first (the snoop at L0 and the buffer forwarding), a lane
whose slots are all taken while a parked descriptor waits (DR4), a migration
whose target is disabled, one flow on both ingress streams while its lane
queue is full, and three parked descriptors released while both ingress
streams keep their lane full (``+test=disable``, case R1: the first leaves 22
cycles after its flow's completion and all three within 38; the bench allows
40 and 80, and without the gap at L0 they still wait 259 and over 400 cycles).

The tag rule adds the cases below. *Dromore-LBS models* (section
Counterexamples) gives each in full, with the figures that tell the rule from
the broken one. They use lane 0 with only cores 0 and 16 enabled, in one cache
domain, queue size 8, credit weight 1, depth weight 8, core bonus 16 and
domain bonus 16, and completions held. Keys A and B share index i, and key C
has index j in the same bank. Cycles count ingress transfers on one stream.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Case
     - Rule taken out
     - Descriptors and expected outcome
   * - C7
     - Tag in the snoop
     - Hysteresis 0. A0 at cycle 0, B0 at 3. B0 goes to core 0 at once.
   * - C8
     - Tag in the forwarding
     - Hysteresis 0. C0 at cycle 0, C1 at 8. C1 starts a migration to core 16 and leaves after C0 completes.
   * - C9
     - Tag registered at F
     - Hysteresis 0. C0 at cycle 0, A0 at 1, then A0's completion returned and C1 sent. A0 goes to core 16, and C1 starts a migration to core 16 and leaves after C0 completes.
   * - C10
     - No write at a stay
     - Hysteresis 8. A0 at cycle 0, B0 at 3, A1 at 6. A0 and B0 go to core 0, and A1 starts a migration to core 16.
   * - C11
     - Snoop of the write-back only
     - As C10.
   * - C12
     - No write at a release
     - Hysteresis 8. A0 at cycle 0, A1 at 3 (starts a migration to core 16), B0 while A1 is parked, then A0's completion returned and A2 sent after B0 has left. A1 and B0 go to core 16 in that order, and A2 starts a migration to core 0.
   * - C13
     - Spacing of three cycles at L0
     - Hysteresis 0. A0 and B0 back to back. B0 goes to core 0.
   * - C14
     - Rule 1 whatever the tag
     - A0 at cycle 0, then core 0 disabled, B0 and A1. B0 starts a migration to core 16, and A1 leaves after it once A0 completes.
   * - C15
     - No free placement of an alias
     - Hysteresis 0. A0 at cycle 0, B0 at 3. B0 goes to core 0.

Reference model
~~~~~~~~~~~~~~~

The Python reference model applies the placement rules, the tag rule
included, to the uniform workload: two streams at full rate, flow keys drawn at
random from a fixed set, and single-port banks in which every descriptor reads
and writes its entry. The uniform workload of the throughput target is the
testbench's ``+test=workload`` run, with 1,024 flow keys, of which about 12%
share a flow index with another key. The model's default of 4,096 keys, of
which about 39% share one, is the harder case for the tag rule, and the model
runs both. The figures below are the sustained placements a cycle for each
write-buffer depth, from these commands:

.. code-block:: text

   python3 model/run_model.py throughput
   python3 model/run_model.py throughput --flows 1024
   python3 model/run_model.py throughput --hysteresis 2047

.. list-table::
   :header-rows: 1

   * - Buffer depth
     - 4,096 flows
     - 1,024 flows
     - Without migrations (4,096 flows, hysteresis 2047)
   * - 4
     - 1.017
     - 1.019
     - 1.019
   * - 6
     - 1.410
     - 1.408
     - 1.425
   * - 8
     - 1.544
     - 1.539
     - 1.590
   * - 12
     - 1.603
     - 1.598
     - 1.705

Eight entries meet the goal of 1.5 by about 3% with either flow count. Seeds 2
and 3 (``--seed``) give 1.552 and 1.551 with 4,096 flows and 1.543 and 1.532
with 1,024, so
the testbench's workload run is the figure that counts. The model does not
reproduce the 1.41 that the plan's review gives for four entries, because it
charges each descriptor a read and a write-back in its own bank.

At depth 8 with 4,096 flows, 13,468 of the 64,883 descriptors of the run (21%)
are aliases decided under rules 3 and 4, and 60 of its 1,974 migrations are
started by an alias. With 1,024 flows the figures are 5,031 of 64,715 (8%) and
3 of 1,926. Every migration makes one write-back, an alias's included, so the
write-backs of a run are its new entries and its migrations (5,189 and 2,869).
The same commands with the model of release 1.0 give 1.532 and 1.538 at depth
8, with 2,106 and 1,941 migrations. Release 1.0 scores an alias as the owner,
so the domain bonus of the other cores in its last core's domain makes it move
more readily. The tag rule therefore makes no more migrations, and no more
write-backs, than release 1.0 on this workload, within the spread of the seeds
(1,974 to 2,143 migrations with 4,096 flows). The model charges every
descriptor a write-back in any case, so its bank load does not depend on them.
Without migrations the tag has no effect, and the last column is that of
release 1.0.

Clocks and modes
----------------

The RTL has one clock, ``clk``. In shift mode each stagger group is clocked by
its own copy of the 100 MHz test clock. A mux in front of each group's clock
tree selects ``clk`` or the group's shift clock.

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - Mode
     - Clocks
     - Held inputs
     - Purpose
   * - func
     - ``clk``, 1.111 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Operation
   * - shift
     - ``shift_clk0`` to ``shift_clk3``, 10 ns, rising at 0, 2.5, 5.0 and 7.5 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Scan load and unload
   * - capture
     - ``clk``, 1.111 ns
     - ``test_mode`` = 1, ``scan_en`` = 0
     - At-speed capture

Every mode is timed at SS (0.63 V, 100 C) for setup and at FF for hold. Setup
uncertainty is 33 ps and hold uncertainty 8 ps on every clock. OCV is 5% on
cells and nets and 10% on the macros. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

Reset
-----

``rst_n`` is synchronized on assertion as well as on release, so the block sees
both on ``clk`` edges and no output ever changes inside a neighbour's sampling
window. The reset passes five register stages, and the *Reset* section of the
interface document gives the edge at which each one acts. The two-stage
synchronizer takes two edges. Its first stage can go metastable on the first
edge and resolve late, and then the synchronizer takes three edges and every
stage after it acts one edge later than given here. The port stage follows on
the third edge and clears ``cpl*_ready``, which it gates directly. The
``ing*_ready`` and ``dsp*_valid`` output registers are loaded from it and are
cleared on the fourth edge. A transfer can still complete at the edge where its
ready or valid output is cleared, and none completes after it. Two registered
distribution stages then carry the reset across the die, and by the seventh
edge every register that reset clears has acted on it. The reset is
synchronous, because ASAP7 scan flops have no reset pin.

You must hold ``rst_n`` low for at least 8 cycles of ``clk``. A pulse of that
length is still low at edge 7, so every register has been cleared before the
release enters the synchronizer. The eighth cycle covers the uncertainty of
sampling the asynchronous release. The release follows the same path, and the
ready outputs stay low until the clear that follows it has finished, so no
transfer is accepted while any part of the block is in reset.

After the release the block clears the flow table (2,048 cycles) and the
in-flight banks, and inverts its epoch bit. Every configuration register returns to its reset value, so
no core is enabled, every core has zero credits and ``accept`` is 0. While
``accept`` is 0, work descriptors and returns are taken from the ports, dropped
and counted in ``DROPPED``. Software sets ``accept`` only after all work from
before the reset has returned. Waiting for that, rather than trusting the epoch
bit alone, means that a return from two resets back cannot pass the one-bit
epoch check.

The clear writes every flow-table entry with its valid bit and tag at zero. No
key can match an invalid entry, so a key whose tag is zero is placed as a new
flow like any other, and the first descriptor of each index after the reset
takes the entry with its own tag. The pending queues and the write buffers are
emptied through their pointers, so a write-back that had not yet reached its
bank is lost with its tag, and the clear overwrites its row in any case. Their
tag registers, the tag of the write-back at D0 and the alias bits are not
reset, because each one is written before it is read.

In test mode the synchronizer is bypassed, so the tester controls the reset
directly. The two synchronizer flops are the only registers outside the scan
chains.

Scan and stagger groups
-----------------------

Scan is inserted by the flow. Flip-flops are replaced by ``SDFH`` cells after
floorplanning, and the two reset synchronizer stages stay plain. After the
timing-driven global placement a script forms clusters from the clock-tree leaves: a
clock gate with its registers, a macro with the registers that drive its inputs
(followed back through at most four gates), and the reset synchronizer.
Clusters that share a register are merged, which leaves 22 clusters of more
than one flop in run 9, the largest of 492 flops. Every other flop is a cluster
of its own.

The clusters are sorted by the x coordinate of their centre and cut into four
stagger groups from west to east, so that each group is a band of the core. The
single ungated flops nearest each cut are then moved across it until every
group holds a quarter of the flops (2,392 or 2,393 of 9,569 in run 9). No
cluster has to be split, so stitching clones no clock gate. The cut must come
after the timing-driven placement, which starts again from the core centre: in
run 8 it came before, and every group ended up spread over the whole core
width.

Each group has eight chains, 32 in all. A group's scan flops are sorted by
height and cut into eight bands of equal count, and each band is threaded in
rows 4 um high whose direction alternates. A chain therefore passes only
registers of its own group, and the lengths differ by at most one flop (298 to
300). In shift mode a path between groups is then a functional path only, with
a setup window of at least 2.5 ns. ``SDFH`` has only an inverted output, so a
chain inverts at each stage, and the shift simulation expects it. Each chain
ends in an AND gate at ``scan_out`` whose other input is ``test_mode``, so the
port stays at 0 in functional mode instead of showing an unreset flop. Clock gates are ICG cells behind a wrapper,
with their test enable on ``scan_en``.

Each group clock comes from an ``AO22x2`` cell that passes ``clk`` or the
group's shift clock, selected by ``test_mode`` and ``scan_en`` through one AND
and one NAND cell, because the library has no clock mux. The six cells stand
fixed in the first rows east of the flow-table macros, under the south clock
pins. Every sequential element, macros included, has a clock in every mode.
The flow writes the chain and stagger-group map as ``scan_map.json`` (see the
integration notes).

Clock trees
-----------

The tree builder makes one tree below each group clock mux and one below each
clock gate. It works to a plan taken from the group sizes and the core. A group
is a band about 54 um wide and 250 um high with about 2,400 flops, so leaf
clusters hold up to 16 flops within 30 um, about 10 fF of clock pins and 40 um
of wire, which a ``BUFx4`` drives at about 20 ps of slew at TT against the
60 ps limit. The trunks get a buffer every 40 um. The tree builder puts the
clock gates on a tree of their own, and they are clustered four at a time
within 30 um (its default of 333 um left four flow-table clock gates of run 8
100 um from their buffer, at 465 ps of slew). Before it runs, every macro clock
pin is disconnected. After it,
each macro is hung on the leaf net of its anchor, the ungated driving register
nearest the macro's clock pin, so that the macro and its drivers see one clock
arrival. The script then measures the mean late arrival at each group's
registers and adds ``BUFx4`` delay stages at the roots of the early groups until
the four means lie within 10 ps, because functional paths cross between groups
in the func and capture modes. Clock wires are estimated on M5, where the trees
are routed (M5 to M7), at its 19 ohm/um in place of the platform's default of
51.

A clock pin that is still over 50 ps of slew at the slow corner with estimated
wires then gets a buffer of its own, and ``flow/clock_report.tcl`` reports each
group's clock arrival, skew and worst clock-pin slew at TT after the tree, on
estimated wires. On the routed block sign-off's clock checks judge the same
figures.

The port budgets count from the mean clock arrival at the registers, which is
only known once the tree exists. The post-tree script therefore reads the flow
constraints again with the tree marked as built, and repairs setup and hold
only after that.

Floorplan
---------

.. code-block:: text

                          north: cpl0, cpl1
      +--------------------------------------------------------------+
      | IF0 IF1 | PK0 IF2 | IF3 IF4 | IF5 PK1 | IF6 IF7               |
      | five facing pairs of 128x64 macros across the whole width,   |
      | 18 to 20 um pin channels with drivers and hold buffers       |
      +--------------------------------------------------------------+
      |        row separation, at least 14 um                        |
      +-----+------+----+------+------+----+------+------------------+
  W   | ing | FT0  |    | FT1  | FT2  |    | FT3  | core_state,      |  E
  ing | ress| MY   | ch | R0   | MY   | ch | R0   | score_lane x 2,  | dsp
  0,1 | and |      | 15 |      |      | 15 |      | final_select x 2 | 0,1
      | hash|      | um |      |      | um |      | about 65 x 180   |
      +-----+------+----+------+------+----+------+------------------+
                    south: clk, rst_n, shift clocks, scan

The core is about 205 um wide and 215 um high. Data flows from west to east.
A band about 20 um wide along the west edge holds the ingress registers, the
hash and the lane queues. The four flow-table macros stand on the south core
edge as two facing pairs, lane 0 to the west of lane 1. The flow-table logic of
each lane sits in the 15 um channel between its pair's pin edges. FT1 and FT2
abut back to back.

The ten small macros run along the north edge from the west core edge to the
east one, as five facing pairs with 18 to 20 um channels for their pins,
driving registers and hold buffers. Spreading them over the whole width
spreads their 20 mW. Lane 0 takes the west half and lane 1 the east half, and
each parking buffer stands in the middle of its lane's four in-flight banks,
because the parked head's flow index selects the in-flight bank to read in the
same cycle. With both parking buffers at the east end, that path missed setup
by 5.3 ps over 110 um (run 8). A gap of at least 14 um separates the two macro rows, so
that the rows in it get taps.

The scoring logic, the per-core registers and stages F0 and F fill one
macro-free region in the east. No macro divides a comparator tree, and the
dispatch registers sit on the east edge. Macro pins are on M4 along one long
edge, and M5 to M7 route over the macros. Signals use M1 to M7 only.

Pins follow the data flow: ingress on the west edge, dispatch on the east edge,
completion returns on the north edge, and clocks, reset, test and scan on the
south edge (scan in the east half).

Power grid
----------

VDD and VSS run as M1 and M2 rails, with straps on M5, M6 and M7, and as a mesh
on M8 and M9 that is fed from the bumps. The bumps form a 50 um checkerboard
of VDD and VSS over the block, and each bump feeds the M9 straps under its 16 um
pad. The grid is designed for the IR target in *IR drop* below, and its drop is
estimated with the flow's own analysis at the floorplan stage, before
placement.

The peak functional load is the second phase of the ``+test=workload`` run.
Both lanes place every cycle, with flows chosen to alternate lanes and banks,
every bank does a read-modify-write, and both completion streams are busy. The
bench prints ``peak_start_ns`` and ``peak_end_ns`` around that window, and
sign-off takes the power from it. The shift load is measured on the final
netlist by the shift simulation, which must show that it is the smaller of the
two.

Sizes and margins
-----------------

The figures in this section are budgets, derived from the sizes above and from the
kit's libraries. Those marked as estimates rest on the typical-only macro
models. You will find the measured results in ``runs/``.

Core area
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Area (um2)
   * - Flow-table macros, 4 x 20.33 x 166.6 um
     - 3,387 each
     - 13,548
   * - Small macros, 10 x 8.36 x 33.6 um
     - 281 each
     - 2,809
   * - All macros
     -
     - 16,357
   * - Core, 205 x 215 um
     -
     - 44,075
   * - Cells and macros at 56% of the core
     -
     - 24,682
   * - Left for standard cells
     -
     - 8,325

Utilization counts standard cells and macros over the core area. The macros
take 37% of the core, which leaves about 8,300 um2 for standard cells after
scan, clock tree and repair. That is about 0.17 um2 a cell at 50,000 cells. For
comparison, ``SDFHx1`` is 0.36 um2 and ``NAND2xp5`` 0.058 um2.

The height follows from the macro rows. The flow-table macros are 166.6 um
tall, the gap is at least 14 um and the small macros are 33.6 um tall, which
gives 214.2 um, so the core is at least 215 um high. The width follows from
the south row. The ingress band (20 um), four flow-table macros (81.3 um) and
two pin channels (30 um) take 131 um, which leaves about 74 um for the east
region and the dispatch registers. The aspect ratio is 215 / 205 = 1.05,
within the allowed 1.0 to 1.3. The exact outline is set from the measured cell
area at the first routed pass, keeping the height of at least 215 um.

Latency
~~~~~~~

Ingress to dispatch takes 13 cycles without contention, against a limit of 14.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Cycles
     - Reason
   * - I0 to I2
     - 3
     - Port register, hash, steering
   * - L0 to L2
     - 3
     - Bank check, SRAM read, tag compare
   * - S1 to S3
     - 3
     - Leaf scores and two tree stages
   * - F0 and F
     - 2
     - Stage F split (DR9)
   * - D0 and D1
     - 2
     - Write-back and port register
   * - Total
     - 13
     -

The spare cycle is kept for a further register stage, should placed timing show
that the tree or a port path needs one. The bench reports the figure as
``idle_latency_cycles`` in the ``+test=latency`` run.

Comparator tree and stage F
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop through F must fit one cycle without SLVT cells, because it may hold
up to a quarter of the cells and SLVT is limited to 25% of all cells. The
budget below is for LVT at SS. The flop figures are those of ``SDFHx1`` in the
kit's SS library, and a two-input gate with a typical load takes 13 to 19 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period
     - 1,111
   * - Setup uncertainty
     - 33
   * - Clock to output and setup of the flops
     - 105
   * - Skew between the per-core registers and the F registers
     - 30
   * - 5% OCV on the data path
     - 45
   * - Left for logic and wire
     - 898

Stage F contains the selection of a precomputed credit check by the
registered count of the previous winners (about 30 ps), the five-way compare
with the hysteresis (about 350 ps), and the decode and broadcast of the winner
to the 64 depth and credit registers, with their saturating update (about
300 ps). That is about 680 ps against 898 ps. Before the split the same loop
also held five 64-to-1 selects across the east region and came to about
1,100 ps with the overheads included, or about 1.39 ns in RVT (DR9).

Each tree stage (S2 and S3) reduces by four in two levels of compare and select
on a 12-bit rank (a live bit above the score), roughly 350 ps of logic, plus up to about 100 ps of buffered wire across
the 65 x 180 um region. The region contains no macro, so no tree path has to
detour around one.

The trial netlist is accepted when placed timing at SS in the func mode, with
scan flops, clock gates, OCV and uncertainty in, misses the period by no more
than 5% (a worst negative slack no worse than -55 ps). The rest is closed in
the clock tree and repair stages. The SLVT share is checked by the project's own
script.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the larger of the peak functional load
and the shift load. Static drop is linear in current, so the limit at the
measured load is 3% / 1.25 = 2.4%, and that is the figure sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Load (estimate)
     - mW
   * - Flow-table macros, 4 x 6 mW
     - 24
   * - Small macros, 10 x 2 mW
     - 20
   * - Standard cells at peak
     - 20
   * - Total
     - 64

Over 205 x 215 um this is about 1.5 W/mm2, or about 91 mA at 0.7 V. With a
checkerboard on a 50 um grid, bumps of one rail are 71 um apart and the
farthest point from a rail's bumps is 50 um away (under a bump of the other
rail). About nine bumps of each rail stand over the block, depending on its
offset to the bump grid, so each carries 10 to 12 mA.

At 0.7 V, 2.4% is 16.8 mV per rail. It is shared between the levels of the
grid as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Level
     - mV
   * - M8 and M9 mesh, bump to farthest point
     - 6
   * - M5 to M7 straps and their vias
     - 5
   * - M1 and M2 rails and the via stacks to M5
     - 2
   * - Margin for the north macro row
     - 3.8

A VDD rail of the cell rows carries about 1.1 uA per um, because it serves the
rows on both sides of it. With M1 and M2 in parallel (about 28 ohm per um in
the kit's RC table) and M5 straps every 2 to 3 um, a rail segment drops well
under 0.1 mV, so the rail share is mostly via resistance. The mesh is the
significant term. Treating each bump as feeding a uniformly loaded disk of the
same area (40 um radius) from a 16 um pad, the drop to the edge is about
1.8 mA times the effective sheet resistance of the mesh. A 6 mV share then needs
an effective sheet resistance of at most about 3.3 ohm per square. At about
0.4 ohm per square per layer (the kit's figure for M6 and M7, assumed for M8 and
M9 as well), the straps of each rail must cover about 12% of the block in each
direction. This is the design intent for the M8 and M9 straps, and the M9
straps are aligned with the bump pads.

The north row draws 20 mW over about 205 x 34 um, or about 2.9 W/mm2, twice the
average. The spare 3.8 mV is held for it. The grid is confirmed by the flow's
own drop estimate at the floorplan stage and then by sign-off.

Hold buffers at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 10% of the cell area, or about 830 um2. The macros
have 1,008 timed inputs: 52 on each flow-table macro (39 data, 11 address, chip
enable, write enable) and 80 on each small macro (64 data, two 7-bit addresses,
two enables). The write mask of the small macros is tied off, because every
write stores a whole word.

Each macro's clock pins are taken off the tree before clock tree synthesis and
hung on the leaf that clocks its driving registers, which are placed at its pin
edge. At FF the driver gives about 28 ps of clock to output. The macro asks for
55 ps of hold after the 10% derate, plus 8 ps of uncertainty and about 10 ps of
skew on a shared leaf. The gap of about 45 ps takes about four ``BUFx2`` cells
(11 ps and 0.073 um2 each at FF), and the budget allows five. These figures are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro clock
     - Buffers an input
     - Area (um2)
     - Share of cell area
   * - Shared macro tree, 165 ps spread
     - 12 to 15
     - 880 to 1,100
     - 11 to 13%
   * - Leaf of the drivers
     - 5
     - 370
     - 4.4%

The remaining 460 um2 is left for hold on scan paths and port paths at the fast
corner. The area is checked by the project's hold-buffer area script.

Port budgets
~~~~~~~~~~~~

Every port has a register beside it, and no port path crosses the die. A budget
applies to both directions of an interface, so a ready output has the budget of
its stream. The time left inside is the period less the external delay and the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - External (ps)
     - Inside (ps)
     - Edge
   * - ``ing*`` (west)
     - 500
     - 578
     - Ingress, with ``ing*_ready``
   * - ``cpl*`` (north)
     - 445
     - 633
     - Completion, with ``cpl*_ready``
   * - ``dsp*`` (east)
     - 555
     - 523
     - Dispatch, with ``dsp*_ready``
   * - ``scan_in``, ``scan_out`` (south)
     - 40% of the period
     - 60% less 33 ps
     - Against the clock that times them
   * - Every port in shift mode
     - 4,000
     - 5,967
     - Tester drives and strobes

In shift mode the tester drives or strobes each functional port against the
shift clock of one stagger group. Timed against the clock of the group before a
register's own, a port would have only the 2.5 ns between the two edges for its
4 ns budget. Each port therefore takes the group clock that leaves the widest
window to every register that it reaches through logic; every port has one that
leaves at least half a period. ``scripts/shift_port_groups.py`` chooses the
clocks from the flat netlist and the scan map and writes
``constraints/shift_port_groups.tcl``, which the shift-mode constraints read. The
flow writes the file again from the global placement and from the final
database, and stops if the committed one differs. ``rst_n`` changes only while
the clocks are stopped in test mode, as in capture mode, so in shift mode it has
a one-period bound and no hold check.

The dispatch budget is the tightest, because the core queues are far from the
block. The 523 ps inside covers the clock to output of the dispatch register
(about 65 ps at SS) and the wire to the east pins, which are at most a few
micrometres away.
