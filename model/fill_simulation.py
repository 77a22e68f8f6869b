#!/usr/bin/env python3
# ===========================================================================
# fill_simulation.py : fills one engine under the probe limit
# ===========================================================================

import argparse
import multiprocessing
import random
import sys

SHARDS = 4
BUCKETS = 256
WORDS = 4
STASH_WORDS = 4
PAGES_PER_FILL = 6144
PAGE_BITS = 40

SEQUENTIAL_BASES = (
    0x0000000000,
    0x0000100000,
    0x00ABCDE000,
    0x123456789A,
    0x7FFFFFF000,
    0x8000000000,
    0xC0FFEE0000,
    0xFFFFFFE800,
)


# Hashes of pht_pkg
def field(page, high, low):
    return (page >> low) & ((1 << (high - low + 1)) - 1)


def reverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def hash_shard(page):
    return field(page, 1, 0) ^ field(page, 19, 18) ^ field(page, 29, 28) ^ field(page, 39, 38)


def hash_bucket0(page):
    return field(page, 9, 2) ^ field(page, 27, 20) ^ field(page, 37, 30)


def hash_bucket1(page):
    return field(page, 17, 10) ^ reverse8(field(page, 9, 2))


# One fill
def fill(pages, probe_pairs, stash_words):
    # Only inserts of new pages, so a bucket's used words are its lowest ones
    # and a word count per bucket is the whole table state.
    used = [[[0] * BUCKETS for _ in range(2)] for _ in range(SHARDS)]
    stashed = [0] * SHARDS
    in_pair = [0] * probe_pairs
    full = 0
    first_full = len(pages)

    for index, page in enumerate(pages):
        shard = hash_shard(page)
        banks = used[shard]
        home0 = hash_bucket0(page)
        home1 = hash_bucket1(page)

        for pair in range(probe_pairs):
            bucket0 = (home0 + pair) % BUCKETS
            bucket1 = (home1 + pair) % BUCKETS
            free0 = WORDS - banks[0][bucket0]
            free1 = WORDS - banks[1][bucket1]
            if free0 > 0 or free1 > 0 or pair == probe_pairs - 1:
                break

        if free0 == 0 and free1 == 0 and stashed[shard] < stash_words:
            stashed[shard] += 1
        elif free0 == 0 and free1 == 0:
            full += 1
            first_full = min(first_full, index)
        elif free0 >= free1:
            banks[0][bucket0] += 1
            in_pair[pair] += 1
        else:
            banks[1][bucket1] += 1
            in_pair[pair] += 1

    return full, first_full, in_pair, max(stashed)


def random_pages(seed):
    generator = random.Random(seed)
    pages = set()
    while len(pages) < PAGES_PER_FILL:
        pages.add(generator.getrandbits(PAGE_BITS))
    return sorted(pages, key=lambda page: generator.random())


def sequential_pages(base, stride):
    return [(base + stride * index) % (1 << PAGE_BITS) for index in range(PAGES_PER_FILL)]


def random_fill(arguments):
    seed, probe_pairs, stash_words = arguments
    return fill(random_pages(seed), probe_pairs, stash_words)


# Report
def summary(name, results, probe_pairs):
    fills = len(results)
    failing = sum(1 for full, _, _, _ in results if full > 0)
    worst = max(full for full, _, _, _ in results)
    first = min(first_full for _, first_full, _, _ in results)
    stash_fills = sum(1 for _, _, _, stashed in results if stashed > 0)
    stash_most = max(stashed for _, _, _, stashed in results)
    totals = [sum(in_pair[pair] for _, _, in_pair, _ in results) for pair in range(probe_pairs)]
    placed = sum(totals)
    shares = "  ".join(f"{total / fills:8.1f} ({100.0 * total / placed:5.2f}%)" for total in totals)
    print(f"{name:<28} {fills:>6} {failing:>9} {worst:>9} {first:>10} {stash_fills:>10} {stash_most:>10}  {shares}")
    return failing


def main():
    parser = argparse.ArgumentParser(description="Fill one engine with 6,144 distinct pages.")
    parser.add_argument("--fills", type=int, default=10000, help="random fills (default 10000)")
    parser.add_argument("--pairs", type=int, default=3, help="probe limit in pairs (default 3)")
    parser.add_argument("--stash", type=int, default=STASH_WORDS,
                        help=f"overflow words per shard (default {STASH_WORDS})")
    parser.add_argument("--stride", type=int, default=1, help="page ID step of the sequential fills")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes (default 4)")
    options = parser.parse_args()

    header = "  ".join(f"{'pair ' + str(pair) + ' entries':>18}" for pair in range(options.pairs))
    print(f"probe limit {options.pairs} pairs, {options.stash} overflow words per shard, "
          f"{PAGES_PER_FILL} pages per fill, {SHARDS} shards x 2 banks x {BUCKETS} buckets x {WORDS} words")
    print(f"{'case':<28} {'fills':>6} {'with FULL':>9} {'most FULL':>9} {'all placed':>10} "
          f"{'overflowed':>10} {'most over':>10}  {header}")

    with multiprocessing.Pool(options.jobs) as pool:
        jobs = [(seed, options.pairs, options.stash) for seed in range(1, options.fills + 1)]
        results = pool.map(random_fill, jobs, chunksize=8)
    random_failing = summary(f"random, seeds 1-{options.fills}", results, options.pairs)

    sequential_failing = 0
    for base in SEQUENTIAL_BASES:
        result = fill(sequential_pages(base, options.stride), options.pairs, options.stash)
        name = f"sequential from 0x{base:010X}"
        sequential_failing += summary(name, [result], options.pairs)

    print("all placed: pages placed in every fill of the case before its first FULL")
    print("overflowed: fills that used an overflow word; most over: most overflow words used in one shard")
    print("entries: mean per fill of the entries in table words, and their share")
    if random_failing > 0 or sequential_failing > 0:
        print(f"FAIL: {random_failing} random and {sequential_failing} sequential fills left pages unplaced")
        return 1
    print("PASS: every fill placed all pages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
