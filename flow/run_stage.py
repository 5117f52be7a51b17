#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for path in paths:
        total.update(path.encode())
        if os.path.isdir(path):
            total.update(b"folder")
            continue
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("usage: run_stage.py STAMP --inputs FILES --outputs FILES -- COMMAND")
    split = words.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(words[:split])
    command = words[split + 1:]

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.stamp}: missing inputs {' '.join(missing)}")
    current = digest(args.inputs, command)
    previous = open(args.stamp).read().strip() if os.path.exists(args.stamp) else ""
    if current == previous and all(os.path.exists(path) for path in args.outputs):
        print(f"stage {os.path.basename(args.stamp)}: inputs unchanged")
        return

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        sys.exit(f"stage {args.stamp}: no {' '.join(absent)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(current + "\n")


if __name__ == "__main__":
    main()
