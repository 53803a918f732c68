#!/usr/bin/env python3
# Head queue throughput model

import argparse
import random

HEADS = 4
SLICES = 4
RWD_DEPTH = 4
SETTLE_CYCLES = 2000
WINDOW_CYCLES = 12000


def pick_head(counts, slice_index, last, limit, full_first, shared=False):
    waiting = [head for head in range(HEADS) if counts[head][slice_index] > 0]
    if not waiting:
        return None

    # Serve heads that hold their port closed first, when asked to
    if full_first:
        if shared:
            full = [head for head in waiting if sum(counts[head]) >= limit - 1]
        else:
            full = [head for head in waiting if counts[head][slice_index] >= limit - 1]
        if full:
            waiting = full

    return min(waiting, key=lambda head: (head - last - 1) % HEADS)


def run(seed, depth, rwd_rate, full_first, shared):
    generator = random.Random(seed)
    req_limit = depth - 2
    pool_limit = SLICES * depth - 2
    rwd_limit = RWD_DEPTH - 2
    req_queue = [[0] * SLICES for _ in range(HEADS)]
    rwd_queue = [[0] * SLICES for _ in range(HEADS)]
    req_next = [generator.randrange(SLICES) for _ in range(HEADS)]
    rwd_next = [generator.randrange(SLICES) for _ in range(HEADS)]
    rwd_offered = [generator.random() < rwd_rate for _ in range(HEADS)]
    req_last = [0] * SLICES
    rwd_last = [0] * SLICES
    rwd_taken_last = [False] * SLICES
    taken = [0] * SLICES

    for cycle in range(SETTLE_CYCLES + WINDOW_CYCLES):
        # Let each slice take one lookup, Req and RwD in turn while both wait
        for slice_index in range(SLICES):
            if shared:
                req_head = pick_head(req_queue, slice_index, req_last[slice_index], pool_limit, full_first, True)
            else:
                req_head = pick_head(req_queue, slice_index, req_last[slice_index], req_limit, full_first)
            rwd_head = pick_head(rwd_queue, slice_index, rwd_last[slice_index], rwd_limit, full_first)
            take_rwd = rwd_head is not None and (req_head is None or not rwd_taken_last[slice_index])
            if take_rwd:
                rwd_queue[rwd_head][slice_index] -= 1
                rwd_last[slice_index] = rwd_head
            elif req_head is not None:
                req_queue[req_head][slice_index] -= 1
                req_last[slice_index] = req_head
            if take_rwd or req_head is not None:
                rwd_taken_last[slice_index] = take_rwd
                if cycle >= SETTLE_CYCLES:
                    taken[slice_index] += 1

        # Accept at each head only while every queue of that channel has room, or its pool does
        for head in range(HEADS):
            if shared:
                req_room = sum(req_queue[head]) < pool_limit
            else:
                req_room = all(count < req_limit for count in req_queue[head])
            if req_room:
                req_queue[head][req_next[head]] += 1
                req_next[head] = generator.randrange(SLICES)
            if rwd_offered[head] and all(count < rwd_limit for count in rwd_queue[head]):
                rwd_queue[head][rwd_next[head]] += 1
                rwd_next[head] = generator.randrange(SLICES)
                rwd_offered[head] = generator.random() < rwd_rate
            elif not rwd_offered[head]:
                rwd_offered[head] = generator.random() < rwd_rate

    return min(taken) * 1000 // WINDOW_CYCLES


def main():
    parser = argparse.ArgumentParser(description="Least slice's lookups per 1,000 cycles with random slices")
    parser.add_argument("--depths", type=int, nargs="+", default=[32, 64, 128])
    parser.add_argument("--seeds", type=int, default=24)
    parser.add_argument("--rwd-rate", type=float, default=0.5)
    parser.add_argument("--limit", type=int, default=990)
    parser.add_argument("--queues", choices=["fixed", "shared"], nargs="+", default=["fixed", "shared"],
                        help="four queues of DEPTH entries a head, or one pool of four times DEPTH shared by them")
    arguments = parser.parse_args()

    for index, queues in enumerate(arguments.queues):
        shared = queues == "shared"
        if index > 0:
            print()
        print("%s queues" % queues)
        print("depth  crossbar     least  mean   seeds under %d" % arguments.limit)
        for depth in arguments.depths:
            for full_first in (False, True):
                name = "full first" if full_first else "round robin"
                results = []
                for seed in range(1, arguments.seeds + 1):
                    results.append(run(seed, depth, arguments.rwd_rate, full_first, shared))
                under = sum(result < arguments.limit for result in results)
                mean = sum(results) / len(results)
                print("%5d  %-11s  %5d  %5.1f  %d of %d" % (depth, name, min(results), mean, under, len(results)),
                      flush=True)


if __name__ == "__main__":
    main()
