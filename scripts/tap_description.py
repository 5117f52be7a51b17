#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_reader import ReadError, Verdict  # noqa: E402

INSTRUCTIONS = ("IDCODE", "MBIST_CTRL", "MBIST_STATUS")
TCK_HZ = 50.0e6


# RTL
def sv_value(text):
    """A sized or plain SystemVerilog literal as (width, value)."""
    text = text.replace("_", "")
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(1)), int(match.group(3), {"b": 2, "h": 16, "d": 10}[match.group(2)])
    if re.fullmatch(r"\d+", text):
        return None, int(text)
    raise ReadError(f"unreadable literal {text}")


def read_tap(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    tap = {}
    params = {name: value for name, value in re.findall(r"localparam\s+(?:logic\s*\[[^\]]+\]|int)\s+(\w+)\s*=\s*([^;]+);", text)}
    for name in INSTRUCTIONS + ("IDCODE_VALUE", "DR_W"):
        if name not in params:
            raise ReadError(f"{path}: no localparam {name}")
    tap["opcodes"] = {name: sv_value(params[name].strip())[1] for name in INSTRUCTIONS}
    tap["idcode"] = sv_value(params["IDCODE_VALUE"].strip())[1]
    width = sv_value(params["DR_W"].strip())[1]

    register = re.search(r"logic\s*\[(\d+):0\]\s*ir_q\s*;", text)
    if not register:
        raise ReadError(f"{path}: no ir_q declaration")
    tap["ir_length"] = int(register.group(1)) + 1
    capture = re.search(r"state_q\s*==\s*CAPTURE_IR\s*\)\s*begin\s*ir_shift_q\s*<=\s*([^;]+);", text)
    if not capture:
        raise ReadError(f"{path}: no instruction capture value")
    tap["capture"] = sv_value(capture.group(1).strip())[1]
    reset = re.search(r"if\s*\(\s*!trst_n\s*\)\s*begin\s*ir_q\s*<=\s*(\w+)\s*;", text)
    if not reset:
        raise ReadError(f"{path}: no instruction reset value")
    tap["reset"] = reset.group(1)

    # Each register's length is the bit that its shift takes TDI into, plus one.
    shifted = re.search(r"dr_shifted\s*=.*?case\s*\(ir_q\)(.*?)endcase", text, re.S)
    if not shifted:
        raise ReadError(f"{path}: no data register shift case")
    lengths = {}
    for name, bit in re.findall(r"(\w+)\s*:\s*dr_shifted\[([^\]]+)\]\s*=\s*tdi\s*;", shifted.group(1)):
        bit = bit.replace("DR_W", str(width))
        lengths[name] = eval(bit, {"__builtins__": {}}) + 1
    if "default" not in lengths:
        raise ReadError(f"{path}: no default (bypass) register")
    tap["lengths"] = lengths

    # MBIST_STATUS: the synchronized status bits, low first, then the fail bits.
    status = re.search(r"\.d\s*\(\s*\{([^}]*)\}\s*\)", text)
    fail = re.search(r"input\s+logic\s*\[(\d+):0\]\s*status_fail", text)
    if not status or not fail:
        raise ReadError(f"{path}: no status synchronizer or status_fail input")
    tap["status_bits"] = [name.strip().replace("status_", "") for name in status.group(1).split(",")][::-1]
    tap["fail_bits"] = int(fail.group(1)) + 1

    # MBIST_CTRL: the bits that the start and abort toggles take at Update-DR.
    start = re.search(r"start_toggle_q\s*\^\s*\(dr_shift_q\[(\d+)\]\s*&&\s*!dr_shift_q\[(\d+)\]\)", text)
    abort = re.search(r"abort_toggle_q\s*\^\s*dr_shift_q\[(\d+)\]", text)
    if not start or not abort:
        raise ReadError(f"{path}: no start or abort bit")
    tap["control_bits"] = {"start": int(start.group(1)), "abort": int(abort.group(1))}
    return tap


def package_value(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise ReadError(f"{path}: no {name}")
    return int(match.group(1))


# DOCUMENTS
def section(path, title):
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip()):
            body = []
            for later in range(index + 2, len(lines)):
                if later + 1 < len(lines) and re.fullmatch(r"[-=~^]{3,}", lines[later + 1].strip()) and lines[later].strip():
                    break
                body.append(lines[later])
            return "\n".join(body)
    raise ReadError(f"{path}: no section '{title}'")


def list_tables(text):
    """Each list-table of a section as a list of rows, header first."""
    tables = []
    for block in re.split(r"^\.\. list-table::", text, flags=re.M)[1:]:
        rows = []
        for line in block.splitlines()[1:]:
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and not line.startswith("   :"):
                break
        tables.append(rows)
    return tables


def bare(text):
    return text.replace("``", "").strip()


def read_interface(path):
    text = section(path, "Test access port")
    found = {}
    length = re.search(r"instruction register has (\d+) bits and captures ``(\d+'b[01]+)``", text)
    if not length:
        raise ReadError(f"{path}: no instruction register length and capture value in 'Test access port'")
    found["ir_length"] = int(length.group(1))
    found["capture"] = sv_value(length.group(2))[1]
    tables = list_tables(text)
    if len(tables) < 2:
        raise ReadError(f"{path}: 'Test access port' has {len(tables)} tables, not 2")
    found["opcodes"] = {}
    found["lengths"] = {}
    for code, name, register in tables[0][1:]:
        name = bare(name)
        found["opcodes"][name] = int(code, 16)
        bits = re.match(r"(\d+) bits?", register)
        found["lengths"][name] = int(bits.group(1)) if bits else None
        value = re.search(r"0x([0-9A-F_]{9})", register)
        if name == "IDCODE" and value:
            found["idcode"] = int(value.group(1).replace("_", ""), 16)
    found["fail_rows"] = [(bare(bits), bare(macros)) for bits, macros in tables[1][1:]]
    return found


def read_handoff(path):
    rows = list_tables(section(path, "TAP instructions"))
    if not rows:
        raise ReadError(f"{path}: no table in 'TAP instructions'")
    found = {}
    for row in rows[0][1:]:
        if len(row) != 5:
            raise ReadError(f"{path}: row {row} of 'TAP instructions' has {len(row)} cells")
        name, opcode, _, length, _ = (bare(cell) for cell in row)
        found[name] = ([int(code, 2) for code in re.findall(r"[01]{4,}", opcode)], int(length))
    return found


# MACROS
# Fail bit 4 + n belongs to macro n: each slice's tag ways 0 to 3 and state macros (pair 0 low
# and high, pair 1 low and high) in turn, then the top's return and writeback buffers.
STATE_HALVES = ("u_state.u_pair0_low", "u_state.u_pair0_high", "u_state.u_pair1_low", "u_state.u_pair1_high")
FAIL_ROWS = [("4 + 8s to 7 + 8s", "slice s: tag ways 0 to 3"),
             ("8 + 8s to 11 + 8s", "slice s: state macros, pair 0 low and high half, pair 1 low and high half"),
             ("36, 37", "top: return buffer, writeback buffer")]


def macro_map(slices):
    names = []
    for slice_index in range(slices):
        names += [f"u_slice{slice_index}/u_tag.u_way{way}.u_macro" for way in range(4)]
        names += [f"u_slice{slice_index}/{half}.u_macro" for half in STATE_HALVES]
    names += ["u_recport.u_return_buffer.u_macro", "u_recport.u_writeback_buffer.u_macro"]
    return names


def netlist_macros(path):
    text = open(path).read()
    return {name.lstrip("\\") for name in re.findall(r"^\s*(?:fakeram7_64x28|fakeregfile_128x64)\s+(\S+)", text, re.M)}


# OUTPUTS
def binary(value, width):
    return format(value, f"0{width}b")


def write_bsdl(path, tap, bypass_codes, header):
    width = tap["ir_length"]
    idcode = tap["idcode"]
    opcodes = [f'"{name:<13}({binary(tap["opcodes"][name], width)}), "' for name in INSTRUCTIONS]
    bypass = ", ".join(binary(code, width) for code in bypass_codes)
    lengths = tap["lengths"]
    lines = [f"-- {line}" for line in header] + [
        "entity vqc_top is",
        '  generic (PHYSICAL_PIN_MAP : string := "UNDEFINED");',
        "",
        "  port (",
        "    tck    : in  bit;",
        "    tms    : in  bit;",
        "    tdi    : in  bit;",
        "    trst_n : in  bit;",
        "    tdo    : out bit",
        "  );",
        "",
        "  use STD_1149_1_2001.all;",
        "",
        '  attribute COMPONENT_CONFORMANCE of vqc_top : entity is "STD_1149_1_2001";',
        "",
        "  attribute TAP_SCAN_IN    of tdi    : signal is true;",
        "  attribute TAP_SCAN_MODE  of tms    : signal is true;",
        "  attribute TAP_SCAN_OUT   of tdo    : signal is true;",
        "  attribute TAP_SCAN_RESET of trst_n : signal is true;",
        f"  attribute TAP_SCAN_CLOCK of tck    : signal is ({TCK_HZ / 1e6:.1f}e6, BOTH);",
        "",
        f"  attribute INSTRUCTION_LENGTH of vqc_top : entity is {width};",
        "",
        "  attribute INSTRUCTION_OPCODE of vqc_top : entity is",
        *[f"    {line} &" for line in opcodes],
        f'    "BYPASS       ({bypass})";',
        "",
        f'  attribute INSTRUCTION_CAPTURE of vqc_top : entity is "{binary(tap["capture"], width)}";',
        "",
        "  attribute IDCODE_REGISTER of vqc_top : entity is",
        f'    "{binary(idcode >> 28, 4)}" &              -- version',
        f'    "{binary((idcode >> 12) & 0xFFFF, 16)}" &  -- part number',
        f'    "{binary((idcode >> 1) & 0x7FF, 11)}" &       -- manufacturer',
        f'    "{idcode & 1}";                  -- required by IEEE 1149.1',
        "",
        "  attribute REGISTER_ACCESS of vqc_top : entity is",
        '    "BYPASS (BYPASS), " &',
        '    "DEVICE_ID (IDCODE), " &',
        f'    "MBIST_CTRL[{lengths["MBIST_CTRL"]}] (MBIST_CTRL), " &',
        f'    "MBIST_STATUS[{lengths["MBIST_STATUS"]}] (MBIST_STATUS)";',
        "",
        "end vqc_top;",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_table(path, tap, bypass_codes, macros, header):
    width = tap["ir_length"]
    lengths = tap["lengths"]
    status = tap["status_bits"]
    control = tap["control_bits"]
    rows = [("IDCODE", binary(tap["opcodes"]["IDCODE"], width), "DEVICE_ID", lengths["IDCODE"], f"0x{tap['idcode']:08X}"),
            ("MBIST_CTRL", binary(tap["opcodes"]["MBIST_CTRL"], width), "MBIST_CTRL", lengths["MBIST_CTRL"], "0"),
            ("MBIST_STATUS", binary(tap["opcodes"]["MBIST_STATUS"], width), "MBIST_STATUS", lengths["MBIST_STATUS"], "status"),
            ("BYPASS", binary(15, width) + " and every unused code", "BYPASS", lengths["default"], "0")]
    with open(path, "w") as out:
        for line in header:
            out.write(f"# {line}\n")
        out.write(f"instruction_length {width}\n")
        out.write(f"instruction_capture {binary(tap['capture'], width)}\n")
        out.write(f"instruction_after_reset {tap['reset']}\n")
        out.write(f"unused_codes_select_bypass {' '.join(binary(code, width) for code in bypass_codes if code != 15)}\n\n")
        out.write(f"{'instruction':<14}{'opcode':<30}{'register':<14}{'length':<8}captures\n")
        for row in rows:
            out.write(f"{row[0]:<14}{row[1]:<30}{row[2]:<14}{row[3]:<8}{row[4]}\n")
        out.write("\nMBIST_CTRL bits, acted on at Update-DR\n")
        for name, bit in sorted(control.items(), key=lambda item: item[1]):
            out.write(f"  {bit:2d} {name}\n")
        out.write("\nMBIST_STATUS bits, captured at Capture-DR\n")
        for bit, name in enumerate(status):
            out.write(f"  {bit:2d} {name}\n")
        for index, macro in enumerate(macros):
            out.write(f"  {len(status) + index:2d} fail {macro}\n")
        out.write("\nBIST sequence (TDI and TDO least significant bit first)\n")
        ctrl = binary(tap["opcodes"]["MBIST_CTRL"], width)
        stat = binary(tap["opcodes"]["MBIST_STATUS"], width)
        steps = [
            "trst_n low, or tms high for 5 tck; then Run-Test/Idle",
            f"shift IR {stat} (MBIST_STATUS); shift DR {lengths['MBIST_STATUS']} bits; expect quiesced 1, running 0",
            f"shift IR {ctrl} (MBIST_CTRL); shift DR {lengths['MBIST_CTRL']} bits with start 1, abort 0; BIST starts at Update-DR",
            f"shift IR {stat} (MBIST_STATUS); shift DR {lengths['MBIST_STATUS']} bits, repeated until done is 1, "
            "at most 20,000 core cycles after the start",
            f"expect refused 0; fail bits {len(status)} to {len(status) + len(macros) - 1} give each macro, 0 for pass",
        ]
        for number, step in enumerate(steps, 1):
            out.write(f"  {number}. {step}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the TAP's RTL")
    parser.add_argument("--package", required=True)
    parser.add_argument("--interface", required=True, help="the interface note, whose TAP section must agree")
    parser.add_argument("--handoff", required=True, help="the test hand-off note, whose TAP table must agree")
    parser.add_argument("--slice-netlist", help="routed netlists, which must hold every macro of the fail bits")
    parser.add_argument("--top-netlist")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--bsdl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        tap = read_tap(args.rtl)
        slices = package_value(args.package, "SLICE_COUNT")
        documented = read_interface(args.interface)
        handoff = read_handoff(args.handoff)
    except (ReadError, OSError) as error:
        verdict.fail("inputs", str(error))
        sys.exit(verdict.finish("TAP description"))

    width = tap["ir_length"]
    used = set(tap["opcodes"].values())
    bypass_codes = [15] + [code for code in range(1 << width) if code not in used and code != 15]
    macros = macro_map(slices)
    lengths = dict(tap["lengths"])
    lengths["BYPASS"] = lengths.pop("default")

    # RTL AGAINST THE DOCUMENTS
    verdict.judge("instruction length", documented["ir_length"] == width,
                  f"RTL {width} bits, interface note {documented['ir_length']}")
    verdict.judge("capture", documented["capture"] == tap["capture"] and tap["capture"] & 3 == 1,
                  f"RTL {binary(tap['capture'], width)}, interface note {binary(documented['capture'], width)}; "
                  "IEEE 1149.1 wants 01 in the two low bits")
    verdict.judge("reset instruction", tap["reset"] == "IDCODE", f"RTL loads {tap['reset']} at trst_n")
    verdict.judge("IDCODE value", documented.get("idcode") == tap["idcode"] and tap["idcode"] & 1 == 1,
                  f"RTL 0x{tap['idcode']:08X}, interface note 0x{documented.get('idcode', 0):08X}")
    for name in INSTRUCTIONS + ("BYPASS",):
        rtl_code = tap["opcodes"].get(name, 15)
        doc_code = documented["opcodes"].get(name)
        table = handoff.get(name, ([], None))
        verdict.judge(f"opcode {name}", doc_code == rtl_code and table[0][:1] == [rtl_code],
                      f"RTL {binary(rtl_code, width)}, interface note {doc_code if doc_code is None else binary(doc_code, width)}, "
                      f"hand-off note {[binary(code, width) for code in table[0]]}")
        verdict.judge(f"length {name}", documented["lengths"].get(name) == lengths.get(name) == table[1],
                      f"RTL {lengths.get(name)}, interface note {documented['lengths'].get(name)}, hand-off note {table[1]}")
    extra = sorted(set(documented["opcodes"]) - set(INSTRUCTIONS) - {"BYPASS"})
    verdict.judge("instructions", not extra and 15 not in used, f"documented beyond the RTL's: {extra}")
    status_width = len(tap["status_bits"]) + tap["fail_bits"]
    verdict.judge("MBIST_STATUS bits", status_width == lengths["MBIST_STATUS"] and tap["fail_bits"] == len(macros)
                  and tap["status_bits"] == ["done", "refused", "running", "quiesced"],
                  f"{tap['status_bits']} and {tap['fail_bits']} fail bits for {len(macros)} macros in {lengths['MBIST_STATUS']} bits")
    verdict.judge("fail bit map", documented["fail_rows"] == FAIL_ROWS, f"interface note rows {documented['fail_rows']}")

    # MACROS IN THE LAYOUT
    if args.slice_netlist and args.top_netlist:
        try:
            inner = netlist_macros(args.slice_netlist)
            outer = netlist_macros(args.top_netlist)
        except OSError as error:
            verdict.fail("inputs", str(error))
            sys.exit(verdict.finish("TAP description"))
        missing = [name for name in macros if (name.split("/", 1)[1] not in inner if "/" in name else name not in outer)]
        verdict.judge("macros", not missing and len(inner) == 8 and len(outer) == 2,
                      f"{len(inner)} macros in the slice netlist, {len(outer)} in the top's; not found: {missing[:4]}")

    if verdict.failed:
        sys.exit(verdict.finish("TAP description"))
    header = [f"Test access port of vqc_top, written by scripts/tap_description.py from {args.rtl}, checkout at {args.commit}.",
              "The block has no boundary-scan register, so BOUNDARY_LENGTH, BOUNDARY_REGISTER, EXTEST and",
              "SAMPLE/PRELOAD are left out, and this is not a complete IEEE 1149.1 description. The chip's",
              "own description carries its boundary register and reaches this TAP as the chip wires it.",
              "The entity lists the TAP's ports only."]
    write_bsdl(args.bsdl, tap, bypass_codes, header)
    write_table(args.table, tap, bypass_codes, macros, header[:1])
    verdict.judge("written", True, f"{args.bsdl} and {args.table}")
    sys.exit(verdict.finish("TAP description"))


if __name__ == "__main__":
    main()
