#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Def, Lef, ReadError, Verdict, footprint  # noqa: E402

EPSILON = 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the slice's")
    parser.add_argument("--master", default="vqc_slice")
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        design = Def(args.def_file, want=("COMPONENTS",))
        lef = Lef(args.lef)
        boxes = {name: footprint(entry, lef) for name, entry in design.components.items()
                 if entry["master"] == args.master and entry["status"] != "UNPLACED"}
    except ReadError as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("channel widths"))

    width, height = lef.master(args.master)["size"]
    print(f"{args.master}: {width:.3f} x {height:.3f} um; die {design.die[2]:.3f} x {design.die[3]:.3f} um")
    verdict.judge("slices", len(boxes) == 4, f"{len(boxes)} placed instances of {args.master}")
    x0, y0, x1, y1 = design.die
    outside = [name for name, box in boxes.items()
               if box[0] < x0 - EPSILON or box[1] < y0 - EPSILON or box[2] > x1 + EPSILON or box[3] > y1 + EPSILON]
    verdict.judge("inside the die", not outside, f"slices over the die edge: {outside}")

    # CHANNELS
    # Two slices side by side, whose spans overlap across the gap, bound one channel.
    names = sorted(boxes)
    channels = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > EPSILON and overlap_y > EPSILON:
                verdict.fail(f"{first} and {second}", f"overlap by {overlap_x:.3f} x {overlap_y:.3f} um")
                continue
            if overlap_y > EPSILON:
                gap, along, axis = max(a[0], b[0]) - min(a[2], b[2]), overlap_y, "north-south"
            elif overlap_x > EPSILON:
                gap, along, axis = max(a[1], b[1]) - min(a[3], b[3]), overlap_x, "east-west"
            else:
                continue
            channels += 1
            verdict.judge(f"channel {first} to {second}", gap <= args.limit + EPSILON,
                          f"{gap:.3f} um wide ({axis} channel, {along:.3f} um long), limit {args.limit:g} um")
    verdict.judge("channels", channels == 4, f"{channels} channels between the slices, 4 expected")
    sys.exit(verdict.finish("channel widths"))


if __name__ == "__main__":
    main()
