#!/usr/bin/env python3
"""Checks that the bench's directed replacement steps expose every wrong touch of an age matrix."""
import argparse
import re
import sys

PAIRS = [(first, second) for first in range(4) for second in range(first + 1, 4)]


# AGE MATRIX
def touch(order, way, match):
    result = list(order)
    for pair, (first, second) in enumerate(PAIRS):
        if way in match.get((pair, 0), {first}):
            result[pair] = 1
        if way in match.get((pair, 1), {second}):
            result[pair] = 0
    return result


def oldest(order):
    candidate = [1, 1, 1, 1]
    for pair, (first, second) in enumerate(PAIRS):
        if order[pair]:
            candidate[first] = 0
        else:
            candidate[second] = 0
    return (2 if candidate[3] or candidate[2] else 0) + (1 if candidate[3] or candidate[1] else 0)


def victims(steps, hit_match=None, fill_match=None):
    order = [0] * 6
    valid = [0] * 4
    seen = []
    for step in steps:
        if step == "-":
            if all(valid):
                way = oldest(order)
                seen.append(way)
            else:
                way = valid.index(0)
                valid[way] = 1
            order = touch(order, way, fill_match or {})
        else:
            way = int(step)
            if not valid[way]:
                raise ValueError(f"step {step} hits an empty way")
            order = touch(order, way, hit_match or {})
    return seen


# WRONG COMPARATORS
# One comparator of one pair matches a set of ways other than its own.
def faults():
    for pair, (first, second) in enumerate(PAIRS):
        for side, own in ((0, first), (1, second)):
            for mask in range(16):
                ways = {way for way in range(4) if mask >> way & 1}
                if ways != {own}:
                    yield (pair, side), ways


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", default="tb/vqc_tb.sv")
    parser.add_argument("--steps", help="steps to check instead of the bench's DIRECTED_STEPS")
    args = parser.parse_args()
    steps = args.steps
    if steps is None:
        found = re.search(r'DIRECTED_STEPS\s*=\s*"([-0-9]+)"', open(args.bench).read())
        if not found:
            print(f"FAIL lru steps: no DIRECTED_STEPS in {args.bench}")
            return 1
        steps = found.group(1)
    expected = victims(steps)
    hidden = []
    checked = 0
    for site in ("hit", "fill"):
        for key, ways in faults():
            # A change that gives the design's touch for every way and order is no fault.
            changed = {key: ways}
            result = victims(steps, changed, None) if site == "hit" else victims(steps, None, changed)
            design_alike = all(touch_same(key, ways, way) for way in range(4))
            if design_alike:
                continue
            checked += 1
            if result == expected:
                hidden.append((site, PAIRS[key[0]], "first" if key[1] == 0 else "second", sorted(ways)))
    print(f"lru steps: {len(steps)} grants, {len(expected)} victims, {checked} wrong touches tried, {len(hidden)} unseen")
    for item in hidden[:10]:
        print(f"  unseen: {item[0]} touch, pair {item[1]}, {item[2]} comparator matching ways {item[3]}")
    print("PASS lru steps" if not hidden else "FAIL lru steps")
    return 1 if hidden else 0


def touch_same(key, ways, way):
    for bits in range(64):
        order = [bits >> pair & 1 for pair in range(6)]
        if touch(order, way, {key: ways}) != touch(order, way, {}):
            return False
    return True


if __name__ == "__main__":
    sys.exit(main())
