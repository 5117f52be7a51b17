#!/usr/bin/env python3
import argparse
import itertools
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

FAMILIES = ("hot", "resident")
ORDERS = ("turn", "random")
FIGURES = ("updates_per_cycle", "misses_per_slice_cycle", "hit_latency_max_cycles", "fill_wait_max_cycles")


def command(binary, run, period):
    family, share, order, pairs, seed = run
    hits = ["+resident_hits"] if family == "resident" else ["+hit_order=turn"]
    return [binary, "+test=workload", f"+grant_miss_share={share}", f"+miss_order={order}", *hits,
            f"+pair_misses={pairs}", f"+seed={seed}", f"+period_ns={period}"]


def log_name(out, run):
    family, share, order, pairs, seed = run
    return os.path.join(out, f"{family}-{share}-{order}-{pairs}-{seed}.log")


def execute(binary, out, period, run):
    with open(log_name(out, run), "w") as log:
        status = subprocess.run(command(binary, run, period), stdout=log, stderr=subprocess.STDOUT).returncode
    return run, status


# LOG READING
# A run counts only with every figure present. Its verdict is the last bench line, and its
# first error names why it failed.
def read_log(path, status):
    figures = {}
    verdict = None
    first_error = None
    for line in open(path, errors="replace"):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = float(fields[2])
        if line.startswith("ERROR") and first_error is None:
            first_error = line.strip()
        if line.startswith("BENCH "):
            verdict = line.strip()
    missing = [name for name in FIGURES[:3] if name not in figures]
    if status != 0 and verdict == "BENCH PASS":
        verdict = f"exit {status}"
    return figures, verdict, first_error, missing


def hit_text(value):
    return "none" if value is None else str(int(value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", default="1.0")
    parser.add_argument("--seeds", type=int, default=100)
    parser.add_argument("--shares", default="0 25 50 75 100")
    parser.add_argument("--orders", default="turn random")
    parser.add_argument("--hot-pairs", default="500 750 950")
    parser.add_argument("--resident-pairs", default="500 750 1000")
    parser.add_argument("--reuse", action="store_true", help="read the logs already in --out")
    args = parser.parse_args()

    shares = [int(share) for share in args.shares.split()]
    orders = args.orders.split()
    if any(order not in ORDERS for order in orders):
        sys.exit(f"orders must be among {ORDERS}")
    runs = []
    for family, pairs_list in (("hot", args.hot_pairs), ("resident", args.resident_pairs)):
        for pairs, share, order, seed in itertools.product(pairs_list.split(), shares, orders,
                                                          range(1, args.seeds + 1)):
            runs.append((family, share, order, int(pairs), seed))
    os.makedirs(args.out, exist_ok=True)

    statuses = {}
    if args.reuse:
        statuses = {run: 0 for run in runs}
    else:
        with ThreadPoolExecutor(args.threads) as pool:
            for run, status in pool.map(lambda run: execute(args.binary, args.out, args.period, run), runs):
                statuses[run] = status

    # PER RUN
    rows = {}
    broken = []
    failed = []
    for run in runs:
        path = log_name(args.out, run)
        if not os.path.exists(path):
            broken.append((run, "no log"))
            continue
        figures, verdict, first_error, missing = read_log(path, statuses[run])
        if missing or verdict is None:
            broken.append((run, f"no {', '.join(missing) or 'verdict'}"))
            continue
        hit = figures["hit_latency_max_cycles"]
        rows[run] = (figures["updates_per_cycle"], figures["misses_per_slice_cycle"], hit if hit > 0 else None,
                     figures.get("fill_wait_max_cycles"))
        if verdict != "BENCH PASS":
            failed.append((run, verdict, first_error))

    with open(os.path.join(args.out, "runs.txt"), "w") as table:
        table.write(f"{'family':9} {'share':>5} {'order':7} {'pairs':>5} {'seed':>4} {'updates':>8} {'misses':>7} {'hit':>5} {'fill':>5}\n")
        for run, (updates, misses, hit, fill) in rows.items():
            family, share, order, pairs, seed = run
            table.write(f"{family:9} {share:5} {order:7} {pairs:5} {seed:4} {updates:8.4f} {misses:7.4f} "
                        f"{hit_text(hit):>5} {'' if fill is None else int(fill):>5}\n")

    # PER WORKLOAD AND LOAD
    def summary(keys, label):
        selected = [rows[run] for run in runs if run in rows and keys(run)]
        if not selected:
            return None
        hits = [row[2] for row in selected if row[2] is not None]
        return (label, len(selected), min(row[0] for row in selected), max(row[0] for row in selected),
                min(row[1] for row in selected), max(row[1] for row in selected), max(hits) if hits else None)

    def print_summary(lines, title):
        print(title)
        print(f"{'':26} {'runs':>5} {'lowest':>8} {'highest':>8} {'misses':>15} {'worst hit':>9}")
        for line in lines:
            if line:
                label, count, low, high, misses_low, misses_high, hit = line
                print(f"{label:26} {count:5} {low:8.4f} {high:8.4f} {misses_low:7.4f}-{misses_high:.4f} {hit_text(hit):>9}")
        print()

    lines = []
    for family, pairs_list in (("hot", args.hot_pairs), ("resident", args.resident_pairs)):
        for pairs in pairs_list.split():
            for share, order in itertools.product(shares, orders):
                lines.append(summary(lambda run: run[:4] == (family, share, order, int(pairs)),
                                     f"{family} {pairs} {share}% {order}"))
    print_summary(lines, "updates a cycle and worst hit by workload, pairs with a miss (permille), grant share, miss order")
    lines = [summary(lambda run: run[1:3] == (share, order), f"{share}% from grants, {order}")
             for share, order in itertools.product(shares, orders)]
    print_summary(lines, "by load, over both workloads and every miss rate")

    fills = [row[3] for row in rows.values() if row[3] is not None]
    if fills:
        over = sum(1 for fill in fills if fill > 320)
        print(f"fill response wait from the record's return: worst {int(max(fills))} cycles, {over} runs over 320")
    print(f"{len(rows)} runs read, {len(failed)} failed, {len(broken)} without figures")
    for run, verdict, first_error in failed:
        print(f"failed: {' '.join(map(str, run))}: {verdict}: {first_error}")
    for run, reason in broken:
        print(f"no figures: {' '.join(map(str, run))}: {reason}")
    return 1 if failed or broken else 0


if __name__ == "__main__":
    sys.exit(main())
