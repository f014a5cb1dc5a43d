#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Operation, line and store files of the quad testbench
# ----------------------------------------------------------------------------

"""Case files of the quad testbench, with store lines from the reference model."""

import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cycle_model as cycle  # noqa: E402
from model.vpu_model import (  # noqa: E402
    OPC_FMA, OPC_FMA_BF16, OPC_LOAD, OPC_NOP, OPC_STORE, QuadModel, decode_op, encode_op, lines_used,
)

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"
MASK = 0xFFFFFFFF
RECORDS = 8191
PIPES = 3

# line kinds and flags
EXPLICIT, HASH_FP32, HASH_BF16 = 0, 1, 2
NO_CREDIT = 1

# store flags; an unchecked line is judged by its strobes and last flag alone
LAST, SIGNATURE, UNCHECKED = 1, 2, 4


# ============================================================================
# Data shared with the bench
# ============================================================================

def mix32(x):
    x = (x * 0x9E3779B1) & MASK
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & MASK
    x ^= x >> 13
    return x


def hashed_element(kind, seed, element):
    h = mix32((seed * 8 + element) & MASK)
    if kind == HASH_FP32:
        return (h >> 31) << 31 | (112 + (h >> 27 & 0xF)) << 23 | (h & 0x7FFFFF)
    high = (h >> 31) << 15 | (120 + (h >> 28 & 0x7)) << 7 | (h >> 16 & 0x7F)
    low = (h >> 15 & 1) << 15 | (120 + (h >> 12 & 0x7)) << 7 | (h & 0x7F)
    return high << 16 | low


def line_signature(elements8, strobe):
    s = 0x811C9DC5
    for position in range(8):
        value = elements8[position] if elements8[position] is not None else 0
        byte_mask = 0
        for byte in range(4):
            if strobe >> (4 * position + byte) & 1:
                byte_mask |= 0xFF << 8 * byte
        s = ((s ^ (value & byte_mask)) * 0x01000193) & MASK
        s ^= s >> 15
    return s


# ============================================================================
# One run's case
# ============================================================================

class Case:
    """Operations, load-return lines and expected store lines of one run."""

    def __init__(self, name, seed, signature=False):
        self.name = name
        self.rng = random.Random(seed)
        self.signature = signature
        self.model = QuadModel()
        self.ops = []
        self.lines = []
        self.stores = []
        self.segment = 0
        self.next_tag = 0
        self.next_seed = 1
        self.keep_stores = True
        self.notes = []
        self.timed = set()

    # ------------------------------------------------------------------------
    # Segments and restarts
    # ------------------------------------------------------------------------

    def seg(self, number, keep_stores=True):
        if not 0 <= number < 256:
            raise ValueError("segment numbers are eight bits")
        self.segment = number
        self.keep_stores = keep_stores

    def restart(self):
        """The quad lost its rows and register contents (reset or link drop)."""
        self.model.reset()
        self.next_tag = 0

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def line(self, elements=None, kind=HASH_FP32, flags=0, tag=None, deliver=True):
        if tag is None:
            tag = self.next_tag
            self.next_tag = (self.next_tag + 1) % 128
        seed = 0
        if elements is None:
            seed = self.next_seed
            self.next_seed += 1
            elements = [hashed_element(kind, seed, e) for e in range(8)]
        else:
            kind = EXPLICIT
        self.lines.append((self.segment, kind, flags, tag, seed, list(elements)))
        if deliver:
            self.model.line_arrive(tag, elements)
        return tag

    def op(self, word, gap=0, flags=0, checked=True):
        self.ops.append((self.segment, flags, gap, word))
        for elements, strobe, last in self.model.execute(word):
            for position, value in enumerate(elements):
                if strobe >> 4 * position & 1 and value is None and checked:
                    raise RuntimeError(f"{self.name}: a store reads an undefined element")
            if self.keep_stores:
                self.stores.append((self.segment, elements, strobe, last, checked))

    def load(self, dest, count=32, offset=0, kind=HASH_FP32, data=None, gap=0):
        """A load and its lines; data is a list of lines of eight elements."""
        used = lines_used(offset, count)
        first = self.next_tag
        for k in range(used):
            self.line(None if data is None else data[k], kind)
        self.op(encode_op(OPC_LOAD, dest=dest, count=count, offset=offset, tag=first if used else self.next_tag), gap)

    def fma(self, dest, a, b, c, bf16=False, neg_prod=0, neg_add=0, round_zero=0, gap=0):
        opcode = OPC_FMA_BF16 if bf16 else OPC_FMA
        self.op(encode_op(opcode, dest=dest, src_a=a, src_b=b, src_c=c, neg_prod=neg_prod,
                          neg_add=neg_add, round_zero=round_zero), gap)

    def store(self, source, count=32, offset=0, gap=0, checked=True):
        self.op(encode_op(OPC_STORE, src_a=source, count=count, offset=offset), gap, checked=checked)

    def nop(self, opcode=OPC_NOP, gap=0, noise=0):
        """An operation that does nothing; noise fills bits 91:0."""
        self.op(opcode << 92 | noise, gap)

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def write(self):
        header = f"// generated by {COMMAND} {self.name}, do not edit"
        op_words = [seg << 120 | flags << 112 | gap << 96 | word for seg, flags, gap, word in self.ops]
        line_words = []
        for seg, kind, flags, tag, seed, elements in self.lines:
            data = 0
            if kind == EXPLICIT:
                for position, value in enumerate(elements):
                    data |= value << 32 * position
            line_words.append(data << 64 | seed << 32 | seg << 24 | kind << 16 | flags << 8 | tag)
        store_words = []
        for seg, elements, strobe, last, checked in self.stores:
            flags = LAST if last else 0
            if not checked:
                data = 0
                flags |= UNCHECKED
            elif self.signature:
                data = line_signature(elements, strobe)
                flags |= SIGNATURE
            else:
                data = 0
                for position, value in enumerate(elements):
                    if value is not None:
                        data |= value << 32 * position
            store_words.append(data << 48 | strobe << 16 | seg << 8 | flags)
        timing_words = [0] * len(self.ops)
        for seg in sorted(self.timed):
            indices = [i for i, record in enumerate(self.ops) if record[0] == seg]
            if not indices:
                raise RuntimeError(f"{self.name}: timed segment {seg} holds no operations")
            edges = queue_schedule([(self.ops[i][2], model_op(n, self.ops[i][3])) for n, i in enumerate(indices)])
            for i, edge in zip(indices, edges):
                timing_words[i] = 1 << 31 | (edge - edges[0])
        files = [("ops", op_words), ("lines", line_words), ("stores", store_words)]
        if self.timed:
            files.append(("timing", timing_words))
        for suffix, words in files:
            if len(words) > RECORDS:
                raise RuntimeError(f"{self.name}.{suffix}: {len(words)} records, the bench holds {RECORDS}")
            text = [header, f"{len(words):x}"] + [f"{word:x}" for word in words]
            (CASES / f"{self.name}.{suffix}.hex").write_text("\n".join(text) + "\n")


# ============================================================================
# Register pools
# ============================================================================

class FreeList:
    """Physical registers handed out from a shuffled free list."""

    def __init__(self, rng, registers=range(256)):
        self.rng = rng
        self.free = list(registers)
        rng.shuffle(self.free)

    def take(self):
        return self.free.pop(0)

    def give(self, register):
        self.free.append(register)


def distinct_line(base, line):
    """Eight FP32 elements, distinct across lines and lanes, near 1.0 to 2.0."""
    return [0x3F800000 | ((base * 64 + line * 8 + e) * 2749) & 0x7FFFFF for e in range(8)]


# ============================================================================
# Cycle model of the sequencer
# ============================================================================

class Placements(cycle.Sequencer):
    """The cycle model, keeping every FMA placement with the window of each read."""

    def __init__(self, pipes, policy):
        cycle.Sequencer.__init__(self, pipes, policy)
        self.placed = []

    def commit_fma(self, decision, placement):
        rotation, _, _, _, forward, edges, word_set, _ = placement
        pipe = self.pipes[decision.pipe]
        lows = [[pipe.last_select[k][word_set][word] for word in range(4)] for k in range(3)]
        before = pipe.contexts[-1].writer if pipe.contexts else pipe.done
        cycle.Sequencer.commit_fma(self, decision, placement)
        self.placed.append({
            "op": decision.op, "pipe": decision.pipe, "start": decision.start, "rotation": rotation,
            "edges": edges, "forward": forward, "lows": lows,
            "previous": None if before is None else before.time,
        })

    def window_ends(self):
        """Reads of operations that follow the one before on their pipe back to
        back, at the low end of their window (the cycle in which the operation
        before last selects the word) and at the high end (the cycle before the
        word's own first selection)."""
        low = high = both = 0
        for placed in self.placed:
            if placed["previous"] is None or placed["start"] - placed["previous"] != 8:
                continue
            ends = [0, 0]
            for k in range(3):
                if placed["forward"][k] is not None:
                    continue
                for position, edge in enumerate(placed["edges"][k]):
                    word = (position + placed["rotation"]) % 4
                    ends[0] += edge == placed["lows"][k][word]
                    ends[1] += edge == placed["start"] + 2 * position - 1
            low += ends[0]
            high += ends[1]
            both += bool(ends[0] and ends[1])
        return low, high, both


def model_op(index, word):
    fields = decode_op(word)
    return cycle.Op(index, fields.opcode, fields.dest, (fields.src_a, fields.src_b, fields.src_c),
                    fields.count, fields.offset, fields.tag, fields.neg_prod, fields.neg_add,
                    fields.round_zero)


def schedule(records, queue=4):
    """Runs (gap, operation) pairs through the cycle model as the bench offers
    them. An operation is offered its gap after the handshake of the one
    before, is taken while fewer than `queue` wait, and reaches stage 1 in the
    cycle that follows its handshake edge."""
    ops = [op for _, op in records]
    sequencer = Placements(PIPES, cycle.Policy())
    waiting = []
    offered = 0
    handshake = -1
    while offered < len(ops) or waiting or sequencer.busy():
        now = sequencer.cycle
        if offered < len(ops) and len(waiting) < queue and now >= handshake + 1 + records[offered][0]:
            waiting.append(ops[offered])
            handshake = now
            offered += 1
        if sequencer.step([waiting[0] if waiting else None]):
            waiting.pop(0)
        if sequencer.cycle > 200 * len(ops) + 1000:
            raise RuntimeError("the cycle model makes no progress")
    return sequencer


def bench_schedule(case, segments):
    """The case's operations of some segments through the cycle model."""
    records = [(gap, word) for seg, _, gap, word in case.ops if seg in segments]
    return schedule([(gap, model_op(index, word)) for index, (gap, word) in enumerate(records)])


def queue_schedule(records, depth=4):
    """Handshake cycles of (gap, operation) pairs offered as the bench offers
    them, behind the quad's operation queue of `depth` entries. op_ready is
    registered from the fill of the cycle before, so a pop frees an entry for
    a handshake two edges later, and a push into the last free entry drops
    it at once. An operation is in stage 1 from the cycle that follows its
    handshake edge."""
    ops = [op for _, op in records]
    sequencer = Placements(PIPES, cycle.Policy())
    waiting = []
    handshakes = []
    fill = 0
    ready = True
    popped = False
    while len(handshakes) < len(ops) or waiting or sequencer.busy():
        now = sequencer.cycle
        offered = len(handshakes)
        push = offered < len(ops) and ready and \
            now >= (handshakes[-1] if handshakes else -1) + 1 + records[offered][0]
        if push:
            waiting.append(ops[offered])
            handshakes.append(now)
        ready = fill != depth and not (fill == depth - 1 and push)
        fill += int(push) - int(popped)
        popped = bool(sequencer.step([waiting[0] if waiting else None]))
        if popped:
            waiting.pop(0)
        if sequencer.cycle > 200 * len(ops) + 1000:
            raise RuntimeError("the cycle model makes no progress")
    return handshakes


def live_in(ops):
    """Registers that the operations read before they write them."""
    written, needed = set(), []
    for op in ops:
        for source in op.reads():
            if source not in written and source not in needed:
                needed.append(source)
        if op.writes_register():
            written.add(op.dest)
    return needed


def add_model_ops(case, ops, kind, bf16=False, flags=False):
    """Operations of the cycle model's workloads, their loads with fresh lines."""
    for op in ops:
        if op.opcode == cycle.OP_LOAD:
            case.load(op.dest, count=op.count, offset=op.offset, kind=kind)
        elif op.opcode == cycle.OP_STORE:
            case.store(op.src[0], count=op.count, offset=op.offset)
        elif op.is_fma():
            bits = [case.rng.getrandbits(1) if flags else 0 for _ in range(3)]
            case.fma(op.dest, *op.src, bf16=bf16, neg_prod=bits[0], neg_add=bits[1], round_zero=bits[2])
        else:
            case.nop(op.opcode)


# ============================================================================
# Runs
# ============================================================================

# Iterations of the streaming kernels and operations of the short-distance
# mix. The bench holds 8191 records of each kind, and each kernel load and
# store moves four lines.
FULL_ITERATIONS = 480
HALF_ITERATIONS = 160
SHORT_OPERATIONS = 700
BF16_ITERATIONS = 320


def workload(name, bf16):
    """The cycle model's throughput workloads, each after a segment that loads
    the registers it reads first. FP32: the streaming kernel (segment 1), the
    half-rate kernel (3) and the short-distance mix (5). BF16: the kernel in
    packed BF16 (segment 1)."""
    seed = 11 if bf16 else 7
    case = Case(name, seed, signature=True)
    kind = HASH_BF16 if bf16 else HASH_FP32
    if bf16:
        parts = [(cycle.streaming_kernel(seed, BF16_ITERATIONS, cycle.KERNEL_FULL), False)]
    else:
        parts = [(cycle.streaming_kernel(seed, FULL_ITERATIONS, cycle.KERNEL_FULL), False),
                 (cycle.streaming_kernel(seed + 1, HALF_ITERATIONS, cycle.KERNEL_HALF), False),
                 (cycle.recent_sources_workload(seed + 2, SHORT_OPERATIONS, 4, 24), True)]
    for number, (ops, flags) in enumerate(parts):
        case.seg(2 * number)
        for register in live_in(ops):
            case.load(register, kind=kind)
        case.seg(2 * number + 1)
        add_model_ops(case, ops, kind, bf16=bf16, flags=flags)
    return case


# A store whose placement fails tries again two cycles later, so a store that
# waits for its source starts at the first fitting cycle or one after it. The
# latency run offers each dependent store twice, one cycle apart, and the
# earlier of the two lines shows the first fitting cycle.
LOAD_STORE_GAPS = (2, 3)
CHAIN_STORE_GAPS = (8, 9)


def latency():
    """Segment 1 a store alone, 2 and 3 a load and its store, 4 to 11 chains
    of 1 to 4 FMAs and their store (two segments a length), 12 and 13 the
    late store credit."""
    case = Case("latency", 3)
    x, y, z, w = 10, 21, 35, 44

    case.seg(0)
    for index, register in enumerate((x, y, z, w)):
        case.load(register, data=[distinct_line(index, k) for k in range(4)])

    # store alone
    case.seg(1)
    case.store(x)

    # load and a dependent store; their lines are sent with the setup
    for number, gap in enumerate(LOAD_STORE_GAPS):
        case.seg(2 + number)
        case.load(60 + number, data=[distinct_line(7 + number, k) for k in range(4)])
        case.store(60 + number, gap=gap)

    # chains of 1 to 4 dependent FMAs, each ending in a store
    for length in range(1, 5):
        for number, gap in enumerate(CHAIN_STORE_GAPS):
            case.seg(2 + 2 * length + number)
            source = x
            for k in range(length):
                dest = 100 + 10 * length + 5 * number + k
                case.fma(dest, source, y, z)
                source = dest
            case.store(source, gap=gap)

    # credit taken up by two full stores, then one line waits for a late credit
    case.seg(12)
    case.store(y)
    case.store(z)
    case.seg(13)
    case.store(w, count=8)
    return case


# First segment of the loads that run back to back; those below stand alone.
LOADS_BATCH = 100
LOADS_BURST = 120


def loads():
    case = Case("loads", 4)
    pool = list(range(8, 8 + 24))

    case.seg(0)
    for register in pool:
        case.load(register, kind=HASH_FP32)

    # alone, each followed by dependent stores, for the latency
    segment = 1
    for offset in range(8):
        for count in (1, 8, 13, 32, 40, 63):
            if count in (40, 63) and offset not in (0, 5):
                continue
            case.seg(segment)
            dest = pool[segment % len(pool)]
            case.load(dest, count=count, offset=offset, kind=HASH_FP32 if segment % 2 else HASH_BF16)
            case.store(dest)
            case.store(dest, count=count, offset=offset)
            segment += 1

    # every count from 0 to 32 at every offset, back to back
    for offset in range(8):
        case.seg(LOADS_BATCH + offset)
        for count in range(33):
            dest = pool[(offset * 33 + count) % len(pool)]
            case.load(dest, count=count, offset=offset, kind=HASH_BF16 if count % 2 else HASH_FP32)
            case.store(dest)
            if count:
                case.store(dest, count=count, offset=offset)

    # full loads back to back with every line in place, then their stores
    case.seg(LOADS_BURST)
    burst = pool[:8]
    for dest in burst:
        case.load(dest, kind=HASH_FP32)
    for dest in burst:
        case.store(dest)

    case.timed.update(range(1, segment))
    case.timed.add(LOADS_BURST)
    return case


def stores():
    case = Case("stores", 5)
    fp32 = [40 + k for k in range(8)]
    bf16 = [80 + k for k in range(8)]

    case.seg(0)
    for register in fp32:
        case.load(register, kind=HASH_FP32)
    for register in bf16:
        case.load(register, kind=HASH_BF16)

    # every count and offset, in four chunks under withheld credit
    sweep = [(count, offset) for offset in range(8) for count in range(33)]
    chunk = (len(sweep) + 3) // 4
    for part in range(4):
        case.seg(1 + part)
        for index, (count, offset) in enumerate(sweep[part * chunk:(part + 1) * chunk]):
            source = (fp32 if index % 2 else bf16)[index % 8]
            case.store(source, count=count, offset=offset)

    # full lines until the 128 rows are reserved
    case.seg(5)
    for index in range(34):
        case.store((fp32 + bf16)[index % 16])

    # seven head-and-tail stores and a one-line store take 15 strobe entries
    case.seg(6)
    for index in range(7):
        case.store(fp32[index], offset=1)
    case.store(bf16[0], count=4)
    case.store(bf16[1], offset=1)
    case.store(bf16[2], count=13, offset=3)
    return case


def link():
    case = Case("link", 6)

    def traffic(seed_register):
        base = seed_register
        case.load(base, kind=HASH_FP32)
        case.load(base + 1, count=20, offset=3, kind=HASH_FP32)
        case.fma(base + 2, base, base + 1, base)
        case.store(base + 2)
        case.store(base + 1, count=20, offset=3)

    # start-up with the cache one cycle before, with and after the quad
    for start in range(3):
        case.seg(start)
        case.restart()
        traffic(16 + 8 * start)

    # a second line for a valid row: written, and its credit is not returned
    case.seg(3)
    case.restart()
    case.line(kind=HASH_FP32, tag=5)
    case.line(kind=HASH_FP32, tag=5)
    case.line(kind=HASH_FP32, tag=6)
    case.op(encode_op(OPC_LOAD, dest=50, count=16, offset=0, tag=5))
    case.store(50)

    # the cache spends its last 127 credits, then sends a line with none
    case.seg(4)
    case.next_tag = 7
    for _ in range(127):
        case.line(kind=HASH_FP32)
    case.line(kind=HASH_FP32, flags=NO_CREDIT, tag=9, deliver=False)
    if case.model.line_arrive(9, [0] * 8):
        raise RuntimeError("the model took a line with no credit")
    tag, left = 7, 127
    while left:
        count = min(32, 8 * left)
        case.op(encode_op(OPC_LOAD, dest=51 + tag % 4, count=count, offset=0, tag=tag))
        if tag in (7, 127):
            case.store(51 + tag % 4)
        tag, left = (tag + count // 8) % 128, left - count // 8

    # the cache restarts while stores wait for credit and a load for its lines
    case.seg(5, keep_stores=False)
    case.restart()
    case.load(60)
    for _ in range(6):
        case.store(60)
    case.load(61)
    case.store(61)
    case.fma(62, 60, 61, 60)
    case.store(62)
    case.seg(6)
    case.restart()
    traffic(70)

    # vrst_n alone while the cache holds a line request it has no credit for
    case.seg(7, keep_stores=False)
    case.restart()
    for _ in range(129):
        case.line(kind=HASH_FP32, deliver=False)
    case.seg(8)
    case.restart()
    traffic(90)

    # The cache restarts with the first operation already offered: a store
    # of a register the restart left undefined, judged by strobes alone.
    case.seg(9)
    case.restart()
    case.store(100, count=8, checked=False)
    traffic(100)
    return case


def chaining():
    case = Case("chaining", 8)
    sources = [3, 11, 19, 28, 37, 46]

    case.seg(0)
    for register in sources:
        case.load(register, kind=HASH_FP32)
    case.load(60, kind=HASH_BF16)
    case.load(61, kind=HASH_BF16)

    # distinct elements for the late starts
    odd, even, shared = (1, 5, 7), (2, 4, 6), (10, 18)
    for index, register in enumerate(odd + even + shared):
        case.load(register, data=[distinct_line(20 + index, k) for k in range(4)])

    # long dependent chain, back to back, the dependence moving over a, b and c
    case.seg(1)
    previous, results = sources[0], []
    for k in range(24):
        dest = 100 + k
        operands = [sources[(k + j) % 6] for j in range(3)]
        operands[k % 3] = previous
        case.fma(dest, *operands, neg_prod=k % 2)
        previous = dest
        results.append(dest)
    for register in results[::3] + [results[-1]]:
        case.store(register)

    # producer and consumer with gaps that move the start from S+5 to beyond S+9
    case.seg(2)
    results = []
    for gap in range(12):
        for fillers in range(3):
            producer = 130 + (gap * 3 + fillers) % 60
            consumer = 200 + (gap * 3 + fillers) % 50
            case.fma(producer, sources[gap % 6], sources[(gap + 1) % 6], sources[(gap + 2) % 6])
            for f in range(fillers):
                case.fma(250 + f, sources[f], sources[f + 1], sources[f + 2])
            inputs = [sources[3], sources[4], sources[5]]
            inputs[(gap + fillers) % 3] = producer
            if fillers == 2:
                inputs = [producer, producer, producer]
            case.fma(consumer, *inputs, gap=gap, round_zero=fillers % 2)
            case.store(consumer, gap=0)

    # two producers in flight feed one consumer, and packed BF16
    case.seg(3)
    for k in range(8):
        case.fma(20 + k, sources[k % 6], sources[(k + 2) % 6], sources[(k + 4) % 6])
        case.fma(30 + k, sources[(k + 1) % 6], 20 + k, sources[(k + 3) % 6])
        case.fma(40 + k, 20 + k, 30 + k, 20 + k, gap=k % 3)
        case.store(40 + k)
    previous = 60
    for k in range(6):
        case.fma(64 + k, previous, 61, previous, bf16=True, neg_add=k % 2)
        previous = 64 + k
    case.store(previous)

    # Consumers that start 6 to 8 cycles after their producer take its results
    # forwarded. Producers read and write even banks and the other operations
    # odd ones, so that only a busy pipe or a source in the producer's bank
    # holds a consumer back. Every group opens with 20 idle cycles to find the
    # pipes empty.
    case.seg(4)
    producers = [8 * k + 2 for k in range(26, 30)]
    consumers = list(range(131, 210, 2))
    fillers = list(range(241, 256, 2))
    count = 0

    def group(gaps, position, others, consumer_gap):
        nonlocal count
        for gap in gaps[:-1]:
            case.fma(fillers[count % len(fillers)], *odd, gap=gap)
            count += 1
        producer = producers[count % len(producers)]
        consumer = consumers[count % len(consumers)]
        count += 1
        case.fma(producer, *even, gap=gaps[-1])
        inputs = list(others)
        inputs.insert(position, producer)
        case.fma(consumer, *inputs, gap=consumer_gap)
        case.store(consumer)

    # a busy pipe that frees after the producer's start, pipe 0 then pipe 1
    for position in range(3):
        for gap in range(4):
            group([20, gap], position, (5, 7), 0)
        for gap in range(4, 8):
            group([20, gap, 0], position, (5, 7), 0)

    # one or two sources in the producer's bank, the producer on either pipe
    for lead in ([20], [20, 2]):
        for others in ((5, 7), (10, 5), shared):
            for position in range(3):
                for gap in range(6):
                    group(lead, position, others, gap)

    forwarding_segment(case, 5)
    case.timed.update(range(1, 6))
    return case


# ============================================================================
# Forwarding between every pair of pipes
# ============================================================================

# Fillers read and write odd banks, producers even ones, so that only the
# pipes' occupancy steers where each operation goes.
FILLER_SOURCES = (1, 5, 7)
PRODUCER_SOURCES = (2, 4, 6)
SAME_BANK = (10, 18)


def group_records(pattern, position, others, producer=210, consumer=131, fillers=tuple(range(241, 256, 2))):
    """Model operations of one group: roles f (filler), p (producer) and c
    (consumer, which reads the producer at `position`), then a store."""
    records = []
    used = 0
    for role, gap in pattern:
        index = len(records)
        if role == "f":
            op = cycle.Op(index, cycle.OP_FMA, fillers[used % len(fillers)], FILLER_SOURCES)
            used += 1
        elif role == "p":
            op = cycle.Op(index, cycle.OP_FMA, producer, PRODUCER_SOURCES)
        else:
            sources = list(others)
            sources.insert(position, producer)
            op = cycle.Op(index, cycle.OP_FMA, consumer, sources)
        records.append((gap, op))
    records.append((0, cycle.Op(len(records), cycle.OP_STORE, 0, (consumer, 0, 0), 32)))
    return records


def forwarded_pair(sequencer, producer, consumer, position):
    """Pipes of a producer and its consumer, when the consumer forwarded."""
    placed = {entry["op"].index: entry for entry in sequencer.placed}
    if producer not in placed or consumer not in placed:
        return None
    forward = placed[consumer]["forward"][position]
    if forward is None or forward[0] != placed[producer]["pipe"]:
        return None
    return placed[producer]["pipe"], placed[consumer]["pipe"]


def forwarding_patterns():
    """For every producer pipe, consumer pipe, consumer input and the two
    kinds of other sources, the shortest group that the cycle model steers
    there from idle pipes."""
    wanted = {(p, q, k, same) for p in range(PIPES) for q in range(PIPES) for k in range(3)
              for same in (False, True)}
    found = {}
    shapes = []
    for before in range(PIPES + 1):
        for spacing in itertools.product((0, 2, 5), repeat=max(0, before - 1)):
            for producer_gap in range(9):
                for after in range(PIPES):
                    for consumer_gap in range(3):
                        pattern = [("f", 30 if j == 0 else spacing[j - 1]) for j in range(before)]
                        pattern.append(("p", 30 if before == 0 else producer_gap))
                        pattern += [("f", 0)] * after
                        pattern.append(("c", consumer_gap))
                        shapes.append(pattern)
    shapes.sort(key=len)
    for pattern in shapes:
        for k in range(3):
            for same in (False, True):
                roles = [role for role, _ in pattern]
                sequencer = schedule(group_records(pattern, k, SAME_BANK if same else FILLER_SOURCES[1:]))
                pair = forwarded_pair(sequencer, roles.index("p"), roles.index("c"), k)
                if pair is not None and (*pair, k, same) in wanted:
                    found[(*pair, k, same)] = pattern
                    wanted.discard((*pair, k, same))
        if not wanted:
            return found
    raise RuntimeError(f"no group found for {sorted(wanted)}")


def forwarding_segment(case, segment):
    """Every producer pipe into every input of every consumer pipe, once with
    the consumer's other sources in odd banks and once in the producer's own
    bank, so that all three sources of the consumer share a bank."""
    case.seg(segment)
    producers = [8 * k + 2 for k in range(26, 30)]
    consumers = list(range(131, 210, 2))
    fillers = list(range(241, 256, 2))
    expected = []
    count = 0
    used = 0
    for (p, q, k, same), pattern in sorted(forwarding_patterns().items()):
        producer = producers[count % len(producers)]
        consumer = consumers[count % len(consumers)]
        count += 1
        for role, gap in pattern:
            if role == "f":
                case.fma(fillers[used % len(fillers)], *FILLER_SOURCES, gap=gap)
                used += 1
            elif role == "p":
                index = len(case.ops)
                case.fma(producer, *PRODUCER_SOURCES, gap=gap)
            else:
                inputs = list(SAME_BANK if same else FILLER_SOURCES[1:])
                inputs.insert(k, producer)
                expected.append((index, len(case.ops), k, (p, q)))
                case.fma(consumer, *inputs, gap=gap, neg_add=count % 2)
        case.store(consumer)

    # the whole segment in the model, each group as it was found alone
    first = next(i for i, record in enumerate(case.ops) if record[0] == segment)
    sequencer = bench_schedule(case, {segment})
    seen = {forwarded_pair(sequencer, producer - first, consumer - first, k) + (k,)
            if forwarded_pair(sequencer, producer - first, consumer - first, k) else None
            for producer, consumer, k, _ in expected}
    seen.discard(None)
    case.notes.append(f"segment {segment}: the cycle model forwards {len(seen)} of 27 pipe and input pairs")
    if len(seen) != PIPES * PIPES * 3:
        raise RuntimeError(f"{case.name}: the cycle model forwards only {len(seen)} pipe and input pairs")


def conflicts():
    case = Case("conflicts", 9)
    bank = [8 * k + 3 for k in range(12)]
    other = [8 * k + 4 for k in range(6)]

    case.seg(0)
    for register in bank + other:
        case.load(register, kind=HASH_FP32)

    # sources equal mod 8 in a and b
    case.seg(1)
    for k in range(48):
        case.fma(100 + k, bank[k % 12], bank[(k + 5) % 12], other[k % 6])

    # all three sources in one bank
    case.seg(2)
    for k in range(48):
        case.fma(150 + k, bank[k % 12], bank[(k + 3) % 12], bank[(k + 7) % 12])

    # two pipes in phase plus a store that reads the same banks
    case.seg(3)
    for k in range(24):
        case.fma(200 + 2 * k, bank[k % 12], other[k % 6], bank[(k + 1) % 12])
        case.fma(201 + 2 * k, bank[(k + 2) % 12], other[(k + 1) % 6], bank[(k + 4) % 12])
        case.store(bank[(k + 6) % 12])

    # one register in every input, and a destination that is also a source
    case.seg(4)
    case.fma(96, bank[0], bank[0], bank[0])
    case.fma(bank[1], bank[1], bank[2], bank[1])
    case.fma(97, bank[1], bank[1], other[0])

    case.seg(5)
    for dest in list(range(100, 148, 7)) + list(range(150, 198, 7)) + [200, 201, 246, 247, 96, bank[1], 97]:
        case.store(dest)

    # one register written twice with idle cycles between, by one pipe, by
    # both pipes or by an FMA and then a load, and then stored
    case.seg(6)
    for idle in (0, 1, 2, 3, 5, 8, 12, 20):
        case.fma(210, bank[0], other[1], bank[2], gap=20)
        case.fma(210, other[0], bank[4], other[5], gap=idle)
        case.store(210)
        case.fma(211, bank[1], other[2], bank[5], gap=20)
        case.fma(212, bank[6], other[3], other[4], gap=idle)
        case.fma(211, other[1], bank[7], other[2])
        case.store(211)
        case.fma(213, bank[2], other[4], bank[8], gap=20)
        case.load(213, kind=HASH_FP32, gap=idle)
        case.store(213)

    # Placement around busy read ports: the second FMA reads one register
    # twice, the third consumes the first one's result with its other two
    # sources equal, and the last reads the twice-read register again, in
    # every source position and with several gaps.
    case.seg(7)
    twice, single = 13, 37
    for register in (1, 7, twice, single):
        case.load(register, kind=HASH_FP32)
    for position in range(3):
        for gaps in itertools.product((0, 1), (0, 2, 4), (0, 2, 4)):
            operands = [other[0], 1]
            operands.insert(position, twice)
            case.fma(5, 7, 1, bank[0], gap=20)
            case.fma(15, single, twice, twice, gap=gaps[0])
            case.fma(10, 5, 7, 7, gap=gaps[1])
            case.fma(2, *operands, gap=gaps[2])
            case.store(2)
            case.store(10)

    # A store and an FMA on an idle quad. Every word's window opens at the
    # same edge, so only the one capture a cycle of each buffer spreads the
    # reads of one source.
    case.seg(8)
    pairs = [
        ("store", other[0], (1, 7, bank[0])),
        ("fma", 13, (1, 7, bank[0])),
        ("fma", bank[3], (bank[0], bank[1], bank[2])),
        ("store", bank[4], (bank[5], bank[6], other[2])),
        ("store", other[3], (other[4], other[5], other[3])),
    ]
    for index, (first, stored, sources) in enumerate(pairs):
        if first == "store":
            case.store(stored, gap=30)
            case.fma(220 + index, *sources)
        else:
            case.fma(220 + index, *sources, gap=30)
            case.store(stored)
        case.store(220 + index, gap=30)

    # back-to-back FMAs on one pipe, with reads at both ends of their windows
    window_segment(case, 9, bank + other + [1, 7, 13, 37])
    case.timed.update(range(1, 10))
    return case


def window_segment(case, segment, pool, length=36):
    """Independent FMAs that the cycle model places back to back on their
    pipes, with some of their reads at the first edge of the window (the
    cycle in which the operation before last selects the word) and some at
    the last (the cycle before the word's first selection). Seeds are tried
    until one operation has both."""
    for seed in range(1, 200):
        rng = random.Random(seed)
        trial = Case(case.name, seed)
        trial.ops = []
        trial.seg(segment)
        for k in range(length):
            trial.op(encode_op(OPC_FMA, dest=160 + k, src_a=rng.choice(pool), src_b=rng.choice(pool),
                               src_c=rng.choice(pool)), gap=30 if k == 0 else 0)
        low, high, both = bench_schedule(trial, {segment}).window_ends()
        if low and high and both:
            break
    else:
        raise RuntimeError(f"{case.name}: no seed gives reads at both ends of a window")
    case.seg(segment)
    for _, _, gap, word in trial.ops:
        case.op(word, gap)
    for k in range(length):
        case.store(160 + k)
    case.notes.append(f"segment {segment}: seed {seed}, the cycle model reads {low} words at the first edge "
                      f"of their window and {high} at the last, both in {both} operations")


FP32_SPECIALS = {
    "zero": 0x00000000, "-zero": 0x80000000, "sub_min": 0x00000001, "sub_max": 0x007FFFFF,
    "-sub": 0x80400000, "min": 0x00800000, "-min": 0x80800000, "one": 0x3F800000,
    "-one": 0xBF800000, "two": 0x40000000, "-two": 0xC0000000, "half": 0x3F000000, "three": 0x40400000,
    "six": 0x40C00000, "max": 0x7F7FFFFF, "-max": 0xFF7FFFFF, "inf": 0x7F800000,
    "-inf": 0xFF800000, "nan": 0x7FC00000, "nan2": 0x7FC12345, "snan": 0x7F800001,
    "-nan": 0xFFC00000, "big": 0x5F800000, "small": 0x1F800000, "one_ulp": 0x3F800001,
    "below_one": 0x3F7FFFFF, "m30": 0xB0800000, "half_ulp": 0x33800000, "half_ulp+": 0x33800001,
    "half_max_ulp": 0x73000000,
}


def fp32_triples():
    s = FP32_SPECIALS
    named = [
        ("zero", "one", "zero"), ("-zero", "one", "zero"), ("-zero", "one", "-zero"),
        ("zero", "-one", "-zero"), ("zero", "one", "-zero"), ("-zero", "-zero", "-zero"),
        ("sub_min", "big", "zero"), ("sub_max", "one", "zero"), ("-sub", "one", "one"),
        ("one", "one", "sub_max"), ("sub_max", "inf", "one"), ("inf", "sub_min", "one"),
        ("min", "half", "zero"), ("small", "small", "zero"), ("-min", "half", "zero"),
        ("min", "m30", "min"), ("-min", "m30", "-min"), ("min", "one", "-min"),
        ("max", "two", "zero"), ("-max", "two", "zero"), ("big", "big", "big"),
        ("max", "one", "max"), ("max", "one", "half_max_ulp"), ("-max", "one", "-max"),
        ("nan", "one", "one"), ("nan2", "one", "one"), ("snan", "one", "one"),
        ("-nan", "one", "one"), ("one", "one", "nan"), ("one", "snan", "inf"),
        ("inf", "zero", "one"), ("inf", "one", "-inf"), ("inf", "one", "inf"),
        ("inf", "-one", "inf"), ("-inf", "-inf", "zero"), ("one", "one", "inf"),
        ("one", "one", "-one"), ("two", "three", "six"), ("-one", "one", "one"),
        ("one", "one", "half_ulp"), ("one_ulp", "one", "half_ulp"), ("one", "one", "half_ulp+"),
        ("below_one", "one_ulp", "zero"), ("one_ulp", "one_ulp", "-one"), ("three", "half", "-one"),
        ("-one", "one_ulp", "half_ulp"), ("big", "small", "-one"), ("max", "-two", "max"),
    ]
    return [tuple(s[n] for n in triple) for triple in named]


BF16_SPECIALS = {
    "zero": 0x0000, "-zero": 0x8000, "sub": 0x0001, "sub_max": 0x007F, "min": 0x0080,
    "-min": 0x8080, "one": 0x3F80, "-one": 0xBF80, "two": 0x4000, "half": 0x3F00,
    "three": 0x4040, "six": 0x40C0, "max": 0x7F7F, "-max": 0xFF7F, "inf": 0x7F80,
    "-inf": 0xFF80, "nan": 0x7FC0, "snan": 0x7F81, "-nan": 0xFFC1, "one_ulp": 0x3F81,
    "half_ulp": 0x3B80, "big": 0x5F80, "small": 0x1F80, "m10": 0xBA80, "half_max_ulp": 0x7B00,
}


def bf16_triples():
    s = BF16_SPECIALS
    named = [
        ("zero", "one", "zero"), ("-zero", "one", "-zero"), ("zero", "-one", "-zero"),
        ("sub", "big", "zero"), ("sub_max", "one", "one"), ("min", "half", "zero"),
        ("-min", "half", "zero"), ("min", "m10", "min"), ("small", "small", "zero"),
        ("max", "two", "zero"), ("-max", "two", "zero"), ("max", "one", "half_max_ulp"),
        ("nan", "one", "one"), ("snan", "one", "one"), ("-nan", "one", "inf"),
        ("inf", "zero", "one"), ("inf", "one", "-inf"), ("inf", "-one", "inf"),
        ("one", "one", "-one"), ("two", "three", "six"), ("one", "one", "half_ulp"),
        ("one_ulp", "one", "half_ulp"), ("-one", "one_ulp", "half_ulp"), ("big", "big", "big"),
        ("sub", "inf", "one"), ("-inf", "-inf", "zero"),
    ]
    return [tuple(s[n] for n in triple) for triple in named]


def special():
    case = Case("special", 10)
    rng = case.rng

    def random_fp32():
        return rng.getrandbits(1) << 31 | rng.choice([1, 2, 100, 127, 128, 200, 253, 254]) << 23 | rng.getrandbits(23)

    def random_bf16():
        return rng.getrandbits(1) << 15 | rng.choice([1, 2, 100, 127, 128, 200, 253, 254]) << 7 | rng.getrandbits(7)

    # FP32 triples fill two sets of three registers, one element each
    triples = fp32_triples()
    while len(triples) < 64:
        triples.append((random_fp32(), random_fp32(), random_fp32()))
    halves = bf16_triples()
    while len(halves) < 64:
        halves.append((random_bf16(), random_bf16(), random_bf16()))
    packed = [tuple(halves[2 * e][k] << 16 | halves[2 * e + 1][k] for k in range(3)) for e in range(32)]
    packed += [tuple(halves[2 * e + 1][k] << 16 | halves[2 * e][k] for k in range(3)) for e in range(32)]

    sets = []
    case.seg(0)
    for number, group in enumerate((triples[:32], triples[32:64], packed[:32], packed[32:64])):
        registers = [16 * number + 1, 16 * number + 2, 16 * number + 3]
        for k, register in enumerate(registers):
            elements = [group[e][k] for e in range(32)]
            case.load(register, data=[elements[8 * line:8 * line + 8] for line in range(4)])
        sets.append((registers, number >= 2))

    # loads and stores move the values unchanged
    case.seg(1)
    for registers, _ in sets:
        for register in registers:
            case.store(register)

    case.seg(2)
    dest = 100
    for registers, bf16 in sets:
        for flags in range(8):
            case.fma(dest, *registers, bf16=bf16, neg_prod=flags & 1, neg_add=flags >> 1 & 1, round_zero=flags >> 2)
            case.store(dest)
            dest += 1

    # An FMA writes all 32 elements whatever its count, offset and tag fields.
    case.seg(3)
    registers = sets[0][0]
    for count in list(range(33)) + [40, 63]:
        dest = 140 + count % 40
        case.op(encode_op(OPC_FMA, dest=dest, src_a=registers[count % 3], src_b=registers[(count + 1) % 3],
                          src_c=registers[(count + 2) % 3], count=count, offset=count % 8,
                          tag=rng.randrange(128)))
        case.store(dest)
    case.timed.update(range(1, 4))
    return case


def ahb():
    case = Case("ahb", 12)

    # counted traffic
    case.seg(0)
    for k in range(4):
        case.load(20 + k, kind=HASH_FP32)
    case.load(24, count=13, offset=5)
    for k in range(6):
        case.fma(30 + k, 20 + k % 4, 21, 22 + k % 2, bf16=k == 5)
    case.nop()
    case.nop(opcode=9)
    case.store(30)
    case.store(31, count=13, offset=3)
    case.store(24)

    # a load that waits for lines the cache withholds
    case.seg(1)
    case.load(40)
    case.store(40)

    # spaced, independent operations
    case.seg(2)
    case.fma(41, 20, 21, 22, gap=20)
    case.store(41, gap=20)
    return case


def resets():
    case = Case("resets", 13)

    # traffic that each vrst_n cuts short; the lines sent before it are checked
    case.seg(0)
    case.restart()
    for k in range(3):
        case.load(10 + k)
    for k in range(6):
        case.fma(20 + k, 10 + k % 3, 11, 12)
        case.store(20 + k)

    # Short recovery after each vrst_n, the first operation offered during
    # reset. It is a store of a register that the reset left undefined, so its
    # line is judged by strobes alone.
    for sweep in range(48):
        case.seg(1 + sweep)
        case.restart()
        case.store(30 + sweep % 8, count=8, checked=False)
        case.load(30 + sweep % 8, count=8, kind=HASH_FP32 if sweep % 2 else HASH_BF16)
        case.store(30 + sweep % 8, count=8)

    # traffic that hrst_n must not disturb
    case.seg(100)
    case.restart()
    for k in range(4):
        case.load(40 + k)
    for k in range(8):
        case.fma(50 + k, 40 + k % 4, 41, 42 + k % 2)
        case.store(50 + k)
    for k in range(4):
        case.store(40 + k, count=17, offset=k)
    return case


def random_mix():
    case = Case("random", 14, signature=True)
    rng = case.rng
    free = FreeList(rng)
    live = []
    kinds = {}

    case.seg(0)
    for _ in range(12):
        register = free.take()
        kind = rng.choice([HASH_FP32, HASH_BF16])
        case.load(register, kind=kind)
        live.append(register)

    def fresh():
        register = free.take()
        live.append(register)
        if len(live) > 40:
            free.give(live.pop(0))
        return register

    case.seg(1)
    for _ in range(460):
        choice = rng.random()
        gap = rng.choice([0] * 6 + [1, 2, 5])
        reserved = rng.getrandbits(41) if rng.random() < 0.3 else 0
        if choice < 0.4:
            a, b, c = (rng.choice(live) for _ in range(3))
            case.op(encode_op(rng.choice([OPC_FMA, OPC_FMA, OPC_FMA_BF16]), dest=fresh(), src_a=a, src_b=b, src_c=c,
                              neg_prod=rng.getrandbits(1), neg_add=rng.getrandbits(1),
                              round_zero=rng.getrandbits(1)) | reserved, gap)
        elif choice < 0.6:
            count = rng.choice([0, 1, 7, 8, 9, 16, 24, 31, 32, 33, 63, rng.randrange(64)])
            offset = rng.randrange(8)
            # a partial load leaves zeros, which every later read accepts
            case.load(fresh(), count=count, offset=offset, kind=rng.choice([HASH_FP32, HASH_BF16]), gap=gap)
        elif choice < 0.9:
            count = rng.choice([0, 1, 8, 13, 32, 40, rng.randrange(64)])
            case.op(encode_op(OPC_STORE, src_a=rng.choice(live), count=count, offset=rng.randrange(8)) | reserved, gap)
        else:
            case.nop(opcode=rng.choice([0, 0, 5, 7, 15]), gap=gap, noise=rng.getrandbits(92))
    case.seg(2)
    for register in live[-8:]:
        case.store(register)
    return case


RUNS = {
    "workload": lambda: workload("workload", False),
    "bf16": lambda: workload("bf16", True),
    "latency": latency,
    "loads": loads,
    "stores": stores,
    "link": link,
    "chaining": chaining,
    "conflicts": conflicts,
    "special": special,
    "ahb": ahb,
    "resets": resets,
    "random": random_mix,
}


def show(name, index):
    case = RUNS[name]()
    seg, elements, strobe, last, _ = case.stores[index]
    values = " ".join("--------" if v is None else f"{v:08x}" for v in elements)
    print(f"{name} store {index}: segment {seg} strobe {strobe:08x} last {int(last)}")
    print(f"  elements 0..7: {values}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--show", nargs=2, metavar=("RUN", "INDEX"), help="print one expected store line")
    options = parser.parse_args()
    if options.show:
        show(options.show[0], int(options.show[1]))
        return
    CASES.mkdir(parents=True, exist_ok=True)
    for name in options.runs or RUNS:
        # The chaining run also holds the store chain behind a late FMA.
        if name == "chaining":
            import gen_store_chain
            gen_store_chain.write_chaining()
            continue
        case = RUNS[name]()
        case.write()
        print(f"{name}: {len(case.ops)} operations, {len(case.lines)} lines, {len(case.stores)} store lines")
        for note in case.notes:
            print(f"  {note}")


if __name__ == "__main__":
    main()
