#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cycle_model.py  Cycle model of the sequencer and one lane's banks
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import random
import re

BANKS = 8
WORDS = 4
OP_NOP, OP_FMA, OP_FMA_BF16, OP_LOAD, OP_STORE = 0, 1, 2, 3, 4

# ============================================================================
# Timing, in edges
# ============================================================================

# Stage 2 decides in cycle M. The decision is registered at M + 1, the strip
# command station holds it at M + 2, the lane station at M + 3 and the first
# bank read is captured at M + 4.
READ_FIRST = 4

# Earliest start S relative to the stage-1 cycle plus one: 5 when the three
# position-0 words lie in three banks, 6 when two share a bank, 7 for three.
START_OFFSET = {3: 5, 2: 6, 1: 7}

# A load decided in cycle M pulses ld_start in M + 1 at the earliest, so its
# first buffer read is B >= M + 2. Word w reaches the bank write register at
# B + 5 + w and is readable by a read captured at B + 7 + w.
LOAD_FIRST = 2
LOAD_WRITE = 5
LOAD_READABLE = 7

# An FMA started at S selects the word at position i (0 to 3) in cycles
# S + 2i and S + 2i + 1 (elements 2i and 2i + 1 enter the pipe), writes it into
# the bank write register at S + 2i + 6 + d, and it is readable by a read at
# S + 2i + 8 + d, where d (0 to the policy's slip) is the word's write delay.
# With rotation r the word at position i is (i + r) mod 4.
FMA_WRITE = 6
FMA_READABLE = 8

# A bank read captured at edge e puts the word into its operand buffer at the
# end of cycle e, so the word can be selected from cycle e + 1 on. Edges below
# are those of the reads; the buffer's capture port is counted at the same
# edge. A forwarded element j of a producer started at T is captured from the
# result register at the same point as a read at edge T + 4 + j.
FORWARD_PORT = 4
FORWARD_FIRST = 5
FORWARD_LAST = 8

# A store started at T selects word w into the lane store station in cycle
# T + w.

# A scoreboard entry stops counting once every word of its register can be
# read by any later decision: lookups from S + 10 + slip (FMA) or B + 6
# (load) on.
PENDING_FMA = 10
PENDING_LOAD = 6

# An FMA context is kept until its last element start has been generated.
CONTEXT_FMA = 6

# Causes of a lost issue slot, in report order
CAUSES = (
    "source not ready",
    "bank read",
    "buffer port",
    "bank write",
    "pipe busy",
    "load line not valid",
    "store buffer full",
    "issue",
    "load path busy",
    "register order",
    "store order",
)


def lines_of(offset, count):
    count = min(count, 32)
    if count == 0:
        return 0
    return (offset + count + 7) // 8


def store_words(count):
    return (min(count, 32) + 7) // 8


# ============================================================================
# Operations
# ============================================================================

class Op:
    __slots__ = ("index", "opcode", "dest", "src", "count", "offset", "tag",
                 "neg_prod", "neg_add", "round_zero")

    def __init__(self, index, opcode, dest=0, src=(0, 0, 0), count=0, offset=0,
                 tag=0, neg_prod=0, neg_add=0, round_zero=0):
        self.index = index
        self.opcode = opcode
        self.dest = dest
        self.src = tuple(src)
        self.count = count
        self.offset = offset
        self.tag = tag
        self.neg_prod = neg_prod
        self.neg_add = neg_add
        self.round_zero = round_zero

    def is_fma(self):
        return self.opcode in (OP_FMA, OP_FMA_BF16)

    def is_memory(self):
        return self.opcode in (OP_LOAD, OP_STORE)

    def writes_register(self):
        return self.is_fma() or self.opcode == OP_LOAD

    def reads(self):
        if self.is_fma():
            return self.src
        if self.opcode == OP_STORE:
            return self.src[:1]
        return ()

    def word(self):
        value = (self.opcode & 0xF) << 92
        value |= (self.dest & 0xFF) << 84
        value |= (self.src[0] & 0xFF) << 76
        value |= (self.src[1] & 0xFF) << 68
        value |= (self.src[2] & 0xFF) << 60
        value |= (self.count & 0x3F) << 54
        value |= (self.offset & 0x7) << 51
        value |= (self.tag & 0x7F) << 44
        value |= (self.neg_prod & 1) << 43
        value |= (self.neg_add & 1) << 42
        value |= (self.round_zero & 1) << 41
        return value


# ============================================================================
# Workloads
# ============================================================================

# Minimum distance in operations between a write and its first read in the
# streaming kernel, derived in the plan (section 5.2) from the fixed latencies
# and the full issue rate of 7 operations in 8 cycles.
KERNEL_DISTANCE = 14

# The kernels as a compiler writes one iteration: (name, opcode, sources).
# Sources name earlier values of the same iteration or the loop constants
# A, B and C. Loads and stores move 32 elements at offset 0 (arrays aligned to
# a line), so each moves four lines.
KERNEL_FULL = (
    ("x", OP_LOAD, ()),
    ("p", OP_FMA, ("x", "A", "y")),
    ("y", OP_LOAD, ()),
    ("q", OP_FMA, ("y", "B", "x")),
    ("sp", OP_STORE, ("p",)),
    ("r", OP_FMA, ("p", "q", "C")),
    ("sr", OP_STORE, ("r",)),
)

KERNEL_HALF = (
    ("x", OP_LOAD, ()),
    ("p", OP_FMA, ("x", "A", "B")),
    ("q", OP_FMA, ("p", "x", "C")),
    ("sr", OP_STORE, ("r",)),
    ("r", OP_FMA, ("q", "p", "x")),
)


def kernel_stages(kernel, distance):
    """Software-pipeline stage of each operation of the kernel.

    The operation at position k of the kernel, stage s, of iteration n issues
    at index (n + s) * len(kernel) + k. Each stage is the least that puts every
    source at least `distance` operations before its reader."""
    length = len(kernel)
    position = {name: k for k, (name, _, _) in enumerate(kernel)}
    stage = {}
    pending = list(kernel)
    while pending:
        for item in list(pending):
            name, _, sources = item
            inner = [s for s in sources if s in position]
            if any(s not in stage for s in inner):
                continue
            least = 0
            for s in inner:
                while (stage[s] - 0) * length + position[s] + distance > \
                        least * length + position[name]:
                    least += 1
            stage[name] = least
            pending.remove(item)
    return stage


def streaming_kernel(seed, iterations, kernel=KERNEL_FULL, distance=KERNEL_DISTANCE):
    """Independent iterations of a kernel, software-pipelined so that every
    source was written at least `distance` operations earlier. Registers come
    from a shuffled free list and return to its end when their last reader
    has issued."""
    rng = random.Random(seed)
    free = collections.deque(rng.sample(range(256), 256))
    constants = {name: free.popleft() for name in ("A", "B", "C")}
    stage = kernel_stages(kernel, distance)
    length = len(kernel)
    depth = max(stage.values())
    slots = []
    for n in range(iterations + depth):
        for k, (name, opcode, sources) in enumerate(kernel):
            iteration = n - stage[name]
            if 0 <= iteration < iterations:
                slots.append((iteration, name, opcode, sources))
    # readers of each value, to free its register after the last one
    last_reader = {}
    for index, (iteration, name, opcode, sources) in enumerate(slots):
        for source in sources:
            if source not in constants:
                last_reader[(iteration, source)] = index
    value = {}
    ops = []
    tag = 0
    for index, (iteration, name, opcode, sources) in enumerate(slots):
        src = [constants[s] if s in constants else value[(iteration, s)] for s in sources]
        if opcode == OP_LOAD:
            dest = free.popleft()
            ops.append(Op(index, OP_LOAD, dest, count=32, offset=0, tag=tag))
            tag = (tag + 4) % 128
            value[(iteration, name)] = dest
        elif opcode == OP_STORE:
            ops.append(Op(index, OP_STORE, src=(src[0], 0, 0), count=32, offset=0))
        else:
            dest = free.popleft()
            ops.append(Op(index, OP_FMA, dest, src))
            value[(iteration, name)] = dest
        for s in sources:
            if s not in constants and last_reader[(iteration, s)] == index:
                free.append(value.pop((iteration, s)))
    return ops


def recent_sources_workload(seed, count, nearest, farthest, loads=2, stores=2, fmas=3):
    """The kernel's mix of operations, with each source taken at random from
    the registers written by the nearest to farthest most recent writes."""
    rng = random.Random(seed)
    physical = list(range(256))
    rng.shuffle(physical)
    mapping = {arch: physical[arch] for arch in range(64)}
    free = collections.deque(physical[64:])
    written = collections.deque(rng.sample(physical[:64], farthest), maxlen=farthest)
    tag = 0
    ops = []
    pattern = [OP_LOAD] * loads + [OP_STORE] * stores + [OP_FMA] * fmas

    def rename():
        arch = rng.randrange(64)
        new = free.popleft()
        free.append(mapping[arch])
        mapping[arch] = new
        return new

    def source():
        return written[-rng.randint(nearest, farthest)]

    for index in range(count):
        pick = rng.choice(pattern)
        if pick == OP_FMA:
            src = [source() for _ in range(3)]
            ops.append(Op(index, OP_FMA, rename(), src))
            written.append(ops[-1].dest)
        elif pick == OP_LOAD:
            ops.append(Op(index, OP_LOAD, rename(), count=32, offset=0, tag=tag))
            written.append(ops[-1].dest)
            tag = (tag + 4) % 128
        else:
            ops.append(Op(index, OP_STORE, src=(source(), 0, 0), count=32, offset=0))
    return ops


def random_workload(seed, count, pool):
    """Every opcode, count and offset on a small register pool, so hazards are common."""
    rng = random.Random(seed)
    registers = rng.sample(range(256), pool)
    tag = 0
    ops = []
    for index in range(count):
        pick = rng.randrange(100)
        if pick < 50:
            opcode = OP_FMA if rng.randrange(4) else OP_FMA_BF16
            ops.append(Op(index, opcode, rng.choice(registers),
                          [rng.choice(registers) for _ in range(3)],
                          count=rng.randrange(64), offset=rng.randrange(8),
                          tag=rng.randrange(128), neg_prod=rng.randrange(2),
                          neg_add=rng.randrange(2), round_zero=rng.randrange(2)))
        elif pick < 70:
            offset = rng.randrange(8)
            amount = rng.choice([0, 1, 7, 8, 13, 31, 32, 33, 63, rng.randrange(33)])
            ops.append(Op(index, OP_LOAD, rng.choice(registers), count=amount,
                          offset=offset, tag=tag))
            tag = (tag + lines_of(offset, amount)) % 128
        elif pick < 90:
            amount = rng.choice([0, 1, 8, 9, 16, 24, 32, 40, rng.randrange(33)])
            ops.append(Op(index, OP_STORE, src=(rng.choice(registers), 0, 0),
                          count=amount, offset=rng.randrange(8)))
        elif pick < 95:
            ops.append(Op(index, OP_NOP))
        else:
            ops.append(Op(index, rng.choice([5, 6, 9, 15])))
    return ops


# ============================================================================
# Policy
# ============================================================================

class Policy:
    """Scheduling choices. The RTL is built with the same values."""

    def __init__(self, rotations=1, horizon=10, depth=2, sets=1, store_sets=2,
                 store_depth=4, load_depth=5, load_ahead=16, load_choices=6,
                 latest=False, split=False, retry=2, lead=1, slip=2, store_lead=0,
                 store_latest=False, reach=8, serial=False, triple="ends"):
        self.triple = triple              # three sources in one bank: "ends" or "classes" modulo 3
        self.rotations = rotations        # word orders tried at one start
        self.horizon = horizon            # latest start, cycles after the stage-1 cycle
        self.depth = depth                # FMA contexts per pipe, the running one included
        self.sets = sets                  # word sets of each FMA operand buffer
        self.store_sets = store_sets      # word sets of the store operand buffer
        self.store_depth = store_depth    # stores placed and not yet through the station
        self.load_depth = load_depth      # loads waiting for ld_start
        self.load_ahead = load_ahead      # latest first B, cycles after the earliest
        self.load_choices = load_choices  # consecutive B tried at once
        self.latest = latest              # a read takes the latest free edge of its window
        self.split = split                # loads and stores issue from a queue of their own
        self.retry = retry                # start step after a failed placement
        self.lead = lead                  # cycles added to the earliest start
        self.slip = slip                  # cycles a result word may wait for its bank write
        self.store_lead = store_lead      # cycles added to a store's earliest start
        self.store_latest = store_latest  # a store read takes the latest free edge
        self.reach = reach                # edges of a window searched, back from its end
        self.serial = serial              # each FMA read sees every earlier pick of its placement

    def describe(self):
        return ("%d rotation%s, horizon %d, %d contexts per pipe, %d word set%s per FMA buffer, "
                "%d per store buffer, %d store contexts, %d waiting loads, load ahead %d, "
                "%d load choices, reads %s in the last %s edges of their window, %s, "
                "retry %d, lead %d, write delay up to %d, %s" % (
                    self.rotations, "" if self.rotations == 1 else "s", self.horizon, self.depth,
                    self.sets, "" if self.sets == 1 else "s", self.store_sets, self.store_depth,
                    self.load_depth, self.load_ahead, self.load_choices,
                    "latest" if self.latest else "earliest", self.reach or "all",
                    "one position after another" if not self.serial else "one word after another",
                    self.retry, self.lead, self.slip,
                    "memory operations from their own queue" if self.split else "single in-order issue"))


# ============================================================================
# Sequencer state
# ============================================================================

class Writer:
    """Scoreboard entry: an FMA (start S) or a load (first buffer read B)."""
    __slots__ = ("dest", "kind", "time", "pipe", "rotation", "slips")

    def __init__(self, dest, kind, time, pipe=None, rotation=None, slips=(0, 0, 0, 0)):
        self.slips = slips
        self.dest = dest
        self.kind = kind
        self.time = time
        self.pipe = pipe
        self.rotation = rotation

    def readable(self, word):
        """First read edge that returns the word."""
        if self.kind == "load":
            return self.time + LOAD_READABLE + word
        position = (word - self.rotation) % 4
        return self.time + FMA_READABLE + 2 * position + self.slips[position]


class Context:
    """An FMA on its pipe, kept for command generation."""
    __slots__ = ("op", "writer", "forward", "edges", "set")

    def __init__(self, op, writer, forward, edges, word_set):
        self.op = op
        self.writer = writer
        self.forward = forward
        self.edges = edges
        self.set = word_set


class Pipe:
    def __init__(self, sets):
        self.contexts = []
        self.free = -100                  # earliest start of the next operation
        # last selection cycle of each word of each set of inputs a, b, c
        self.last_select = [[[-100] * WORDS for _ in range(sets)] for _ in range(3)]
        self.next_set = 0
        self.done = None                  # retired context, still in the scoreboard


class StoreContext:
    __slots__ = ("op", "producer", "words", "lines", "start", "set", "edges")

    def __init__(self, op, producer, start, word_set, edges):
        self.op = op
        self.producer = producer
        self.words = store_words(op.count)
        self.lines = lines_of(op.offset, op.count)
        self.start = start
        self.set = word_set
        self.edges = edges


class Decision:
    """Stage-2 register."""
    __slots__ = ("op", "pipe", "start", "triple", "producers", "producer")

    def __init__(self, op, pipe=None, start=None, triple=False, producers=None, producer=None):
        self.op = op
        self.pipe = pipe
        self.start = start
        self.triple = triple
        self.producers = producers
        self.producer = producer


class Failure(Exception):
    def __init__(self, cause):
        Exception.__init__(self, cause)
        self.cause = cause


# ============================================================================
# Sequencer
# ============================================================================

class Sequencer:
    def __init__(self, pipes, policy, trace=None):
        self.policy = policy
        self.trace = trace
        self.pipe_count = pipes
        self.pipes = [Pipe(policy.sets) for _ in range(pipes)]
        self.cycle = 0
        self.reads = collections.defaultdict(set)     # edge -> banks read
        self.writes = collections.defaultdict(set)    # edge -> banks written
        self.ports = collections.defaultdict(set)     # edge -> buffers captured
        self.loads = []
        self.load_next = -100
        self.load_starts = []
        self.load_lines = []
        self.stores = []
        self.store_free = -100
        self.store_select = [[-100] * WORDS for _ in range(policy.store_sets)]
        self.store_next_set = 0
        self.stage2 = [None, None]                    # FMA side, memory side
        self.stats = collections.Counter()
        self.lost = collections.Counter()
        self.lost_by = collections.Counter()
        self.fma_starts = []
        self.pop_cycle = {}
        self.delay = collections.Counter()
        self.load_reads = 0
        self.store_selects = 0

    def log(self, text):
        if self.trace is not None:
            self.trace.write("%6d %s\n" % (self.cycle, text))

    # ------------------------------------------------------------------------
    # Scoreboard, as stage 1 sees it with the stage-2 operations committed
    # ------------------------------------------------------------------------

    def writers(self, bypass):
        for pipe in self.pipes:
            for context in pipe.contexts:
                yield context.writer
            if pipe.done is not None and self.cycle < pipe.done.time + PENDING_FMA + self.policy.slip:
                yield pipe.done
        yield from self.loads
        for decision in bypass:
            if decision is None:
                continue
            if decision.op.is_fma():
                # the rotation is chosen late in stage 2
                yield Writer(decision.op.dest, "fma", decision.start, decision.pipe, None)
            if decision.op.opcode == OP_LOAD:
                yield Writer(decision.op.dest, "load",
                             self.load_earliest() + self.policy.load_choices - 1)

    def lookup(self, register, bypass):
        found = [entry for entry in self.writers(bypass) if entry.dest == register]
        assert len(found) <= 1, "two pending writers of register %d" % register
        return found[0] if found else None

    def readers(self, bypass):
        for pipe in self.pipes:
            for context in pipe.contexts:
                yield from context.op.src
        for store in self.stores:
            yield store.op.src[0]
        for decision in bypass:
            if decision is not None:
                yield from decision.op.reads()

    def load_earliest(self):
        return max(self.cycle + LOAD_FIRST, self.load_next + 1)

    # ------------------------------------------------------------------------
    # Stage 1: hazards, pipe and start
    # ------------------------------------------------------------------------

    def stage1(self, op, bypass):
        if op.writes_register():
            if op.dest in set(self.readers(bypass)):
                return None, "register order"
            if self.lookup(op.dest, bypass) is not None:
                return None, "register order"
        if op.opcode == OP_LOAD:
            return Decision(op), None
        if op.opcode == OP_STORE:
            # the stage-2 writer's base and rotation are known one cycle later
            for decision in bypass:
                if decision is not None and decision.op.writes_register() and \
                        decision.op.dest == op.src[0]:
                    return None, "source not ready"
            producer = self.lookup(op.src[0], bypass)
            if producer is not None and producer.rotation is None and producer.kind == "fma":
                return None, "source not ready"
            return Decision(op, producer=producer), None

        producers = [self.lookup(source, bypass) for source in op.src]
        # a producer still in stage 2 has no rotation yet
        if any(producer is not None and producer.kind == "fma" and producer.rotation is None
               for producer in producers):
            return None, "source not ready"
        banks = len({source % BANKS for source in op.src})
        triple = banks == 1
        floor = self.cycle + 1 + START_OFFSET[banks] + self.policy.lead
        best = None
        cause = "pipe busy"
        fma_bypass = bypass[0]
        for index, pipe in enumerate(self.pipes):
            occupied = len(pipe.contexts)
            free = pipe.free
            if fma_bypass is not None and fma_bypass.pipe == index:
                occupied += 1
                free = fma_bypass.start + 8
            if occupied >= self.policy.depth:
                continue
            ready = max([self.source_bound(producer) for producer in producers] + [-100])
            bound = max(floor, free, ready)
            if bound - (self.cycle + 1) > self.policy.horizon:
                if ready > max(floor, free):
                    cause = "source not ready"
                continue
            # a pipe idle since before this cycle counts as free now
            key = (bound, -max(free, self.cycle), index)
            if best is None or key < best[0]:
                best = (key, index, bound)
        if best is None:
            return None, cause
        return Decision(op, best[1], best[2], triple, producers), None

    @staticmethod
    def source_bound(producer):
        """Earliest start for one source. An FMA producer is taken as
        forwardable; stage 2 moves the start on where it is not."""
        if producer is None:
            return -100
        if producer.kind == "fma":
            return producer.time + FORWARD_FIRST
        # word 0 at position 0 is read at S - 1 at the latest
        return producer.readable(0) + 1

    # ------------------------------------------------------------------------
    # Reads inside their windows
    # ------------------------------------------------------------------------

    def pick_read(self, bank, buffer, low, high, taken, ports, latest, allowed=None, skip=0):
        """Edge of one word's read in [low, high]: its bank and its buffer's
        capture port free. Raises Failure with the cause when there is none."""
        if self.policy.reach:
            low = max(low, high - self.policy.reach + 1)
        if low > high:
            raise Failure("window")
        edges = range(high, low - 1, -1) if latest else range(low, high + 1)
        if allowed is not None:
            edges = [edge for edge in edges if allowed(edge)]
        bank_free = False
        for edge in edges:
            if bank in self.reads[edge] or (edge, bank) in taken:
                continue
            bank_free = True
            if buffer in self.ports[edge] or (edge, buffer) in ports:
                continue
            if skip:
                skip -= 1
                continue
            return edge
        raise Failure("buffer port" if bank_free else "bank read")

    # ------------------------------------------------------------------------
    # Stage 2: placement of an FMA
    # ------------------------------------------------------------------------

    def place(self, decision):
        pipe = self.pipes[decision.pipe]
        word_set = pipe.next_set
        assert all(producer is None or producer.kind == "load" or producer.rotation is not None
                   for producer in decision.producers)
        forced = None
        forward = [None, None, None]
        for k, producer in enumerate(decision.producers):
            if producer is None or producer.kind != "fma":
                continue
            distance = decision.start - producer.time
            # the first capture is commanded like a read, so it is no sooner than M + 4
            if FORWARD_FIRST <= distance <= FORWARD_LAST and \
               producer.time + FORWARD_FIRST >= self.cycle + READ_FIRST and \
               (forced is None or forced == producer.rotation):
                forced = producer.rotation
                forward[k] = (producer.pipe, distance - FORWARD_FIRST)
        rotations = [forced] if forced is not None else range(self.policy.rotations)
        cause = None
        for rotation in rotations:
            try:
                return self.place_rotation(decision, rotation, forward, word_set), None
            except Failure as failure:
                cause = cause or failure.cause
        return None, cause

    def place_rotation(self, decision, rotation, forward, word_set):
        op = decision.op
        start = decision.start
        index = decision.pipe
        pipe = self.pipes[index]
        taken = set()
        ports = set()
        edges = [None, None, None]
        # forwarded sources capture element j of the producer at port edge T + 4 + j
        for k in range(3):
            if forward[k] is None:
                continue
            buffer = (index, k)
            last = pipe.last_select[k][word_set]
            first = start - forward[k][1] - FORWARD_FIRST + FORWARD_PORT
            for j in range(8):
                word = (j // 2 + rotation) % 4
                edge = first + j
                if edge < last[word] or buffer in self.ports[edge]:
                    raise Failure("buffer port")
                ports.add((edge, buffer))
        # The other words go by position, the order of their deadlines. The
        # three picks of one position are made side by side, each seeing the
        # picks of the positions before it. Sources in one bank (equal
        # modulo 8) would meet there: of a pair, the first takes the earliest
        # free edge and the second the latest; of three, the third takes the
        # latest but one. The placement fails where two picks still meet. A
        # serial policy lets every pick see all before it.
        for k in range(3):
            edges[k] = [] if forward[k] is None else None
        for position in range(WORDS):
            word = (position + rotation) % 4
            before = set(taken)
            before_ports = set(ports)
            for k, source in enumerate(op.src):
                if forward[k] is not None:
                    continue
                buffer = (index, k)
                producer = decision.producers[k]
                bank = (source + 2 * word) % BANKS
                low = max(pipe.last_select[k][word_set][word], self.cycle + READ_FIRST)
                if producer is not None:
                    low = max(low, producer.readable(word))
                high = start + 2 * position - 1
                latest = self.policy.latest
                allowed = None
                seen, seen_ports = (taken, ports) if self.policy.serial else (before, before_ports)
                group = [j for j in range(3)
                         if forward[j] is None and op.src[j] % BANKS == source % BANKS]
                if not self.policy.serial and len(group) == 2:
                    latest = group.index(k) == 1
                skip = 0
                if not self.policy.serial and len(group) == 3:
                    if self.policy.triple == "classes":
                        allowed = lambda edge, rank=k: edge % 3 == rank
                    else:
                        # the first source takes the earliest free edge, the
                        # second the latest and the third the latest but one
                        latest = k >= 1
                        skip = 1 if k == 2 else 0
                try:
                    edge = self.pick_read(bank, buffer, low, high, seen, seen_ports, latest, allowed, skip)
                except Failure as failure:
                    if failure.cause == "window":
                        ready = producer is not None and producer.readable(word) > high
                        raise Failure("source not ready" if ready else "buffer port")
                    raise
                if (edge, bank) in taken:
                    raise Failure("bank read")
                edges[k].append(edge)
                taken.add((edge, bank))
                ports.add((edge, buffer))
        writes = []
        slips = []
        for slot in range(4):
            bank = (op.dest + 2 * ((slot + rotation) % 4)) % BANKS
            for slip in range(self.policy.slip + 1):
                edge = start + 2 * slot + FMA_WRITE + slip
                if bank not in self.writes[edge] and (edge, bank) not in writes:
                    writes.append((edge, bank))
                    slips.append(slip)
                    break
            else:
                raise Failure("bank write")
        return rotation, taken, ports, writes, forward, edges, word_set, slips

    def commit_fma(self, decision, placement):
        rotation, taken, ports, writes, forward, edges, word_set, slips = placement
        pipe = self.pipes[decision.pipe]
        for edge, bank in taken:
            assert bank not in self.reads[edge]
            self.reads[edge].add(bank)
        for edge, buffer in ports:
            assert buffer not in self.ports[edge]
            self.ports[edge].add(buffer)
        for edge, bank in writes:
            assert bank not in self.writes[edge]
            self.writes[edge].add(bank)
        start = decision.start
        for k in range(3):
            for position in range(WORDS):
                word = (position + rotation) % 4
                pipe.last_select[k][word_set][word] = start + 2 * position + 1
        pipe.next_set = (word_set + 1) % self.policy.sets
        writer = Writer(decision.op.dest, "fma", start, decision.pipe, rotation, slips)
        pipe.contexts.append(Context(decision.op, writer, forward, edges, word_set))
        pipe.free = start + 8
        self.fma_starts.append(start)
        self.stats["triple" if decision.triple else "fma"] += 1
        self.log("fma %d pipe %d start %d rotation %d set %d" % (
            decision.op.index, decision.pipe, start, rotation, word_set))

    # ------------------------------------------------------------------------
    # Stage 2: loads and stores
    # ------------------------------------------------------------------------

    def commit_load(self, decision):
        op = decision.op
        if sum(1 for start in self.load_starts if start > self.cycle) >= self.policy.load_depth:
            return "load path busy"
        earliest = self.load_earliest()
        if earliest > self.cycle + LOAD_FIRST + self.policy.load_ahead:
            return "load path busy"
        for base in range(earliest, earliest + self.policy.load_choices):
            writes = [(base + LOAD_WRITE + word, (op.dest + 2 * word) % BANKS) for word in range(4)]
            if all(bank not in self.writes[edge] for edge, bank in writes):
                break
        else:
            return "bank write"
        for edge, bank in writes:
            self.writes[edge].add(bank)
        self.loads.append(Writer(op.dest, "load", base))
        lines = lines_of(op.offset, op.count)
        self.load_next = base - 1 + max(4, lines)
        self.load_starts = [start for start in self.load_starts if start > self.cycle] + [base - 1]
        self.load_lines.append((base, lines))
        self.stats["load"] += 1
        self.log("load %d base %d" % (op.index, base))
        return None

    def place_store(self, decision):
        """All words of a store: word w is selected at T + w, and its read lies
        between the last selection of that word of the same set and T + w - 1."""
        op = decision.op
        if len(self.stores) >= self.policy.store_depth:
            return "store order"
        word_set = self.store_next_set
        words = store_words(op.count)
        # the start at which every word is readable before the station takes it
        ready = -100
        if decision.producer is not None:
            ready = max(decision.producer.readable(word) + 1 - word for word in range(words))
        start = max(decision.start or -100, self.store_free,
                    self.cycle + READ_FIRST + 1 + self.policy.store_lead, ready)
        decision.start = start
        producer = decision.producer
        last = self.store_select[word_set]
        taken = set()
        ports = set()
        edges = []
        for word in range(words):
            bank = (op.src[0] + 2 * word) % BANKS
            low = max(last[word], self.cycle + READ_FIRST)
            if producer is not None:
                low = max(low, producer.readable(word))
            high = start + word - 1
            try:
                edge = self.pick_read(bank, "store", low, high, taken, ports, self.policy.store_latest)
            except Failure as failure:
                if failure.cause == "window":
                    ready = producer is not None and producer.readable(word) > high
                    return "source not ready" if ready else "buffer port"
                return failure.cause
            edges.append(edge)
            taken.add((edge, bank))
            ports.add((edge, "store"))
        for edge, bank in taken:
            self.reads[edge].add(bank)
        for edge, buffer in ports:
            self.ports[edge].add(buffer)
        for word in range(words):
            last[word] = start + word
        self.store_next_set = (word_set + 1) % self.policy.store_sets
        lines = lines_of(op.offset, op.count)
        # a store that leaves an extra line writes it in the cycle after its
        # last word, so the station takes no word in that cycle
        self.store_free = start + words + (1 if lines > words else 0)
        self.stores.append(StoreContext(op, producer, start, word_set, edges))
        self.store_selects += words
        self.stats["store"] += 1
        self.log("store %d start %d set %d edges %s" % (op.index, start, word_set, edges))
        return None

    # ------------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------------

    def retire(self):
        cycle = self.cycle
        for pipe in self.pipes:
            while pipe.contexts and pipe.contexts[0].writer.time + CONTEXT_FMA <= cycle:
                assert pipe.done is None or cycle >= pipe.done.time + PENDING_FMA + self.policy.slip or \
                    pipe.done is pipe.contexts[0].writer
                pipe.done = pipe.contexts.pop(0).writer
        self.loads = [entry for entry in self.loads if cycle < entry.time + PENDING_LOAD]
        self.stores = [store for store in self.stores if cycle < store.start + store.words]
        for table in (self.reads, self.writes, self.ports):
            for edge in [edge for edge in table if edge < cycle]:
                del table[edge]

    def commit(self, side):
        """Stage 2 of one side. Returns the cause when its operation waits."""
        decision = self.stage2[side]
        if decision is None:
            return None
        op = decision.op
        if op.is_fma():
            placement, cause = self.place(decision)
            if placement is not None:
                self.commit_fma(decision, placement)
                self.stage2[side] = None
                return None
            decision.start += self.policy.retry
            self.delay[op.index] += 1
            return cause
        if op.opcode == OP_LOAD:
            cause = self.commit_load(decision)
        else:
            cause = self.place_store(decision)
            if cause is not None and cause not in ("store order",):
                decision.start += self.policy.retry
        if cause is None:
            self.stage2[side] = None
        return cause

    def step(self, heads):
        """One cycle. heads holds the head operation of each queue (one queue
        unless loads and stores issue on their own). Returns the operations taken."""
        self.retire()
        bypass = list(self.stage2)

        # stage 1 sees the state at the start of the cycle
        results = []
        for side, head in enumerate(heads):
            if head is None:
                results.append((None, None))
                continue
            if head.opcode not in (OP_FMA, OP_FMA_BF16, OP_LOAD, OP_STORE) or \
               (head.opcode == OP_STORE and store_words(head.count) == 0):
                results.append(("skip", None))
                continue
            result, reason = self.stage1(head, bypass)
            results.append((result, reason))

        # stage 2: the memory side places first and the FMA side around it
        waits = {}
        for side in (1, 0):
            cause = self.commit(side)
            if cause is not None:
                waits[side] = cause

        taken = []
        for side, head in enumerate(heads):
            if head is None:
                continue
            result, reason = results[side]
            target = 1 if head.is_memory() else 0
            if result == "skip":
                taken.append(head)
                continue
            if result is None:
                self.lost[reason] += 1
                continue
            # single issue keeps one operation in stage 2, split issue one a side
            busy = [s for s in ([target] if self.policy.split else [0, 1])
                    if self.stage2[s] is not None]
            if busy:
                cause = waits.get(busy[0], "issue")
                self.lost[cause] += 1
                held = self.stage2[busy[0]].op
                self.lost_by[(cause, "fma" if held.is_fma() else
                              "load" if held.opcode == OP_LOAD else "store")] += 1
            else:
                self.stage2[target] = result
                taken.append(head)
        for head in taken:
            self.pop_cycle[head.index] = self.cycle
            self.log("pop %d" % head.index)
        self.cycle += 1
        return taken

    def busy(self):
        return any(decision is not None for decision in self.stage2) or bool(self.stores)


# ============================================================================
# Runs and reports
# ============================================================================

def run(ops, pipes, policy):
    sequencer = Sequencer(pipes, policy)
    run_on(sequencer, ops)
    return sequencer


def run_on(sequencer, ops):
    """Issue in order; with split issue, loads and stores come from a queue of
    their own, and an operation waits while an older one of the other queue
    that shares a register with it has not issued."""
    if not sequencer.policy.split:
        position = 0
        while position < len(ops) or sequencer.busy():
            head = ops[position] if position < len(ops) else None
            if sequencer.step([head]):
                position += 1
            if sequencer.cycle > 100 * len(ops) + 1000:
                raise RuntimeError("no progress at cycle %d" % sequencer.cycle)
        return
    queues = [[op for op in ops if not op.is_memory()], [op for op in ops if op.is_memory()]]
    positions = [0, 0]
    issued = set()
    while any(positions[side] < len(queues[side]) for side in (0, 1)) or sequencer.busy():
        heads = []
        for side in (0, 1):
            head = queues[side][positions[side]] if positions[side] < len(queues[side]) else None
            if head is not None and not order_free(head, queues[1 - side], positions[1 - side]):
                sequencer.lost["register order"] += 1
                head = None
            heads.append(head)
        for head in sequencer.step(heads):
            side = 1 if head.is_memory() else 0
            positions[side] += 1
            issued.add(head.index)
        if sequencer.cycle > 100 * len(ops) + 1000:
            raise RuntimeError("no progress at cycle %d" % sequencer.cycle)


def order_free(op, other, position, window=8):
    """True when no older operation of the other queue, among the next
    `window` that have not issued, shares a register with op. Beyond the
    window an operation waits (the queue holds no more)."""
    mine = set(op.reads()) | ({op.dest} if op.writes_register() else set())
    for index in range(position, min(len(other), position + window)):
        older = other[index]
        if older.index > op.index:
            return True
        theirs = set(older.reads()) | ({older.dest} if older.writes_register() else set())
        if mine & theirs:
            return False
    if position + window < len(other) and other[position + window - 1].index < op.index:
        return False
    return True


def measure_window(sequencer):
    starts = sorted(sequencer.fma_starts)
    skip = len(starts) // 20
    return starts[skip:len(starts) - skip]


def fma_per_cycle(sequencer, lanes=4):
    """Elements started per cycle over the middle 90% of the run, for the quad."""
    window = measure_window(sequencer)
    if len(window) < 2:
        return 0.0
    return lanes * 8 * (len(window) - 1) / (window[-1] - window[0])


def line_rates(sequencer):
    """Load lines read and store words selected per cycle over the FMA window."""
    window = measure_window(sequencer)
    if len(window) < 2:
        return 0.0, 0.0
    first, last = window[0], window[-1]
    loads = sum(lines for base, lines in sequencer.load_lines if first <= base < last)
    return loads / (last - first), sequencer.stats["store"] * 4 / max(1, sequencer.cycle)


def loss_report(sequencer, pipes, lanes=4):
    """Lost issue slots by cause, and the FMAs per cycle below the peak shared
    among the causes in proportion to their slots."""
    peak = lanes * pipes
    measured = fma_per_cycle(sequencer, lanes)
    total = sum(sequencer.lost.values())
    lines = ["  lost issue slots by cause (%d in %d cycles; %.2f FMAs per cycle below the peak of %d):"
             % (total, sequencer.cycle, peak - measured, peak)]
    for cause in CAUSES:
        slots = sequencer.lost.get(cause, 0)
        share = (peak - measured) * slots / total if total else 0.0
        lines.append("    %-20s %7d slots  %5.2f FMAs per cycle" % (cause, slots, share))
    lines.append("    held in stage 2: " + ", ".join(
        "%s %s %d" % (cause, kind, slots) for (cause, kind), slots in sorted(sequencer.lost_by.items())))
    for cause in sorted(set(sequencer.lost) - set(CAUSES)):
        lines.append("    %-20s %7d slots  UNKNOWN CAUSE" % (cause, sequencer.lost[cause]))
    return lines


def write_case(path, ops, sequencer):
    """Operation list and expected pop cycles for the unit testbench."""
    with open(path + ".ops.hex", "w") as stream:
        for op in ops:
            stream.write("%024x\n" % op.word())
    with open(path + ".pops.hex", "w") as stream:
        for op in ops:
            stream.write("%08x\n" % sequencer.pop_cycle[op.index])
    last = max(sequencer.pop_cycle.values())
    starts = len(sequencer.fma_starts)
    with open(path + ".expect", "w") as stream:
        stream.write("ops %d\nlast_pop %d\nfma %d\nfma_per_cycle %.3f\n" % (
            len(ops), last, starts, fma_per_cycle(sequencer)))


def package_pipes():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "vpu_pkg.sv")
    with open(path) as stream:
        match = re.search(r"localparam\s+int\s+FMA_PIPES\s*=\s*(\d+)", stream.read())
    return int(match.group(1))


def workloads(seed, iterations):
    return [
        ("target", "streaming kernel, two loads and two stores with every three FMAs",
         streaming_kernel(seed, iterations, KERNEL_FULL)),
        ("half_rate", "streaming kernel, one load and one store with every three FMAs",
         streaming_kernel(seed, iterations, KERNEL_HALF)),
        ("short_distance", "kernel mix, sources from the 4th to the 24th most recent write",
         recent_sources_workload(seed, iterations * 7, 4, 24)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pipes", type=int, nargs="*", default=[3])
    parser.add_argument("--rotations", type=int, default=1)
    parser.add_argument("--horizon", type=int, default=10)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--sets", type=int, default=1)
    parser.add_argument("--store-sets", type=int, default=2)
    parser.add_argument("--store-depth", type=int, default=4)
    parser.add_argument("--load-depth", type=int, default=5)
    parser.add_argument("--latest", action="store_true", help="reads take the latest free edge")
    parser.add_argument("--retry", type=int, default=2)
    parser.add_argument("--lead", type=int, default=1)
    parser.add_argument("--slip", type=int, default=2)
    parser.add_argument("--store-lead", type=int, default=0)
    parser.add_argument("--store-latest", action="store_true")
    parser.add_argument("--load-choices", type=int, default=6)
    parser.add_argument("--load-ahead", type=int, default=16)
    parser.add_argument("--reach", type=int, default=8, help="edges searched back from a window's end, 0 all")
    parser.add_argument("--serial", action="store_true", help="each read sees every earlier pick")
    parser.add_argument("--triple", default="ends", choices=["ends", "classes"])
    parser.add_argument("--split", action="store_true", help="loads and stores from their own queue")
    parser.add_argument("--only", help="run only this workload")
    parser.add_argument("--cases", help="folder for the testbench's operation lists")
    parser.add_argument("--case-pipes", type=int,
                        help="pipes of the cases, FMA_PIPES of the RTL package by default")
    parser.add_argument("--trace", help="file for a trace of the first run")
    arguments = parser.parse_args()

    policy = Policy(rotations=arguments.rotations, horizon=arguments.horizon,
                    depth=arguments.depth, sets=arguments.sets, store_sets=arguments.store_sets,
                    store_depth=arguments.store_depth, load_depth=arguments.load_depth,
                    latest=arguments.latest, split=arguments.split,
                    retry=arguments.retry, lead=arguments.lead, slip=arguments.slip,
                    store_lead=arguments.store_lead, load_choices=arguments.load_choices,
                    load_ahead=arguments.load_ahead, store_latest=arguments.store_latest,
                    reach=arguments.reach, serial=arguments.serial, triple=arguments.triple)
    print("policy: " + policy.describe())
    print("kernel distance D = %d operations, seed %d, %d iterations" % (
        KERNEL_DISTANCE, arguments.seed, arguments.iterations))
    trace = open(arguments.trace, "w") if arguments.trace else None
    for pipes in arguments.pipes:
        for name, text, ops in workloads(arguments.seed, arguments.iterations):
            if arguments.only and name != arguments.only:
                continue
            sequencer = Sequencer(pipes, policy, trace)
            trace = None
            run_on(sequencer, ops)
            value = fma_per_cycle(sequencer)
            loads, stores = line_rates(sequencer)
            label = "fma_per_cycle" if name == "target" else "fma_per_cycle_" + name
            print("%s: %s, %d operations" % (name, text, len(ops)))
            print("  FIGURE %s %.2f  pipes %d  peak %d  target %d  %s" % (
                label, value, pipes, 4 * pipes, 4 * pipes - 1,
                ("met" if value >= 4 * pipes - 1 else "MISSED") if name == "target" else "reported"))
            print("  load lines per cycle %.3f  store lines per cycle %.3f" % (loads, stores))
            for line in loss_report(sequencer, pipes):
                print(line)

    if arguments.cases:
        os.makedirs(arguments.cases, exist_ok=True)
        case_pipes = arguments.case_pipes or package_pipes()
        cases = [
            ("sustained", streaming_kernel(arguments.seed, 600, KERNEL_FULL)),
            ("random", random_workload(arguments.seed, 4000, 24)),
            ("hazard", random_workload(arguments.seed + 1, 2000, 6)),
        ]
        for name, case in cases:
            sequencer = Sequencer(case_pipes, policy)
            run_on(sequencer, case)
            write_case(os.path.join(arguments.cases, name), case, sequencer)
            print("case %-9s %d pipes %5d ops  last pop %6d  fma_per_cycle %.2f" % (
                name, case_pipes, len(case), max(sequencer.pop_cycle.values()), fma_per_cycle(sequencer)))


if __name__ == "__main__":
    main()
