#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_store_chain.py  Chaining case with stores behind a late FMA
# ----------------------------------------------------------------------------

"""Chaining case of the quad testbench, with a store chain behind a late FMA."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from gen_cases import HASH_FP32, model_op  # noqa: E402
from model import cycle_model as cycle  # noqa: E402
from model.vpu_model import OPC_FMA, OPC_STORE, encode_op  # noqa: E402

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_store_chain.py"

SETUP, CHAIN, RESULTS = 6, 7, 8
READ_COLUMNS = 40
WATCHED_BANK = 4

# ============================================================================
# The chain
# ============================================================================

# FMAs that keep the read ports of the even banks busy, so that the FMA
# behind them fails its placement four times and starts 14 cycles after its
# last stage-2 cycle. Registers matter only modulo 8 (the bank) and by
# identity. The list was found by a search over the cycle model for the
# latest store start behind one FMA, then cut to the operations that the
# start needs. Each entry is (dest, sources, gap), or for a store
# (None, (source, offset), gap).
CONGESTION = (
    (162, (18, 12, 26), 0),
    (198, (1, 233, 179), 0),
    (117, (70, 160, 8), 4),
    (None, (17, 3), 0),
    (174, (6, 6, 6), 0),
    (161, (17, 16, 28), 0),
    (125, (82, 8, 4), 4),
    (120, (8, 8, 8), 0),
    (142, (17, 17, 17), 0),
    (197, (79, 79, 79), 0),
    (169, (125, 140, 6), 0),
    (198, (24, 24, 24), 0),
    (71, (26, 26, 26), 0),
    (132, (2, 2, 2), 0),
    (254, (2, 1, 2), 0),
    (91, (2, 2, 2), 0),
    (190, (114, 20, 114), 0),
)

# The late FMA writes a register in bank 6, so that the fourth store reads
# bank 4 with its last word, the deepest read of the chain.
LATE_FMA = (166, (16, 16, 16))

# Four stores of its result, 32 elements at a nonzero offset, so that each
# sends five lines and holds the station for five cycles.
CHAIN_OFFSETS = (1, 3, 5, 7)

# An FMA after the stores reads bank 4 first, offered so that its first read
# could take the edge of the fourth store's bank 4 read. It must read one
# edge later, and a lost reservation of that read makes two reads of the
# bank meet.
FOLLOWER = (200, (4, 1, 3))

# What the cycle model gives for the chain, which the case must keep.
EXPECTED_FMA_START = 14
EXPECTED_STORE_STARTS = (24, 28, 32, 36)


# ============================================================================
# Cycle model with the placements recorded
# ============================================================================

class Recorder(gen_cases.Placements):
    """The cycle model, keeping the stage-2 cycle of each FMA and store that
    commits, with its start, write delays and read edges."""

    def __init__(self, pipes, policy):
        gen_cases.Placements.__init__(self, pipes, policy)
        self.fma_commits = {}
        self.store_commits = {}

    def commit_fma(self, decision, placement):
        self.fma_commits[decision.op.index] = (self.cycle, decision.start, tuple(placement[7]), placement[5])
        gen_cases.Placements.commit_fma(self, decision, placement)

    def place_store(self, decision):
        cause = gen_cases.Placements.place_store(self, decision)
        if cause is None:
            store = self.stores[-1]
            banks = [(decision.op.src[0] + 2 * word) % cycle.BANKS for word in range(len(store.edges))]
            self.store_commits[decision.op.index] = (self.cycle, store.start, list(zip(store.edges, banks)))
        return cause


def offer(records, depth=4):
    """The records through the model behind the operation queue, as
    gen_cases.queue_schedule offers them."""
    ops = [op for _, op in records]
    sequencer = Recorder(gen_cases.PIPES, cycle.Policy())
    waiting = []
    handshakes = []
    fill = 0
    ready = True
    popped = False
    while len(handshakes) < len(ops) or waiting or sequencer.busy():
        now = sequencer.cycle
        push = len(handshakes) < len(ops) and ready and \
            now >= (handshakes[-1] if handshakes else -1) + 1 + records[len(handshakes)][0]
        if push:
            waiting.append(ops[len(handshakes)])
            handshakes.append(now)
        ready = fill != depth and not (fill == depth - 1 and push)
        fill += int(push) - int(popped)
        popped = bool(sequencer.step([waiting[0] if waiting else None]))
        if popped:
            waiting.pop(0)
        if sequencer.cycle > 200 * len(ops) + 1000:
            raise RuntimeError("the cycle model makes no progress")
    return sequencer


# ============================================================================
# Plan of the chain segment
# ============================================================================

LATE = len(CONGESTION)
STORES = range(LATE + 1, LATE + 5)
FOLLOWING = LATE + 5


def chain_plan(follower_gap):
    """(kind, register, sources or offset, gap) for each operation."""
    plan = []
    for dest, detail, gap in CONGESTION:
        if dest is None:
            plan.append(("store", detail[0], detail[1], gap))
        else:
            plan.append(("fma", dest, detail, gap))
    plan.append(("fma", LATE_FMA[0], LATE_FMA[1], 0))
    plan += [("store", LATE_FMA[0], offset, 0) for offset in CHAIN_OFFSETS]
    plan.append(("fma", FOLLOWER[0], FOLLOWER[1], follower_gap))
    return plan


def plan_records(plan):
    records = []
    for kind, register, detail, gap in plan:
        if kind == "fma":
            word = encode_op(OPC_FMA, dest=register, src_a=detail[0], src_b=detail[1], src_c=detail[2])
        else:
            word = encode_op(OPC_STORE, src_a=register, count=32, offset=detail)
        records.append((gap, model_op(len(records), word)))
    return records


def watched_edge(sequencer):
    """Edge of the fourth store's read of the watched bank."""
    reads = sequencer.store_commits[STORES[-1]][2]
    return next(edge for edge, bank in reads if bank == WATCHED_BANK)


def follower_gap():
    """The least gap of the follower at which its first read could come at
    the watched edge, and the model's run with it."""
    for gap in range(64):
        sequencer = offer(plan_records(chain_plan(gap)))
        decided = sequencer.fma_commits[FOLLOWING][0]
        if decided + cycle.READ_FIRST == watched_edge(sequencer):
            return gap, sequencer
    raise RuntimeError("no gap puts the follower's first read at the fourth store's read")


def check_chain(sequencer):
    """Holds the model's run of the chain to the expected starts. Returns a
    note for each finding."""
    decided, start, slips, _ = sequencer.fma_commits[LATE]
    stores = [sequencer.store_commits[index] for index in STORES]
    relative = tuple(begin - decided_at for decided_at, begin, _ in stores)
    if start - decided != EXPECTED_FMA_START or relative != EXPECTED_STORE_STARTS:
        raise RuntimeError(f"the cycle model starts the FMA at {start - decided} and the stores at {relative}, "
                           f"expected {EXPECTED_FMA_START} and {EXPECTED_STORE_STARTS}")
    if any(later[1] - earlier[1] != 5 for earlier, later in zip(stores, stores[1:])):
        raise RuntimeError("the four stores do not follow each other at five cycles")

    # column c of a reservation table is edge now + 3 + c
    fourth = stores[-1]
    columns = [(edge - fourth[0] - 3, bank) for edge, bank in fourth[2]]
    deepest = max(edge - decided_at - 3 for decided_at, _, reads in sequencer.store_commits.values()
                  for edge, _ in reads)
    watched = watched_edge(sequencer)
    first_read = sequencer.fma_commits[FOLLOWING][3][0][0]
    if first_read != watched + 1:
        raise RuntimeError(f"the follower reads bank {WATCHED_BANK} at edge {first_read}, "
                           f"expected {watched + 1} behind the store")
    return [
        f"segment {CHAIN}: the late FMA starts {start - decided} cycles after its stage-2 cycle, "
        f"write delays {slips}",
        f"segment {CHAIN}: the stores start {', '.join(map(str, relative))} cycles after theirs, the fourth "
        f"reads at columns {', '.join(f'{column} (bank {bank})' for column, bank in columns)}",
        f"segment {CHAIN}: the deepest store read lies at column {deepest} of {READ_COLUMNS}",
        f"segment {CHAIN}: the follower reads bank {WATCHED_BANK} one edge after the fourth store",
    ]


# ============================================================================
# Case
# ============================================================================

def add_chain(case, plan):
    # the chain's sources, loaded first
    reads = []
    written = set()
    for kind, register, detail, _ in plan:
        sources = detail if kind == "fma" else (register,)
        reads += [source for source in sources if source not in written and source not in reads]
        if kind == "fma":
            written.add(register)
    case.seg(SETUP)
    for register in reads:
        case.load(register, kind=HASH_FP32)

    case.seg(CHAIN)
    for kind, register, detail, gap in plan:
        if kind == "fma":
            case.fma(register, *detail, gap=gap)
        else:
            case.store(register, offset=detail, gap=gap)
    case.timed.add(CHAIN)

    # every register that the chain wrote, as it stands at the end
    case.seg(RESULTS)
    for register in sorted(written):
        case.store(register)


def write_chaining():
    gen_cases.CASES = CASES
    gen_cases.COMMAND = COMMAND
    CASES.mkdir(parents=True, exist_ok=True)

    gap, sequencer = follower_gap()
    notes = check_chain(sequencer)
    case = gen_cases.chaining()
    plan = chain_plan(gap)
    add_chain(case, plan)

    # the case's own segment, as the bench offers it, must run as planned
    segment = [(record[2], record[3]) for record in case.ops if record[0] == CHAIN]
    if segment != [(gap_of, op.word()) for gap_of, op in plan_records(plan)]:
        raise RuntimeError("the chain segment differs from its plan")

    case.write()
    print(f"chaining: {len(case.ops)} operations, {len(case.lines)} lines, {len(case.stores)} store lines")
    for note in case.notes + notes + [f"segment {CHAIN}: the follower is offered {gap} cycles after the fourth store"]:
        print(f"  {note}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", nargs="?", default="chaining", choices=["chaining"], help="the run to write")
    parser.parse_args()
    write_chaining()


if __name__ == "__main__":
    main()
