Dromore-LBS interface
=====================

Dromore-LBS receives work descriptors on two ingress streams, places each one on
one of 64 cores and sends it out on one of two dispatch streams. Completions and
credit returns from the cores arrive on two completion streams. Configuration
packets travel in-band on the ingress streams and are answered on the dispatch
streams. This document gives everything that can be seen at the ports, so that
the block can be verified from it alone.

All stream ports are synchronous to ``clk`` in the functional and capture modes.
A transfer takes place at a rising edge of ``clk`` at which both ``valid`` and
``ready`` of the stream are high. A sender must hold ``valid`` and the data
stable until the transfer. The block may raise or lower its own ``ready`` in any
cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, asynchronous to ``clk``
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - west
     - Ingress word valid
   * - ``ing0_data``, ``ing1_data``
     - in
     - 128
     - west
     - Ingress word
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - west
     - Ingress ready
   * - ``cpl0_valid``, ``cpl1_valid``
     - in
     - 1
     - north
     - Completion word valid
   * - ``cpl0_data``, ``cpl1_data``
     - in
     - 32
     - north
     - Completion or credit-return word
   * - ``cpl0_ready``, ``cpl1_ready``
     - out
     - 1
     - north
     - Completion ready
   * - ``dsp0_valid``, ``dsp1_valid``
     - out
     - 1
     - east
     - Dispatch word valid
   * - ``dsp0_data``, ``dsp1_data``
     - out
     - 128
     - east
     - Placed descriptor or configuration response
   * - ``dsp0_ready``, ``dsp1_ready``
     - in
     - 1
     - east
     - Dispatch ready
   * - ``shift_clk0`` to ``shift_clk3``
     - in
     - 1 each
     - south
     - Staggered 100 MHz scan shift clocks
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode, static during test
   * - ``scan_in``
     - in
     - 32
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - south
     - Scan chain outputs

In functional operation ``test_mode`` and ``scan_en`` must be low. The shift
clocks and ``scan_in`` are then ignored, and ``scan_out`` is held at 0.

Ingress word
------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - opcode
     - 0 work, 1 configuration write, 2 configuration read, 3 reserved
   * - 125:66
     - payload
     - 60 bits, carried unchanged to the dispatch word of a work descriptor
   * - 65:64
     - reserved
     - Ignored
   * - 63:0
     - key
     - Flow key of a work descriptor, ignored otherwise

In a configuration packet, payload bits 43:32 (``ing*_data[109:98]``) give the
register address and payload bits 31:0 (``ing*_data[97:66]``) the write data.
The other payload bits and the key are ignored.

Flow index, tag and lane
~~~~~~~~~~~~~~~~~~~~~~~~

The 64-bit key ``k`` is folded into a 13-bit flow index and a 26-bit tag:

.. code-block:: text

   index = k[12:0] ^ k[25:13] ^ k[38:26] ^ k[51:39] ^ {1'b0, k[63:52]}
   tag   = k[63:38]

Two keys with the same index and tag belong to one flow. Keys with the same
index and different tags are different flows (aliases) that share the index's
flow-table entry, its in-flight count and its migration slot. The entry holds
the tag of one flow at a time, its owner. Order, the last core and migration
are kept per index, so the ordering rules bind aliases to each other as they
bind the descriptors of one flow. The tag decides only where an index moves
and which flow owns the entry after the move. Index bit 12 selects the lane,
so every flow is handled by exactly one lane. Lane 0 dispatches on ``dsp0``
and lane 1 on ``dsp1``, whichever ingress stream carried the descriptor.

Dispatch word
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - opcode
     - 0 placement, 1 write response, 2 read response, 3 error response
   * - 125:66
     - payload
     - Placement: the ingress payload. Response: address in bits 43:32, data in bits 31:0, other bits zero
   * - 65:60
     - core
     - Chosen core (zero in a response)
   * - 59:57
     - domain
     - Cache domain of the chosen core at the time of the decision, and for a released descriptor the target's domain at its release (zero in a response)
   * - 56:44
     - index
     - Flow index (zero in a response)
   * - 43
     - epoch
     - The block's epoch bit
   * - 42:0
     - zero
     - Always zero

Completion word
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31
     - kind
     - 0 completion, 1 credit return
   * - 30
     - epoch
     - Epoch bit of the dispatches that this word answers
   * - 29:24
     - core
     - Core that sends the word
   * - 23:11
     - index
     - Flow index (completion only, ignored in a credit return)
   * - 10:7
     - count
     - Number of descriptors completed, or credits returned (0 has no effect)
   * - 6:0
     - reserved
     - Ignored

A completion says that ``count`` descriptors of flow ``index`` have finished on
``core``. It lowers the flow's in-flight count and the core's depth by
``count``. A credit return says that ``count`` entries of the core's queue have
been freed. It raises the core's credits by ``count``. A core sends both kinds
for every descriptor, usually at different times, and may combine several
descriptors in one word.

Placement
---------

Per-core state
~~~~~~~~~~~~~~

For each core ``c`` the block keeps:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - State
     - Bits
     - Rule
   * - ``depth[c]``
     - 8
     - Raised by each dispatch to ``c``, lowered by completions, stops at 0 and 255
   * - ``credits[c]``
     - 6
     - Lowered by each dispatch to ``c``, raised by credit returns, stops at 0 and 63, loaded by a write of ``CORE[c]``
   * - ``domain[c]``
     - 3
     - Cache domain, from ``CORE[c]``
   * - ``enable[c]``
     - 1
     - From ``ENABLE_LOW`` and ``ENABLE_HIGH``

Each flow index also has an in-flight count of 8 bits, raised by each dispatch
of the index and lowered by its completions, stopping at 0 and 255. One flow
index must never have more than 255 descriptors outstanding, because a count
held at 255 would reach zero early and could release a migration too soon.

Scores
~~~~~~

The load score of a core is

.. code-block:: text

   load[c] = max(0, 512 + credit_weight * credits[c] - depth_weight * min(depth[c], 63))

and the score of core ``c`` for the owner of its index's valid entry (a
descriptor with the entry's tag), with last core ``L`` in domain ``D`` (``D``
is the domain held in the entry, written with ``L`` and refreshed by the owner
under rule 3), is

.. code-block:: text

   score[c] = load[c] + core_bonus     if c == L
            = load[c] + domain_bonus   if c != L and domain[c] == D
            = load[c]                  otherwise

Where the index has no valid entry, and for an alias (a descriptor whose tag
differs from that of the valid entry), every core scores ``load[c]``. Whenever
the entry is valid, the last core is held against the limit

.. code-block:: text

   limit = load[L] + core_bonus + hysteresis

for the owner and an alias alike, because ``L`` served the index's last
dispatch and every flow of the index follows a move. For the owner the limit
equals ``score[L] + hysteresis``. Scores are 11 bits wide and never saturate,
and comparisons against the limit are made without overflow.

Eligibility and the credit turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core is eligible for a new choice by a lane when it is enabled and has enough
credits. A core that one lane alone searches (see Decision) needs one credit.
With 32 tree leaves that is every core. Above 32 leaves both lanes search cores
``64 - TREE_LEAVES`` to ``TREE_LEAVES - 1``, all 64 cores with 64 leaves, and a
credit turn decides for these shared cores. The lane that holds the turn needs
one credit on a shared core, the other lane needs two. So both lanes can choose
one shared core in the same cycle without overdrawing it, and either lane can
use its last credit when it holds the turn. After reset lane 0 holds the turn.

The turn passes to the other lane after every cycle, except while the holder
waits for the last credit of a shared core. The holder keeps the turn in a cycle
in which its descriptor at the decision stage can neither be dispatched nor
parked for lack of credit, in the cycles until that descriptor comes back to the
decision stage, and in a cycle in which its released parked descriptor waits for
the credit of a shared target. A descriptor lacks credit only when none of its
candidates is eligible and one of these holds:

* Its last core is shared and enabled and has fewer credits than the lane needs.
* Another candidate is shared and enabled and has fewer credits than the lane
  needs, or its search found no eligible core but passed over a shared enabled
  core for want of credit (none while the lane held the turn, fewer than two
  while it did not). For a flow that must leave its last core, this counts only
  while a migration slot is free and the parking queue has room.

A lane that waits for anything else passes the turn. That includes a dispatch
stream that is not ready, no enabled core, a core that only the waiting lane
searches, no free migration slot and a full parking queue. Each lane's core
search counts a shared core with a single credit only while that lane holds the
turn, because the lane without the turn cannot take it.

A released parked descriptor (see Migration) does not make a new choice. It goes
to its migration's target core once that core has the credits that the lane
needs, whether or not the core is still enabled.

Decision
~~~~~~~~

Each work descriptor is decided once, in ingress order within its flow index,
by the lane of its index. It sees the entry as every earlier descriptor of the
index left it, and it is an alias when that entry is valid and holds another
tag. The rules apply in this order:

1. If the flow index matches one of the lane's four migration slots, the
   descriptor is parked under that slot, whatever its tag.
2. Otherwise, if the index has no valid entry, the descriptor is dispatched to
   the eligible core with the highest score, and the entry becomes valid with
   the descriptor's tag, that core as its last core and the core's domain.
3. Otherwise, if the entry's last core ``L`` is eligible and no eligible core
   scores more than the limit, the descriptor is dispatched to ``L``. The
   entry is left as it was, tag included.
4. Otherwise, if a migration slot is free and some core is eligible, a migration
   starts. The slot takes the flow index and, as its target, the eligible core
   with the highest score, and the descriptor is parked under it. The entry
   takes the target as its last core, the target's domain and the descriptor's
   tag, so an alias that starts a migration takes the entry over.
5. Otherwise the descriptor waits, and the decision is made again in a later
   cycle. The lane accepts no new work for its decision stage while it waits,
   but keeps releasing parked descriptors.

A descriptor takes the entry only under rules 2 and 4. Under rule 3 the owner
also writes the current domain of ``L`` into the entry when a write of
``CORE[L]`` has changed it, and an alias writes nothing. Ties between equal
scores go to the lower core number. The core search uses load scores that may
be up to four cycles old, and the block may choose a core that is not the best
by current figures. It never chooses a core that is ineligible by current
figures, and a decision sees every earlier dispatch of either lane.

Each lane searches ``TREE_LEAVES`` cores (a parameter of the design, 32 in this
implementation): lane 0 searches cores 0 to ``TREE_LEAVES - 1`` and lane 1
cores ``64 - TREE_LEAVES`` to 63. With 32 leaves the two lanes search disjoint
halves, so every new choice and every migration target of a lane lies in its
own half, and a flow's last core, which is always considered, lies there too.
Above 32 leaves the searches overlap on cores ``64 - TREE_LEAVES`` to
``TREE_LEAVES - 1``, and with 64 leaves both lanes search every core.

Migration
~~~~~~~~~

A migration slot records the flow index, the target core and the number of
parked descriptors. Parked descriptors of a lane wait in one first-in first-out
parking queue of 64 entries. The head of the queue is released when its index's
in-flight count is zero, or when an earlier descriptor of the same migration has
already been dispatched to the target. A released descriptor is dispatched to
the slot's target ahead of new work. When the last parked descriptor of a slot
is dispatched, the slot frees, and the index's entry holds the target as its
last core and the tag of the descriptor that started the migration. The other
descriptors parked under the slot leave the entry unchanged, whatever their
tag. A descriptor that would be parked while the parking queue is full waits
as in rule 5.

Aliases
~~~~~~~

Take two flows A and B whose keys share one index, with A's tag in the entry
and ``L`` as its last core. The rules above give this behaviour:

* A descriptor of B stays with the index as a descriptor of A would. It goes to
  ``L`` while ``L`` is eligible and no eligible core has a load score above
  ``load[L] + core_bonus + hysteresis``. The only difference from A is that
  the other cores of ``L``'s domain get no domain bonus against ``L``.
* An alias that stays writes nothing, so A keeps the entry and its bonuses.
* When the index must move for a descriptor of B, the move goes to the
  eligible core with the highest load score, as for a flow without an entry.
  That descriptor and every later one of the index, A's included, are parked
  until every earlier dispatch of the index has completed, and then go to the
  target in ingress order.
* From that migration the entry belongs to B. It holds B's tag with the
  target, and A's later descriptors are aliases of B. They stay with the index
  in the same way, and a later move for one of them gives the entry back to A.
* After a reset every entry is invalid, and the first descriptor of an index
  takes the entry at once (rule 2), whichever flow it belongs to.

An alias therefore keeps the index on its core under the same limit as the
owner. Apart from the domain bonus of the other cores, only the target of a
move and the flow that owns the entry after it depend on the tag.

Ordering rules
~~~~~~~~~~~~~~

* The descriptors of one flow index leave the block in ingress order, whichever
  streams carried them.
* When both ingress streams carry descriptors of one flow index in the same
  cycle, the one on ``ing0`` is first.
* A descriptor of a flow index is dispatched to a core other than that of the
  previous dispatch of the same index only when every earlier dispatch of the
  index has been answered by completions.
* There is no order between different flow indexes, and none between a
  placement and a configuration response on one dispatch stream.

Configuration
-------------

Configuration packets of one ingress stream are executed in order and answered
in that order on the dispatch stream with the same number. Packets of different
streams are executed in an order of the block's choosing, each one between its
ingress transfer and its response. A packet that a stream has taken never waits
for work in the lanes, and it is executed whatever ``accept`` is. The words of
one stream are taken in order, and a stream takes no word while two work
descriptors that it has taken wait to enter their lane queues, which they enter
in the order taken. Send a packet
that must reach the block while a lane is stalled (a write that enables its
cores again, for example) on a stream that has no such work ahead of it. A
write is applied before its response leaves, so every decision made after the
response's dispatch transfer uses the new value. Decisions made before that
transfer may use the old value, the new one or, for a write of several fields
or enable bits, some of each. Descriptors already past their decision are not
changed by it.

Rate: the configuration unit executes at most one packet a cycle, and the two
streams may each take a packet at the same edge. The unit executes no packet in
the three cycles after a write of ``CORE[c]``, and when packets wait on both
streams it serves the stream that it did not serve last. While a packet's
dispatch stream is ready in every cycle, the packet is taken at most 8 cycles
after the word before it on its stream, unless two work descriptors taken
before it wait to enter their lane queues. Its response is transferred on the
dispatch stream at most 21 cycles after the packet was taken (cycles counted
between the two transfers). Both bounds hold whatever the lanes and the other
ingress stream carry, and both are reached when the two streams send writes of
``CORE[c]`` back to back while placements wait on the dispatch stream. The
testbench measures both for every packet in ``+test=config``, with reads and
writes of ``CORE[c]`` on one stream and on both, beside full-rate work and
behind work for a stalled lane.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Address
     - Register
     - Access
     - Fields (reset value 0 unless stated)
   * - 0x000
     - ``CONTROL``
     - rw, ro
     - [0] accept (rw). [1] epoch (ro). [2] ready (ro, reads 1)
   * - 0x001
     - ``WEIGHTS``
     - rw
     - [3:0] credit_weight, [7:4] depth_weight, [15:8] core_bonus, [23:16] domain_bonus
   * - 0x002
     - ``HYSTERESIS``
     - rw
     - [10:0] hysteresis
   * - 0x003
     - ``DROPPED``
     - ro
     - [15:0] words dropped since reset, stops at 65535
   * - 0x004
     - ``ENABLE_LOW``
     - rw
     - [31:0] enable of cores 0 to 31
   * - 0x005
     - ``ENABLE_HIGH``
     - rw
     - [31:0] enable of cores 32 to 63
   * - 0x100 + c
     - ``CORE[c]``
     - rw, ro
     - [5:0] queue_size (rw), [10:8] domain (rw), [21:16] credits (ro), [31:24] depth (ro)

Bits not listed read as zero and ignore writes. A write of ``CORE[c]`` loads
``credits[c]`` with the new queue size. A write response carries the value that
the register reads after the write. A packet with an unlisted address, or with
the reserved opcode, is answered with an error response whose data is zero and
changes nothing.

While ``accept`` is 0, work descriptors and completion words are taken from the
ports and dropped, and each one raises ``DROPPED``. Completion and credit-return
words whose epoch differs from the block's epoch are dropped and counted in the
same way, whatever ``accept`` is.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer, so its assertion and release
both take effect on ``clk`` edges. Counted from the first rising edge of ``clk``
at which ``rst_n`` is low:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Effect
   * - 1 to 2
     - The synchronizer takes the reset. Transfers may still complete.
   * - 3
     - ``cpl0_ready`` and ``cpl1_ready`` are cleared at this edge, or at edge 4 when the first synchronizer stage resolves late at edge 1. A completion or credit return can still be taken at that edge, and none is taken after it.
   * - 4
     - ``ing0_ready``, ``ing1_ready``, ``dsp0_valid`` and ``dsp1_valid`` are cleared at this edge, or at edge 5 when the first synchronizer stage resolves late at edge 1. A transfer can still complete at that edge, and none completes after it.
   * - 5 to 6
     - The reset reaches the registers through the distribution tree, one edge later when the first synchronizer stage resolves late.
   * - 7
     - Every register that reset clears has been cleared.

The minimum reset length is 8 cycles of ``clk``. A shorter pulse may be ignored,
or may reset the block. After ``rst_n`` rises, the block clears the flow table and
the in-flight counts in 2,048 cycles. Every entry is then invalid, so the first
descriptor of each index after the reset is decided by rule 2 and its tag
becomes the entry's. The block inverts its epoch bit at every release of
``rst_n``, a release during the clear of an earlier reset included. It raises
``ing0_ready``, ``ing1_ready``, ``cpl0_ready`` and ``cpl1_ready`` at most 2,060
cycles after ``rst_n`` rises, and none before the clear is done.

Reset sets every configuration register to its reset value, so after reset no
core is enabled, every core has zero credits and ``accept`` is 0. While
``accept`` is 0 every return, of any epoch, and every work descriptor is taken
and dropped. The block cannot tell returns of old work from new ones, so
software must learn from the cores themselves (outside this block) that all
work dispatched before the reset has returned. It then starts the block in this
order:

1. Read ``CONTROL`` to learn the new epoch.
2. Write ``WEIGHTS``, ``HYSTERESIS`` and each ``CORE[c]`` that will be used
   (the write loads the core's credits with its queue size).
3. Write ``ENABLE_LOW`` and ``ENABLE_HIGH``.
4. Write ``CONTROL`` with ``accept`` set.

Clear ``accept`` only while no dispatched work is outstanding. Returns taken
while it is 0 are lost, and the flows whose counts they would have lowered can
move again only after a reset.

A write of ``CORE[c]`` while work is outstanding on core ``c`` makes the
credits disagree with the core's queue. Software writes it only while the core
is idle. The epoch after the first reset from power-up is undefined.

In test mode the synchronizer is bypassed, so the timeline above starts two
edges earlier. The minimum length is the same.

Contention outcomes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - One flow index on both ingress streams in one cycle
     - The ``ing0`` descriptor is ordered first.
   * - A read of a flow-table entry whose write-back is still pending
     - The read returns the pending write-back with its tag. A descriptor sees the decision of every earlier descriptor of its index, and it is an alias of that decision when their tags differ.
   * - A descriptor and an alias of its index back to back, on one stream or on both in one cycle
     - They are decided in ingress order, with ``ing0`` first in one cycle, and the second sees the entry as the first left it. If the first was placed under rule 2, the entry holds the first's tag, and the second is its alias. If the first stayed on the last core, the entry is unchanged. If the first started a migration, the second is parked under that slot.
   * - An alias arriving while its index migrates
     - It is parked under the index's slot behind the earlier parked descriptors and goes to the target, whatever its tag. The entry keeps the tag of the descriptor that started the migration.
   * - A dispatch and a completion on one in-flight word in one cycle
     - Both are applied. The dispatch takes the bank first and the completion is applied in a later cycle.
   * - Dispatches of both lanes and both completion streams on one core in one cycle
     - All are applied in that cycle. Depth changes by the dispatches less the completed count, credits by the returned count less the dispatches, each stopping at its bounds.
   * - A configuration write against work in flight
     - Decisions from the cycle after the response use the new value. Earlier decisions stand.
   * - A release and a park under one migration slot
     - They are never decided in the same cycle, because a release is decided only in a cycle without a new decision. The parked descriptor joins the tail behind every earlier parked descriptor of the slot, whatever its tag, and the slot stays held until that descriptor has been dispatched.
   * - A write of ``CORE[c]`` and a dispatch or return on core ``c`` in one cycle
     - The write wins, and credits take the written queue size.

Latency and throughput
----------------------

With no contention and ``dsp*_ready`` high, a work descriptor that makes a
placement decision at once leaves no later than the 13th rising edge of ``clk``
after the edge of its ingress transfer (its dispatch transfer edge).
The limit is 14.

In the uniform workload the block places at least 1.5 descriptors a cycle,
counted over 3,000 cycles after the first 800 cycles of traffic. The workload
has these settings, those of the testbench's ``+test=workload`` run:

* A work descriptor is offered on both ingress streams in every cycle, its key
  drawn at random from 1,024 random flow keys, and ``dsp0_ready`` and
  ``dsp1_ready`` stay high.
* Every core is enabled, with queue size 63 and core ``c`` in domain ``c / 8``.
  ``WEIGHTS`` is 0x082011 and ``HYSTERESIS`` is 64.
* For each dispatch the core owes a credit return 8 to 40 cycles later and a
  completion 16 to 96 cycles after that credit return. Both completion streams
  send whatever is owed as soon as they are free, up to 15 descriptors in one
  word.
