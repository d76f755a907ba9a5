#!/usr/bin/env python3
import itertools
import sys

DEPTH = 11
HEAD_PLACES = 5
GAPS = [0, 1, 2]
STARTS = [95, 3, 0]
SPANS = [128, 32, 32]
LOW_BITS = [3, 3, 0]


def tick_offsets():
    offsets = {}
    tick = 0
    k = 0
    while k < 4 * DEPTH:
        first = k
        while k + 1 < 4 * DEPTH and GAPS[k % 3] == 0:
            k += 1
        for i in range(first, k + 1):
            offsets[i] = tick
        tick += GAPS[k % 3]
        k += 1
    return offsets


OFFSETS = tick_offsets()


def bits_at_one_value(starts):
    stamps = {}
    for round_index, start in enumerate(starts):
        for c in range(4):
            for j in range(HEAD_PLACES, DEPTH):
                i = 4 * j + ((c - round_index) & 3)
                stamps.setdefault((c, (j - HEAD_PLACES) % 2), []).append((start + OFFSETS[i]) & 255)
    return [(c, entry, b) for (c, entry), values in stamps.items() for b in range(8)
            if len({(v >> b) & 1 for v in values}) < 2]


def rule_holds(starts, spans):
    choices = [[starts[r] + spans[r] * h for h in range(256 // spans[r])] for r in range(3)]
    return all(not bits_at_one_value(list(s)) for s in itertools.product(*choices))


def main():
    holds = rule_holds(STARTS, SPANS)
    print(f"start stamps {STARTS} modulo {SPANS}: {'every' if holds else 'not every'} word bit takes both values")
    covering = [s for s in itertools.product(*(range(LOW_BITS[r], SPANS[r], 4) for r in range(3)))
                if rule_holds(list(s), SPANS)]
    print(f"{len(covering)} start choices modulo {SPANS} with low bits {LOW_BITS} cover every bit, "
          f"round 0 at {sorted({s[0] for s in covering})}")
    return 0 if holds else 1


if __name__ == "__main__":
    sys.exit(main())
