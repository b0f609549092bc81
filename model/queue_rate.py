#!/usr/bin/env python3
# Shard queue depth against drop rate

import random
import sys

LANES = 4
SHARDS = 4
CYCLES = 200_000
DEPTHS = (2, 4, 8, 16)
LOADS = (0.75, 0.90, 1.00)


def drop_fraction(depth, load, seed=1):
    """Single operations from every lane, each to a random shard."""
    generator = random.Random(seed)
    queues = [[0] * LANES for _ in range(SHARDS)]
    pointers = [0] * SHARDS
    offered = dropped = 0
    for _ in range(CYCLES):
        # issue one operation per shard
        for shard in range(SHARDS):
            lengths = queues[shard]
            for step in range(LANES):
                lane = (pointers[shard] + step) % LANES
                if lengths[lane]:
                    lengths[lane] -= 1
                    pointers[shard] = (lane + 1) % LANES
                    break

        # accept this cycle's arrivals
        for lane in range(LANES):
            if generator.random() >= load:
                continue
            offered += 1
            lengths = queues[generator.randrange(SHARDS)]
            if lengths[lane] + 1 > depth:
                dropped += 1
            else:
                lengths[lane] += 1
    return dropped / offered


def main():
    print(f"{CYCLES} cycles per point, drop fraction in percent", flush=True)
    print("depth " + "".join(f"{load:>9.0%}" for load in LOADS), flush=True)
    for depth in DEPTHS:
        cells = "".join(f"{100 * drop_fraction(depth, load):9.3f}" for load in LOADS)
        print(f"{depth:5d} {cells}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
