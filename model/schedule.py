#!/usr/bin/env python3
# ----------------------------------------------------------------------
# schedule.py  Cycle model of the tile schedule
# ----------------------------------------------------------------------

import argparse
import math
import random
import sys

import quarto_model as model

# ======================================================================
# Stage costs
# ======================================================================

TILE_TOKENS        = 2048
TARGET_PERIOD      = 2500
LANE_OPTIONS       = (6, 8, 10, 12)

MERGE_CYCLES       = 384
CLEAR_CYCLES       = 256
DECISION_LATENCY   = 6

# Normalization reads one u_chist word (4 counts) a cycle, first to sum the
# cluster total and then to scale it by a reciprocal of the total.
SUM_CYCLES         = 8
RECIPROCAL_CYCLES  = 14
SCALE_CYCLES       = 8
FIXUP_CYCLES       = 2

# One alias entry and one u_freq entry are written a cycle. A bucket is
# written as soon as its pairing step finishes, so a cluster takes 32 cycles
# as long as it needs no more than 31 pairing steps.
WRITE_CYCLES       = 32
WRITE_LATENCY      = 4

READ_WINDOW        = 4

# ======================================================================
# Token store slots and banks
# ======================================================================

def step_position(step):
    return 256 * (step % 8) + 255 - step // 8


def slot_of(position, generation):
    for _ in range(generation):
        position = step_position(position)
    return position


def parity(value):
    return bin(value).count("1") & 1


def check_permutation():
    rotated = [((p << 8) | (p >> 3)) & 0x7FF for p in range(TILE_TOKENS)]
    if [step_position(p) for p in range(TILE_TOKENS)] != [r ^ 0xFF for r in rotated]:
        raise SystemExit("Q is not a rotation by 3 with the low 8 bits inverted")
    order = 1
    while any(slot_of(p, order) != p for p in range(TILE_TOKENS)):
        order += 1
    return order


def bank_orders(generation):
    """Bank of each read step and of each arrival for a refill generation."""
    reads = [parity(slot_of(step_position(t), generation)) for t in range(TILE_TOKENS)]
    writes = [parity(slot_of(step_position(a), generation)) for a in range(TILE_TOKENS)]
    thue_morse = [parity(t) for t in range(TILE_TOKENS)]
    if reads != thue_morse or writes != thue_morse:
        raise SystemExit("generation %d banks do not follow the Thue-Morse order" % generation)
    return reads, writes


# ======================================================================
# Encode trial
# ======================================================================

def encode_trial(read_banks, write_banks, read_ahead, offset, read_priority=False):
    """Encoder reads tile k while the intake refills tile k+2 behind it.

    Arrival a reaches the store at cycle offset + a at the earliest and is
    written into the slot freed by step a. Returns the cycle after the last
    step was consumed, the cycle after the last write, and the link stalls.
    """
    steps = len(read_banks)
    read_cycle = [None] * steps
    consumed = 0
    next_read = 0
    arrival = 0
    stalls = 0
    encode_end = 0
    write_end = 0
    cycle = 0

    while consumed < steps or arrival < steps:
        arrived = arrival < steps and cycle >= offset + arrival
        slot_free = arrived and read_cycle[arrival] is not None and read_cycle[arrival] < cycle

        # bank owner
        write_bank = None
        read_bank = None
        if read_priority and next_read < steps and next_read < consumed + READ_WINDOW:
            read_bank = read_banks[next_read]
        if slot_free and write_banks[arrival] != read_bank:
            write_bank = write_banks[arrival]

        # read issue
        if read_ahead:
            for step in range(consumed, min(consumed + READ_WINDOW, steps)):
                if read_cycle[step] is None and read_banks[step] != write_bank:
                    read_cycle[step] = cycle
                    break
        elif next_read < steps and next_read < consumed + READ_WINDOW:
            if read_banks[next_read] != write_bank:
                read_cycle[next_read] = cycle
                next_read += 1

        # refill write
        if write_bank is not None:
            arrival += 1
            write_end = cycle + 1
        elif arrived:
            stalls += 1

        # encoder consumes in order
        if consumed < steps and read_cycle[consumed] is not None and read_cycle[consumed] < cycle:
            consumed += 1
            encode_end = cycle + 1
        cycle += 1

    return encode_end, write_end, stalls


def trailing_distance(read_banks, write_banks):
    for offset in range(64):
        encode_end, write_end, stalls = encode_trial(read_banks, write_banks, True, offset)
        if stalls == 0:
            return offset, encode_end
    raise SystemExit("no trailing distance below 64 cycles avoids link stalls")


# ======================================================================
# Clustering and table build
# ======================================================================

def random_full_tile(rng):
    tile = model.Tile(0, 8)
    for g in range(model.GROUPS):
        tile.groups[g] = [model.Token(rng.randrange(32), rng.randrange(32), 0, 0) for _ in range(256)]
    return tile


class TileWork:
    pass


def tile_work(tile):
    work = TileWork()
    trace = model.ClusterTrace()
    k, mapping, histograms = model.cluster(tile, trace)
    used = sum(1 for row in tile.counts() if sum(row))
    work.k = k
    work.own = used
    work.seed_evaluations = 0
    remaining = used - 1
    for _ in range(1, k):
        work.seed_evaluations += remaining
        remaining -= 1
    work.assign_evaluations = trace.evaluations - work.own - work.seed_evaluations
    work.evaluations = trace.evaluations
    work.decisions = trace.decisions

    # alias pairing steps
    work.pairing = []
    for q in range(k):
        cutoff, sym, offset = model.alias_table(model.normalize(histograms[q]))
        work.pairing.append(sum(1 for i in range(model.SYMBOLS) if sym[i] != i))
    return work


def cluster_cycles(work, lanes):
    per_evaluation = math.ceil(model.SYMBOLS / lanes)
    return MERGE_CYCLES + work.evaluations * per_evaluation + work.decisions * DECISION_LATENCY


def normalize_cycles(work):
    return work.k * (SUM_CYCLES + RECIPROCAL_CYCLES + SCALE_CYCLES + FIXUP_CYCLES)


def write_cycles(work):
    if max(work.pairing) >= WRITE_CYCLES:
        raise SystemExit("a cluster needs %d pairing steps" % max(work.pairing))
    return work.k * WRITE_CYCLES + WRITE_LATENCY


# ======================================================================
# Tile pipeline
# ======================================================================

def pipeline_period(cluster, normalize, writes, encode, distance, tiles=24):
    """Stage-level run of back-to-back full tiles at full link rate."""
    intake_start = []
    intake_end = []
    cluster_end = []
    write_end = []
    encode_start = []
    encode_end = []

    for k in range(tiles):
        start = intake_end[k - 1] if k else 0
        if k >= 2:
            start = max(start, cluster_end[k - 2] + CLEAR_CYCLES, encode_start[k - 2] + distance)
        intake_start.append(start)
        intake_end.append(start + TILE_TOKENS)

        cluster_start = max(intake_end[k], cluster_end[k - 1] if k else 0)
        cluster_end.append(cluster_start + cluster)

        build_start = max(cluster_end[k], write_end[k - 1] if k else 0)
        prepared = build_start + normalize
        write_start = max(prepared, encode_end[k - 1] if k else 0)
        write_end.append(write_start + writes)
        encode_start.append(write_end[k])
        encode_end.append(encode_start[k] + encode)

    window = tiles // 2
    return (intake_start[-1] - intake_start[-1 - window]) / window


# ======================================================================
# Report
# ======================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Quarto-ANS tile schedule")
    parser.add_argument("--tiles", type=int, default=8, help="random full tiles to cluster")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    # token store
    order = check_permutation()
    read_banks, write_banks = bank_orders(generation=3)
    same = sum(1 for t in range(1, TILE_TOKENS) if read_banks[t] == write_banks[t - 1])
    distance, encode = trailing_distance(read_banks, write_banks)
    ahead = encode_trial(read_banks, write_banks, True, 1)
    in_order = encode_trial(read_banks, write_banks, False, 1)
    in_order_read = encode_trial(read_banks, write_banks, False, 1, read_priority=True)

    print("Token store, one full tile")
    print("  Q order (tiles until the slot map repeats)  %6d" % order)
    print("  steps whose bank equals the previous step's %6d" % same)
    print("  %-40s %8s %8s %8s" % ("encode trial, write one step behind", "encode", "writes", "stalls"))
    print("  %-40s %8d %8d %8d" % ("read-ahead, window 4", *ahead))
    print("  %-40s %8d %8d %8d" % ("in order, write has the bank", *in_order))
    print("  %-40s %8d %8d %8d" % ("in order, read has the bank", *in_order_read))
    print("  trailing distance d without link stalls   %6d  (encode %d)" % (distance, encode))
    print()

    # clustering of random full tiles
    rng = random.Random(args.seed)
    works = [tile_work(random_full_tile(rng)) for _ in range(args.tiles)]
    worst = max(works, key=lambda work: (work.evaluations, work.decisions))
    print("Clustering, %d random full tiles (worst shown)" % args.tiles)
    print("  used contexts %d   K %d" % (worst.own, worst.k))
    print("  evaluations   own %d + seed rounds %d + assignment %d = %d   (range %d to %d)" % (
        worst.own, worst.seed_evaluations, worst.assign_evaluations, worst.evaluations,
        min(w.evaluations for w in works), max(w.evaluations for w in works)))
    print("  decisions     %d" % worst.decisions)
    print("  pairing steps per cluster, worst  %d" % max(max(w.pairing) for w in works))
    print()

    normalize = normalize_cycles(worst)
    writes = write_cycles(worst)
    build = normalize + writes

    print("Stages of a full tile at 8 lanes")
    print("  %-34s %6d" % ("intake", TILE_TOKENS))
    print("  %-34s %6d" % ("merge", MERGE_CYCLES))
    print("  %-34s %6d" % ("evaluations (4 cycles each)", worst.evaluations * 4))
    print("  %-34s %6d" % ("decisions (%d cycles each)" % DECISION_LATENCY, worst.decisions * DECISION_LATENCY))
    print("  %-34s %6d" % ("clustering C", cluster_cycles(worst, 8)))
    print("  %-34s %6d" % ("normalization", normalize))
    print("  %-34s %6d" % ("table writes B_w", writes))
    print("  %-34s %6d" % ("table build B", build))
    print("  %-34s %6d" % ("encode", encode))
    print("  %-34s %6d" % ("trailing distance d", distance))
    print()

    print("Cycles per tile in steady state")
    print("  %5s %6s %6s %8s %12s %12s %8s %8s %7s" % (
        "lanes", "eval", "C", "P >= C", "P >= E+B_w", "2P >= sum", "bound", "run", "margin"))
    for lanes in LANE_OPTIONS:
        cluster = cluster_cycles(worst, lanes)
        first = cluster
        second = encode + writes
        third = math.ceil((TILE_TOKENS + cluster + build + distance) / 2)
        bound = max(first, second, third)
        period = pipeline_period(cluster, normalize, writes, encode, distance)
        margin = 100.0 * (TARGET_PERIOD - period) / TARGET_PERIOD
        print("  %5d %6d %6d %8d %12d %12d %8d %8.0f %6.1f%%" % (
            lanes, math.ceil(model.SYMBOLS / lanes), cluster, first, second, third, bound, period, margin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
