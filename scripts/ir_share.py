#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Verdict  # noqa: E402


def drops(folder):
    """Worst static drop of each supply net, in percent, from a sign-off run's report."""
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ValueError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the run has no ir check (verdict {report.get('verdict')})")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-\d.eE+]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: unparsed drop item {item.get('name')}: {item.get('text')}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check gives no drop per net ({check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--power-factor", type=float, default=1.25,
                        help="the workload's power over that of the sign-off runs' drops")
    args = parser.parse_args()

    verdict = Verdict()
    try:
        levels = {"slice": drops(args.slice), "top": drops(args.top)}
    except ValueError as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("IR drop share"))

    rails = sorted(set(levels["slice"]) | set(levels["top"]))
    for rail in rails:
        missing = [level for level, found in levels.items() if rail not in found]
        if missing:
            verdict.fail(f"drop {rail}", f"no figure at the {' and '.join(missing)}")
            continue
        # A static drop scales with the current, so the sum at the workload's power is scaled.
        total = args.power_factor * (levels["slice"][rail] + levels["top"][rail])
        verdict.judge(f"drop {rail}", total <= args.limit,
                      f"{args.power_factor:g} x (slice {levels['slice'][rail]:.3g}% + top {levels['top'][rail]:.3g}%) "
                      f"= {total:.3g}%, limit {args.limit:g}%")
    sys.exit(verdict.finish("IR drop share"))


if __name__ == "__main__":
    main()
