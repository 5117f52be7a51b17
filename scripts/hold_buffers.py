#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import Verdict  # noqa: E402

# Hold repair names each buffer that it inserts hold<N>. A buffer counts for a mode when some
# hold check of that mode is timed through it, so a mode's figure is the area that its own hold
# paths carry; the sum over all hold buffers is the most any mode can need.
SESSION = r"""
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
set sdc_mode $mode
read_sdc $sdc
if {!$ideal_clocks} {
    set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
    read_spef $spef
}
foreach cell [get_cells -hierarchical -regexp $pattern] {
    set slack INF
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
    }
    puts "HOLD_BUFFER [get_full_name $cell] [get_property $cell ref_name] $slack"
}
puts "SESSION_END"
"""


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            for line in stream:
                start = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if start:
                    cell = start.group(1)
                    continue
                area = re.match(r"^\s*area\s*:\s*([\d.eE+-]+)\s*;?\s*$", line)
                if area and cell and cell not in areas:
                    areas[cell] = float(area.group(1))
    return areas


def netlist_cells(path, top):
    """Instances of the top module, by master."""
    text = re.sub(r"//.*", "", open(path).read())
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module {top}")
    masters = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(1), re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return masters


def cell_area(masters, areas, left_out):
    total = 0.0
    for master, count in masters.items():
        if any(fnmatch.fnmatch(master, pattern) for pattern in left_out):
            continue
        if master not in areas:
            raise ValueError(f"master {master} is in no Liberty file given")
        total += count * areas[master]
    return total


def run_mode(args, mode, sdc, folder):
    script = os.path.join(folder, f"{mode}.tcl")
    with open(script, "w") as out:
        out.write(f"set libs {{{' '.join(args.libs)}}}\n")
        out.write(f"set netlist {{{args.netlist}}}\nset top {args.top}\nset mode {mode}\nset sdc {{{sdc}}}\n")
        out.write(f"set spef {{{args.spef or ''}}}\nset pattern {{{args.pattern}}}\n")
        out.write(f"set ideal_clocks {int(args.ideal_clocks)}\n")
        out.write(SESSION)
    return subprocess.Popen([args.sta, "-no_init", "-exit", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def parse(output):
    buffers = []
    ended = False
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["HOLD_BUFFER"]:
            if len(words) != 4:
                raise ValueError(f"unparsed line '{line}'")
            name, master, slack = words[1:]
            timed = re.match(r"^-?[\d.]+(e[-+]?\d+)?$", slack) is not None and abs(float(slack)) < 1e29
            buffers.append((name, master, timed))
        elif words[:1] == ["SESSION_END"]:
            ended = True
    if not ended:
        raise ValueError("the timing session stopped early")
    return buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="the fast corner's Liberty files")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--spef")
    parser.add_argument("--pattern", default=r"^hold\d+$")
    parser.add_argument("--left-out", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*", "fake*", "vqc_slice"])
    parser.add_argument("--ideal-clocks", action="store_true", help="for a netlist without a clock tree")
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    verdict = Verdict()
    modes = []
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        modes.append((mode, path))
    missing = [path for path in [args.netlist, args.spef] + [path for _, path in modes] + args.libs
               if path and not os.path.isfile(path)]
    if missing or not all(mode and path for mode, path in modes):
        verdict.fail("inputs", f"missing files {missing[:3]} or a --sdc entry without MODE=FILE")
        sys.exit(verdict.finish(f"hold buffers {args.top}"))
    try:
        areas = liberty_areas(args.libs)
        cells = cell_area(netlist_cells(args.netlist, args.top), areas, args.left_out)
    except (OSError, ValueError) as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish(f"hold buffers {args.top}"))

    print(f"Counts cells named {args.pattern} ({args.top}); a mode counts those through which one of its "
          f"hold checks is timed. Cell area leaves out {' '.join(args.left_out)}.")
    if not args.spef:
        print("No parasitics were read.")
    if args.ideal_clocks:
        print("Clocks are ideal.")
    with tempfile.TemporaryDirectory() as folder:
        results = {}
        for start in range(0, len(modes), args.jobs):
            batch = [(mode, sdc, run_mode(args, mode, sdc, folder)) for mode, sdc in modes[start:start + args.jobs]]
            for mode, sdc, process in batch:
                output, _ = process.communicate()
                results[mode] = (process.returncode, output)

    for mode, _ in modes:
        status, output = results[mode]
        try:
            if status != 0:
                raise ValueError(f"the timing session ended with {status}: {output.strip().splitlines()[-1:]}")
            buffers = parse(output)
            every = sum(areas[master] for _, master, _ in buffers)
            timed = [(name, areas[master]) for name, master, on_path in buffers if on_path]
        except (KeyError, ValueError) as error:
            verdict.fail(f"hold buffers {mode}", str(error))
            continue
        area = sum(area for _, area in timed)
        if not buffers:
            print(f"note: {mode} found no cell named {args.pattern}, as before hold repair")
        share = 100.0 * area / cells if cells else 100.0
        verdict.judge(f"hold buffers {mode}", share < args.limit,
                      f"{len(timed)} of {len(buffers)} hold buffers on this mode's hold paths, {area:.2f} um2, "
                      f"{share:.2f}% of {cells:.1f} um2 of cells (all hold buffers {100.0 * every / cells:.2f}%), "
                      f"limit {args.limit:g}%")
    sys.exit(verdict.finish(f"hold buffers {args.top}"))


if __name__ == "__main__":
    main()
