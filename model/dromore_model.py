# Dromore-LBS reference model

import collections
import random

CORES = 64
DOMAINS = 8
SLOTS = 4
PARK_ENTRIES = 64
INDEX_BITS = 13
TAG_BITS = 26
DEPTH_MAX = 255
CREDIT_MAX = 63
COUNT_MAX = 255
DROPPED_MAX = 65535

OP_WORK = 0
OP_WRITE = 1
OP_READ = 2

RSP_PLACEMENT = 0
RSP_WRITE = 1
RSP_READ = 2
RSP_ERROR = 3

REG_CONTROL = 0x000
REG_WEIGHTS = 0x001
REG_HYSTERESIS = 0x002
REG_DROPPED = 0x003
REG_ENABLE_LOW = 0x004
REG_ENABLE_HIGH = 0x005
REG_CORE_BASE = 0x100

# pipeline offsets from L0, in cycles
STAGE_F = 7
STAGE_D0 = 8
SCORE_AGE = 4
TREE_GROUPS = 4


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def flow_index(key):
    index = 0
    for shift in (0, 13, 26, 39, 52):
        index ^= (key >> shift) & 0x1FFF
    return index


def flow_tag(key):
    return (key >> 38) & ((1 << TAG_BITS) - 1)


def key_for(index, upper):
    # Fill the low 13 bits so that the key folds to the given index.
    upper &= ~0x1FFF
    return upper | (index ^ flow_index(upper))


def lane_of(index):
    return (index >> 12) & 1


def bank_of(index):
    return (index >> 11) & 1


def load_score(credits, depth, credit_weight, depth_weight):
    return max(0, 512 + credit_weight * credits - depth_weight * min(depth, 63))


class Descriptor:
    __slots__ = ("sequence", "index", "tag", "payload", "stream", "slot", "arrival")

    def __init__(self, sequence, key, payload, stream, arrival=0):
        self.sequence = sequence
        self.index = flow_index(key)
        self.tag = flow_tag(key)
        self.payload = payload
        self.stream = stream
        self.slot = None
        self.arrival = arrival


class Slot:
    __slots__ = ("index", "target", "parked", "sent")

    def __init__(self, index, target):
        self.index = index
        self.target = target
        self.parked = 0
        self.sent = False


class Entry:
    __slots__ = ("valid", "tag", "last_core", "domain")

    def __init__(self):
        self.valid = False
        self.tag = 0
        self.last_core = 0
        self.domain = 0


class Lane:
    def __init__(self):
        self.slots = [None] * SLOTS
        self.parking = collections.deque()

    def slot_of(self, index):
        for number, slot in enumerate(self.slots):
            if slot is not None and slot.index == index:
                return number
        return None

    def free_slot(self):
        for number, slot in enumerate(self.slots):
            if slot is None:
                return number
        return None


class Block:
    def __init__(self, tree_leaves=CORES, score_age=SCORE_AGE, strict=True):
        self.tree_leaves = tree_leaves
        self.score_age = score_age
        self.strict = strict
        self.epoch = 0
        self.reset()

    # reset state
    def reset(self):
        self.accept = 0
        self.credit_weight = 0
        self.depth_weight = 0
        self.core_bonus = 0
        self.domain_bonus = 0
        self.hysteresis = 0
        self.dropped = 0
        self.enable = [False] * CORES
        self.queue_size = [0] * CORES
        self.domain = [0] * CORES
        self.depth = [0] * CORES
        self.credits = [0] * CORES
        self.table = [Entry() for _ in range(1 << INDEX_BITS)]
        self.inflight = [0] * (1 << INDEX_BITS)
        self.lanes = [Lane(), Lane()]
        self.turn = 0
        self.epoch ^= 1
        self.history = collections.deque([self._loads()] * (self.score_age + 1), maxlen=self.score_age + 1)
        self.cycle = 0
        self.last_sequence = {}
        self.last_core = {}
        self.placed = 0
        self.migrations = 0
        self.alias_migrations = 0
        self.alias_decisions = 0
        self.write_backs = 0
        self.released = 0
        self.waits = 0

    # configuration registers
    def read_register(self, address):
        if address == REG_CONTROL:
            return self.accept | (self.epoch << 1) | (1 << 2)
        if address == REG_WEIGHTS:
            return self.credit_weight | (self.depth_weight << 4) | (self.core_bonus << 8) | (self.domain_bonus << 16)
        if address == REG_HYSTERESIS:
            return self.hysteresis
        if address == REG_DROPPED:
            return self.dropped
        if address == REG_ENABLE_LOW:
            return sum(1 << core for core in range(32) if self.enable[core])
        if address == REG_ENABLE_HIGH:
            return sum(1 << (core - 32) for core in range(32, 64) if self.enable[core])
        if REG_CORE_BASE <= address < REG_CORE_BASE + CORES:
            core = address - REG_CORE_BASE
            return self.queue_size[core] | (self.domain[core] << 8) | (self.credits[core] << 16) | (min(self.depth[core], 255) << 24)
        return None

    def configure(self, opcode, address, data=0):
        if opcode == OP_READ:
            value = self.read_register(address)
            if value is None:
                return RSP_ERROR, address, 0
            return RSP_READ, address, value
        if opcode != OP_WRITE:
            return RSP_ERROR, address, 0
        if address == REG_CONTROL:
            self.accept = data & 1
        elif address == REG_WEIGHTS:
            self.credit_weight = data & 0xF
            self.depth_weight = (data >> 4) & 0xF
            self.core_bonus = (data >> 8) & 0xFF
            self.domain_bonus = (data >> 16) & 0xFF
        elif address == REG_HYSTERESIS:
            self.hysteresis = data & 0x7FF
        elif address == REG_DROPPED:
            pass
        elif address == REG_ENABLE_LOW:
            for core in range(32):
                self.enable[core] = bool((data >> core) & 1)
        elif address == REG_ENABLE_HIGH:
            for core in range(32):
                self.enable[32 + core] = bool((data >> core) & 1)
        elif REG_CORE_BASE <= address < REG_CORE_BASE + CORES:
            core = address - REG_CORE_BASE
            self.queue_size[core] = data & 0x3F
            self.domain[core] = (data >> 8) & 0x7
            self.credits[core] = self.queue_size[core]
        else:
            return RSP_ERROR, address, 0
        return RSP_WRITE, address, self.read_register(address)

    # ports
    def count_drop(self):
        self.dropped = min(DROPPED_MAX, self.dropped + 1)

    def admit(self, descriptor):
        if not self.accept:
            self.count_drop()
            return False
        return True

    def completion(self, kind, epoch, core, index, count):
        if not self.accept or epoch != self.epoch:
            self.count_drop()
            return False
        if kind == 1:
            self.credits[core] = min(CREDIT_MAX, self.credits[core] + count)
            return True
        if self.strict:
            check(self.inflight[index] >= count, f"completion of {count} on index {index:#x} with {self.inflight[index]} in flight")
            check(self.depth[core] >= count, f"completion of {count} on core {core} at depth {self.depth[core]}")
        self.inflight[index] = max(0, self.inflight[index] - count)
        self.depth[core] = max(0, self.depth[core] - count)
        return True

    # scores
    def _loads(self):
        return [load_score(self.credits[core], self.depth[core], self.credit_weight, self.depth_weight) for core in range(CORES)]

    def _bonus(self, core, entry, owner):
        # An alias scores its targets on load alone, as a flow without an entry.
        if not owner:
            return 0
        if core == entry.last_core:
            return self.core_bonus
        if self.domain[core] == entry.domain:
            return self.domain_bonus
        return 0

    def _eligible(self, core, need):
        return self.enable[core] and self.credits[core] >= need

    def _candidates(self, entry, owner, need):
        # Group winners use scores and credits as the tree saw them, then stage F rechecks them with current figures.
        stale = self.history[0]
        group = max(1, self.tree_leaves // TREE_GROUPS)
        candidates = []
        for start in range(0, self.tree_leaves, group):
            best = None
            best_score = -1
            for core in range(start, min(start + group, self.tree_leaves)):
                if not self.enable[core]:
                    continue
                score = stale[core] + self._bonus(core, entry, owner)
                if score > best_score:
                    best, best_score = core, score
            if best is not None:
                candidates.append(best)
        if entry.valid and entry.last_core not in candidates:
            candidates.append(entry.last_core)
        loads = self._loads()
        scored = []
        short = False
        for core in candidates:
            if self._eligible(core, need):
                scored.append((loads[core] + self._bonus(core, entry, owner), core))
            elif self.enable[core]:
                short = True
        return scored, loads, short

    @staticmethod
    def _best(scored):
        best = None
        for score, core in scored:
            if best is None or score > best[0] or (score == best[0] and core < best[1]):
                best = (score, core)
        return best

    def _decide(self, lane_number, descriptor, need):
        lane = self.lanes[lane_number]
        slot = lane.slot_of(descriptor.index)

        # rule 1
        if slot is not None:
            if len(lane.parking) >= PARK_ENTRIES:
                return ("wait", False)
            return ("park", slot, None)

        entry = self.table[descriptor.index]
        owner = entry.valid and entry.tag == descriptor.tag
        scored, loads, short = self._candidates(entry, owner, need)
        best = self._best(scored)

        # A wait keeps the credit turn only when an enabled candidate lacks credits.
        # rule 2
        if not entry.valid:
            if best is None:
                return ("wait", short)
            return ("dispatch", best[1], "new")

        # rule 3
        # The last core keeps its core bonus for an alias too, because the
        # whole index follows any move.
        last = entry.last_core
        eligible_last = any(core == last for _, core in scored)
        if eligible_last and best[0] <= loads[last] + self.core_bonus + self.hysteresis:
            return ("dispatch", last, "stay" if owner else "alias stay")

        # rule 4
        free = lane.free_slot()
        if free is not None and best is not None and len(lane.parking) < PARK_ENTRIES:
            return ("park", free, best[1], not owner)

        # rule 5
        return ("wait", short)

    def _release(self, lane_number, need):
        lane = self.lanes[lane_number]
        if not lane.parking:
            return None
        head = lane.parking[0]
        slot = lane.slots[head.slot]
        check(slot is not None and slot.index == head.index, f"parked index {head.index:#x} has no slot")
        if self.inflight[head.index] != 0 and not slot.sent:
            return None
        if self.credits[slot.target] < need:
            return ("wait", head)
        return ("dispatch", head, slot.target)

    def _dispatch(self, lane_number, descriptor, core):
        index = descriptor.index
        check(self.credits[core] > 0, f"core {core} overdrawn by lane {lane_number}")
        previous = self.last_sequence.get(index)
        check(previous is None or descriptor.sequence > previous, f"index {index:#x} dispatched out of order")
        last = self.last_core.get(index)
        check(last is None or last == core or self.inflight[index] == 0, f"index {index:#x} moved to core {core} with {self.inflight[index]} in flight on core {last}")
        check(self.inflight[index] < COUNT_MAX, f"in-flight count of index {index:#x} at its limit")
        self.last_sequence[index] = descriptor.sequence
        self.last_core[index] = core
        self.depth[core] = min(DEPTH_MAX, self.depth[core] + 1)
        self.credits[core] -= 1
        self.inflight[index] += 1
        self.placed += 1
        return (lane_number, descriptor, core, self.domain[core])

    def step(self, at_decision):
        # plan both lanes from the state at the start of the cycle
        plans = []
        for lane_number in (0, 1):
            need = 1 if self.turn == lane_number else 2
            release = self._release(lane_number, need)
            descriptor = at_decision[lane_number]
            decision = self._decide(lane_number, descriptor, need) if descriptor is not None else None
            plans.append((release, descriptor, decision))

        # apply the plans
        dispatches = []
        consumed = [False, False]
        stuck = [False, False]
        for lane_number, (release, descriptor, decision) in enumerate(plans):
            lane = self.lanes[lane_number]
            port_busy = release is not None
            dispatched = False

            # release the parking head
            if release is not None and release[0] == "dispatch":
                head = lane.parking.popleft()
                slot = lane.slots[head.slot]
                dispatches.append(self._dispatch(lane_number, head, slot.target))
                dispatched = True
                self.released += 1
                slot.sent = True
                slot.parked -= 1
            elif release is not None:
                stuck[lane_number] = True

            # decide new work
            if decision is not None:
                kind = decision[0]
                if kind == "dispatch" and not port_busy:
                    entry = self.table[descriptor.index]
                    core = decision[1]
                    if decision[2] == "new":
                        entry.valid = True
                        entry.tag = descriptor.tag
                        entry.last_core = core
                        entry.domain = self.domain[core]
                        self.write_backs += 1
                    elif decision[2] == "stay" and entry.domain != self.domain[core]:
                        entry.domain = self.domain[core]
                        self.write_backs += 1
                    elif decision[2] == "alias stay":
                        self.alias_decisions += 1
                    dispatches.append(self._dispatch(lane_number, descriptor, core))
                    dispatched = True
                    consumed[lane_number] = True
                elif kind == "park":
                    slot_number, target = decision[1], decision[2]
                    if target is not None:
                        check(lane.slots[slot_number] is None, f"slot {slot_number} of lane {lane_number} taken twice")
                        lane.slots[slot_number] = Slot(descriptor.index, target)
                        self.table[descriptor.index].tag = descriptor.tag
                        self.migrations += 1
                        self.write_backs += 1
                        if decision[3]:
                            self.alias_decisions += 1
                            self.alias_migrations += 1
                    descriptor.slot = slot_number
                    lane.parking.append(descriptor)
                    lane.slots[slot_number].parked += 1
                    consumed[lane_number] = True
                else:
                    stuck[lane_number] = stuck[lane_number] or (kind == "wait" and decision[1])
                    self.waits += 1

            # free a drained slot
            for slot_number, slot in enumerate(lane.slots):
                if slot is not None and slot.parked == 0 and slot.sent:
                    entry = self.table[slot.index]
                    entry.valid = True
                    entry.last_core = slot.target
                    entry.domain = self.domain[slot.target]
                    lane.slots[slot_number] = None
                check(slot is None or slot.parked >= 0, f"slot {slot_number} of lane {lane_number} below zero")
            stuck[lane_number] = stuck[lane_number] and not dispatched

        # pass the credit turn
        if not stuck[self.turn]:
            self.turn ^= 1

        self.history.append(self._loads())
        self.cycle += 1
        return dispatches, consumed


class Bank:
    __slots__ = ("reserved", "buffer")

    def __init__(self):
        self.reserved = 0
        self.buffer = collections.deque()


class CoreModel:
    def __init__(self, generator, service_min, service_max):
        self.generator = generator
        self.service_min = service_min
        self.service_max = service_max
        self.queues = [collections.deque() for _ in range(CORES)]
        self.busy_until = [0] * CORES
        self.streams = [collections.OrderedDict(), collections.OrderedDict()]

    def accept(self, core, index, cycle):
        self.queues[core].append(index)
        if len(self.queues[core]) == 1:
            self.busy_until[core] = cycle + self.generator.randint(self.service_min, self.service_max)

    def _post(self, stream, key):
        words = self.streams[stream]
        if key in words and words[key] < 15:
            words[key] += 1
        else:
            # open another word once the 4-bit count is full
            while key in words:
                key = key + (0,)
            words[key] = 1

    def tick(self, cycle):
        for core in range(CORES):
            queue = self.queues[core]
            if queue and cycle >= self.busy_until[core]:
                index = queue.popleft()
                self._post(core & 1, (0, core, index))
                self._post(core & 1, (1, core, 0))
                if queue:
                    self.busy_until[core] = cycle + self.generator.randint(self.service_min, self.service_max)

    def words(self):
        for stream in self.streams:
            if stream:
                key, count = stream.popitem(last=False)
                yield key[0], key[1], key[2], count


class Simulation:
    def __init__(self, buffer_depth=8, queue_depth=8, flows=4096, seed=1, service=(8, 24), hysteresis=24, queue_size=63, toggle_period=0, tags=1):
        self.buffer_depth = buffer_depth
        self.queue_depth = queue_depth
        self.generator = random.Random(seed)
        self.block = Block()
        self.cores = CoreModel(self.generator, *service)
        if tags == 1:
            self.keys = [self.generator.getrandbits(64) for _ in range(flows)]
        else:
            # groups of keys that share one flow index
            self.keys = []
            for _ in range(flows // tags):
                index = self.generator.getrandbits(INDEX_BITS)
                self.keys += [key_for(index, self.generator.getrandbits(64)) for _ in range(tags)]
        self.sequence = 0
        self.cycle = 0
        self.queues = [collections.deque(), collections.deque()]
        self.pipes = [[None] * (STAGE_F + 1) for _ in range(2)]
        self.fresh_read = [False, False]
        self.write_back = [None, None]
        self.banks = [[Bank(), Bank()] for _ in range(2)]
        self.heads = [None, None]
        self.bank_stalls = 0
        self.ingress_stalls = 0
        self.ingress_open = True
        self.toggle_period = toggle_period
        self._configure(hysteresis, queue_size)

    def _configure(self, hysteresis, queue_size):
        block = self.block
        for core in range(CORES):
            block.configure(OP_WRITE, REG_CORE_BASE + core, queue_size | ((core // DOMAINS) << 8))
        block.configure(OP_WRITE, REG_WEIGHTS, 1 | (8 << 4) | (32 << 8) | (16 << 16))
        block.configure(OP_WRITE, REG_HYSTERESIS, hysteresis)
        block.configure(OP_WRITE, REG_ENABLE_LOW, 0xFFFFFFFF)
        block.configure(OP_WRITE, REG_ENABLE_HIGH, 0xFFFFFFFF)
        block.configure(OP_WRITE, REG_CONTROL, 1)

    def _next_descriptor(self, stream):
        key = self.keys[self.generator.randrange(len(self.keys))]
        self.sequence += 1
        return Descriptor(self.sequence, key, self.generator.getrandbits(60), stream, self.cycle)

    def _toggle_core(self):
        enable = list(self.block.enable)
        core = self.generator.randrange(CORES)
        if enable[core] and sum(enable) <= CORES // 2:
            return
        enable[core] = not enable[core]
        self.block.configure(OP_WRITE, REG_ENABLE_LOW, sum(1 << bit for bit in range(32) if enable[bit]))
        self.block.configure(OP_WRITE, REG_ENABLE_HIGH, sum(1 << bit for bit in range(32) if enable[32 + bit]))

    def _ingress(self):
        if not self.ingress_open:
            return
        # Serve the older head first, because a stalled stream holds an older descriptor than the new one on the other stream.
        for stream in (0, 1):
            if self.heads[stream] is None:
                self.heads[stream] = self._next_descriptor(stream)
        order = sorted((0, 1), key=lambda stream: self.heads[stream].sequence)
        blocked_lane = None
        for stream in order:
            descriptor = self.heads[stream]
            lane = lane_of(descriptor.index)
            if lane == blocked_lane or len(self.queues[lane]) >= self.queue_depth:
                blocked_lane = lane
                self.ingress_stalls += 1
                continue
            if self.block.admit(descriptor):
                self.queues[lane].append(descriptor)
            self.heads[stream] = None

    def _lane(self, lane, consumed):
        pipe = self.pipes[lane]
        banks = self.banks[lane]
        reserved = [bank.reserved for bank in banks]

        # write back into the buffer
        if self.write_back[lane] is not None:
            banks[bank_of(self.write_back[lane].index)].buffer.append(self.cycle + 1)
            self.write_back[lane] = None

        # drain banks without a read
        for number, bank in enumerate(banks):
            reading = self.fresh_read[lane] and pipe[1] is not None and bank_of(pipe[1].index) == number
            if not reading and bank.buffer and bank.buffer[0] <= self.cycle:
                bank.buffer.popleft()
                bank.reserved -= 1
                check(bank.reserved >= 0, f"bank {number} of lane {lane} reservation below zero")

        # advance or hold the pipeline
        if pipe[STAGE_F] is not None and not consumed:
            self.fresh_read[lane] = False
            return
        if pipe[STAGE_F] is not None:
            self.write_back[lane] = pipe[STAGE_F]
        pipe[1:] = pipe[:-1]
        pipe[0] = None
        self.fresh_read[lane] = pipe[1] is not None

        # issue at L0 against the reserved space
        queue = self.queues[lane]
        if queue:
            number = bank_of(queue[0].index)
            if reserved[number] < self.buffer_depth:
                pipe[0] = queue.popleft()
                banks[number].reserved += 1
            else:
                self.bank_stalls += 1

    def _cycle(self):
        for kind, core, index, count in self.cores.words():
            self.block.completion(kind, self.block.epoch, core, index, count)
        if self.toggle_period and self.cycle % self.toggle_period == 0:
            self._toggle_core()
        dispatches, consumed = self.block.step([self.pipes[0][STAGE_F], self.pipes[1][STAGE_F]])
        for _, descriptor, core, _ in dispatches:
            self.cores.accept(core, descriptor.index, self.cycle)
        for lane in (0, 1):
            self._lane(lane, consumed[lane])
        self._ingress()
        self.cores.tick(self.cycle)
        for lane in (0, 1):
            for bank in self.banks[lane]:
                check(bank.reserved <= self.buffer_depth, f"bank of lane {lane} over-reserved")
                check(len(bank.buffer) <= bank.reserved, f"bank of lane {lane} holds more than it reserved")
        self.cycle += 1

    def in_block(self):
        count = sum(len(queue) for queue in self.queues)
        count += sum(1 for pipe in self.pipes for descriptor in pipe if descriptor is not None)
        count += sum(len(lane.parking) for lane in self.block.lanes)
        return count + sum(1 for head in self.heads if head is not None)

    def run(self, cycles, warmup=2000, progress=None):
        measured = 0
        for _ in range(cycles + warmup):
            if self.cycle == warmup:
                measured = self.block.placed
            self._cycle()
            if progress and self.cycle % 10000 == 0:
                progress(self.cycle, (self.block.placed - measured) / max(1, self.cycle - warmup))
        return (self.block.placed - measured) / cycles

    def drain(self, limit):
        self.ingress_open = False
        self.heads = [None, None]
        for _ in range(limit):
            if self.in_block() == 0:
                return self.cycle
            self._cycle()
        raise ModelError(f"{self.in_block()} descriptors still in the block {limit} cycles after ingress stopped")
