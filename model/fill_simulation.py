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


# One fill followed by churn: each step deletes a random entry and inserts a
# new page. Word states are kept per word, because deleted words stop no
# search and are reused.
EMPTY, USED, DELETED = 0, 1, 3


def churn(seed, probe_pairs, stash_words, steps, placement):
    generator = random.Random(seed)
    words = [[[[EMPTY] * WORDS for _ in range(BUCKETS)] for _ in range(2)] for _ in range(SHARDS)]
    stash = [[None] * stash_words for _ in range(SHARDS)]
    where = {}
    present = []
    full = 0
    stash_most = 0

    def insert(page):
        shard = hash_shard(page)
        home = (hash_bucket0(page), hash_bucket1(page))
        chosen = None
        for pair in range(probe_pairs):
            buckets = ((home[0] + pair) % BUCKETS, (home[1] + pair) % BUCKETS)
            states = [words[shard][bank][buckets[bank]] for bank in range(2)]
            free = [sum(1 for state in states[bank] if state != USED) for bank in range(2)]
            if max(free) > 0 and (chosen is None or placement == "last"):
                bank = 0 if free[0] >= free[1] else 1
                chosen = (bank, buckets[bank], next(w for w in range(WORDS) if states[bank][w] != USED))
            elif placement == "last":
                chosen = None
            if EMPTY in states[0] or EMPTY in states[1]:
                break
        if chosen is not None:
            bank, bucket, word = chosen
            words[shard][bank][bucket][word] = USED
            where[page] = (shard, bank, bucket, word)
            return True
        for index in range(stash_words):
            if stash[shard][index] is None:
                stash[shard][index] = page
                where[page] = (shard, None, None, index)
                return True
        return False

    def delete(page):
        shard, bank, bucket, word = where.pop(page)
        if bank is None:
            stash[shard][word] = None
        else:
            words[shard][bank][bucket][word] = DELETED

    for page in random_pages(seed):
        if insert(page):
            present.append(page)
        else:
            full += 1
    for _ in range(steps):
        index = generator.randrange(len(present))
        delete(present[index])
        present[index] = present[-1]
        present.pop()
        page = generator.getrandbits(PAGE_BITS)
        while page in where:
            page = generator.getrandbits(PAGE_BITS)
        if insert(page):
            present.append(page)
        else:
            full += 1
        stash_most = max(stash_most, max(sum(1 for page in stash[shard] if page is not None) for shard in range(SHARDS)))

    empty = sum(state == EMPTY for shard in words for bank in shard for bucket in bank for state in bucket)
    home = 0
    for page in present:
        shard, bank, bucket, word = where[page]
        if bank is not None and bucket == (hash_bucket0(page) if bank == 0 else hash_bucket1(page)):
            home += 1
    return full, stash_most, empty, home / len(present)


def churn_fill(arguments):
    return churn(*arguments)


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
    parser.add_argument("--churn-fills", type=int, default=200, help="fills followed by churn (default 200)")
    parser.add_argument("--churn-steps", type=int, default=50000,
                        help="delete and insert steps after each of those fills (default 50000)")
    parser.add_argument("--placement", choices=("first", "last"), default="first",
                        help="new entry in the first pair searched with a free word, or in the last pair searched")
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

    with multiprocessing.Pool(options.jobs) as pool:
        jobs = [(seed, options.pairs, options.stash, options.churn_steps, options.placement)
                for seed in range(1, options.churn_fills + 1)]
        churned = pool.map(churn_fill, jobs)
    churn_failing = sum(1 for full, _, _, _ in churned if full > 0)
    print(f"churn, seeds 1-{options.churn_fills}, {options.churn_steps} steps, {options.placement} placement: "
          f"{churn_failing} with FULL, at most {max(full for full, _, _, _ in churned)} FULL, "
          f"{sum(full for full, _, _, _ in churned)} FULL in all, "
          f"most over {max(most for _, most, _, _ in churned)}, "
          f"empty words left {min(empty for _, _, empty, _ in churned)} to {max(empty for _, _, empty, _ in churned)}, "
          f"entries in their home bucket {100.0 * min(home for _, _, _, home in churned):.1f}% at least")

    print("all placed: pages placed in every fill of the case before its first FULL")
    print("overflowed: fills that used an overflow word; most over: most overflow words used in one shard")
    print("entries: mean per fill of the entries in table words, and their share")
    print("churn: FULL counts inserts refused after the fill; the churn case is reported and sets no verdict")
    if random_failing > 0 or sequential_failing > 0:
        print(f"FAIL: {random_failing} random and {sequential_failing} sequential fills left pages unplaced")
        return 1
    print("PASS: every fill placed all pages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
