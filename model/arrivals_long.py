#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arrivals_long.py
# Long random seed arrival runs of the block model
# ----------------------------------------------------------------------------

import argparse
import collections
import random
import sys

import gen_cases
import jizera

RUN_CYCLES      = 10 ** 6
ARRIVAL_RATE    = 1 / 6
CROSSING_CYCLES = 55 / 16                    # 25 ns bunch crossing on the 137.5 MHz clock
TALLY_INTERVAL  = 10000


def uniform_arrivals(rng, cycles):
    return [cycle for cycle in range(cycles) if rng.random() < ARRIVAL_RATE]


def burst_arrivals(rng, cycles):
    return gen_cases.burst_arrivals(rng, 0, cycles)


def crossing_arrivals(rng, cycles):
    crossings = range(int(cycles / CROSSING_CYCLES))
    return [k * 55 // 16 for k in crossings if rng.random() < CROSSING_CYCLES * ARRIVAL_RATE]


PATTERNS = {
    "uniform":  (uniform_arrivals, 1),
    "bursts":   (burst_arrivals, 2),
    "crossing": (crossing_arrivals, 4),
}


class Tally:
    def __init__(self, busy_cycles):
        self.busy_cycles = busy_cycles
        self.tile_accepts = [None] * jizera.TILES
        self.seeds = 0
        self.busy_drops = 0
        self.free_drops = 0
        self.orders = collections.Counter()
        self.lateness = collections.Counter()
        self.stamps_off = 0

    def add(self, record):
        self.seeds += 1
        if record.drop:
            free = any(accept is None or record.accept >= accept + self.busy_cycles
                       for accept in self.tile_accepts)
            self.free_drops += free
            self.busy_drops += not free
        else:
            self.tile_accepts[record.tile] = record.accept
            self.orders[record.order] += 1
            for started in record.reads:
                self.lateness[started.lateness] += 1


def run_arrivals(arrivals, cycles):
    """Seeds alone through the block model, with every read checked against
    its deadline and the pending bound as it runs."""
    block = jizera.Block(jizera.SCHEDULE_LANES)
    block.configure([])
    tally = Tally(block.busy_cycles)
    arriving = set(arrivals)
    road = jizera.encode_road(0, 1)
    done = 0

    def collect(before):
        nonlocal done
        while done < len(block.seeds) and block.seeds[done].accept < before:
            tally.add(block.seeds[done])
            done += 1

    for cycle in range(cycles):
        seed = jizera.encode_seed(cycle % jizera.ORBIT, [road] * jizera.STATIONS)
        block.clock(jizera.Line(seed_valid=cycle in arriving, seed_data=seed))
        if cycle % TALLY_INTERVAL == 0:
            collect(cycle - block.latency)
            del block.seeds[:done]
            done = 0
    block.finish()
    collect(block.cycle)

    stamps = [stamp for stamp, _ in block.results]
    expected = [arrival + block.latency for arrival in sorted(arrivals)]
    tally.stamps_off = abs(len(stamps) - len(expected)) + sum(a != b for a, b in zip(stamps, expected))
    tally.peak = tuple(block.readout.peak)
    return tally


def report(name, rng_seed, cycles, arrivals, tally):
    orders = " ".join(f"{''.join(map(str, order))} {count}" for order, count in sorted(tally.orders.items()))
    lateness = " ".join(f"{value:+d}:{count}" for value, count in sorted(tally.lateness.items()))
    return (f"{name:9s} seed {rng_seed}  {cycles} cycles  {len(arrivals)} seeds  "
            f"{tally.busy_drops} dropped with every tile busy  {tally.free_drops} with a tile free  "
            f"peak pending {'/'.join(map(str, tally.peak))}  orders {orders}  "
            f"read lateness {lateness}  results off latency {tally.stamps_off}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Random seed arrivals through the block model.")
    parser.add_argument("--cycles", type=int, default=RUN_CYCLES)
    parser.add_argument("patterns", nargs="*", help=f"default all of {', '.join(PATTERNS)}")
    arguments = parser.parse_args(argv)
    unknown = [name for name in arguments.patterns if name not in PATTERNS]
    if unknown:
        parser.error(f"unknown pattern {', '.join(unknown)}")

    failed = False
    for name in arguments.patterns or PATTERNS:
        make, rng_seed = PATTERNS[name]
        arrivals = make(random.Random(rng_seed), arguments.cycles)
        try:
            tally = run_arrivals(arrivals, arguments.cycles)
        except jizera.ModelError as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        print(report(name, rng_seed, arguments.cycles, arrivals, tally), flush=True)
        failed |= bool(tally.free_drops or tally.stamps_off or tally.seeds != len(arrivals))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
