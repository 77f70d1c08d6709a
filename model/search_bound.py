#!/usr/bin/env python3
"""Probe count of the pool scanner's force search (lns_pool_scan).

The search is modelled step for step as the RTL takes it: aligned blocks
from E upward, each the largest that is aligned and ends at or below the
forcing packet's Ns F, then halves of the first block that hits. The script
checks that the search ends on the lowest entry from E to F and prints the
largest probe count. It fails on any wrong answer.
"""
import random
import sys

NS_RANGE = 1 << 16
SPAN_LIMIT = 1 << 15


def start_level(start, span):
    level = 0
    for size in range(1, 16):
        low = (1 << size) - 1
        fits = (span >> size) != 0 or (span & low) == low
        if fits and (start & low) == 0:
            level = size
    return level


def search(expected, forcing, entries):
    probe = expected
    level = start_level(probe, (forcing - probe) % NS_RANGE)
    left_half = False
    probes = 0
    while True:
        probes += 1
        mask = (1 << level) - 1
        hit = any(((entry ^ probe) & ~mask) % NS_RANGE == 0 for entry in entries)
        if hit and level == 0:
            return probe, probes
        if hit:
            level -= 1
            left_half = True
            continue
        following = (probe + (1 << level)) % NS_RANGE
        if left_half:
            probe = following
            left_half = level != 0
            level = level - 1 if level else 0
            continue
        span = (forcing - following) % NS_RANGE
        if span >= SPAN_LIMIT:
            return None, probes
        probe = following
        level = start_level(probe, span)


def check(expected, distance, entries, worst):
    forcing = (expected + distance) % NS_RANGE
    inside = [(entry - expected) % NS_RANGE for entry in entries]
    inside = [offset for offset in inside if offset <= distance]
    want = (expected + min(inside)) % NS_RANGE if inside else None
    found, probes = search(expected, forcing, entries)
    if found != want:
        sys.exit(f"E {expected} F {forcing} entries {sorted(entries)}: found {found}, want {want}")
    return max(worst, probes)


def main():
    worst = 0
    edges = [0, 1, 0x5555, 0xAAAA, 0x7FFF, 0x8000, 0xC001, 0xFFFF]

    # only the forcing packet idle, every distance, E at awkward alignments
    for expected in edges:
        for distance in range(1, SPAN_LIMIT):
            worst = check(expected, distance, {(expected + distance) % NS_RANGE}, worst)

    # random sets with entries behind E and beyond F, F itself idle in half
    # of them and in flight in the rest
    rng = random.Random(1)
    for _ in range(100000):
        expected = rng.randrange(NS_RANGE)
        distance = rng.choice([rng.randint(1, 100), rng.randint(1, SPAN_LIMIT - 1)])
        forcing = (expected + distance) % NS_RANGE
        entries = {forcing} if rng.random() < 0.5 else set()
        entries |= {(expected + rng.randint(0, distance)) % NS_RANGE for _ in range(rng.randint(0, 40))}
        entries |= {(forcing + rng.randint(1, 500)) % NS_RANGE for _ in range(rng.randint(0, 20))}
        entries |= {(expected - rng.randint(1, 500)) % NS_RANGE for _ in range(rng.randint(0, 5))}
        worst = check(expected, distance, entries, worst)

    print(f"search: every answer the lowest entry from E to F, at most {worst} probes")


if __name__ == "__main__":
    main()
