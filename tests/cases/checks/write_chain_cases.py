#!/usr/bin/env python3
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def write_def(path, design, components, pins, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 50000 ) ;", ""]
    lines.append(f"COMPONENTS {len(components)} ;")
    for index, (name, master) in enumerate(components):
        lines.append(f"    - {name} {master} + PLACED ( {index * 1080 % 90000} {index // 80 * 270} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, terms in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in terms) + " + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(os.path.join(HERE, path), "w") as out:
        out.write("\n".join(lines) + "\n")


def chain(prefix, index, flops, clock_of, components, nets, names=None, latch_between=True, end_latch=True):
    """One chain from scan_in[index] to scan_out[index], through the given number of flops."""
    names = names or [f"{prefix}_{index}_{position}" for position in range(flops)]
    net = f"scan_in[{index}]"
    nets.setdefault(net, [("PIN", net)])
    previous_clock = None
    for position, name in enumerate(names):
        clock = clock_of(position)
        if latch_between and previous_clock is not None and clock != previous_clock:
            latch = f"scan_lockup_{index}_{position}"
            components.append((latch, "DLLx1_ASAP7_75t_R"))
            nets[net].append((latch, "D"))
            nets[previous_clock].append((latch, "CLK"))
            net = f"{latch}_q"
            nets[net] = [(latch, "Q")]
        components.append((name, "SDFHx1_ASAP7_75t_R"))
        nets[net].append((name, "SI"))
        nets[clock].append((name, "CLK"))
        net = f"{name}_qn"
        nets[net] = [(name, "QN")]
        previous_clock = clock
    out = f"scan_out[{index}]"
    if end_latch:
        latch = f"scan_lockup_{index}_end"
        components.append((latch, "DLLx1_ASAP7_75t_R"))
        nets[net].append((latch, "D"))
        nets[previous_clock].append((latch, "CLK"))
        nets[out] = [(latch, "Q"), ("PIN", out)]
    else:
        nets[net].append(("PIN", out))


def slice_def(path, lengths, last_names=None):
    components, nets = [], {"clk": [("PIN", "clk")]}
    pins = [("clk", "INPUT")]
    for index, length in enumerate(lengths):
        names = [f"flop_{index}_{position}" for position in range(length)]
        if last_names and index in last_names:
            names[-1] = last_names[index]
        chain("flop", index, length, lambda position: "clk", components, nets, names)
        pins += [(f"scan_in[{index}]", "INPUT"), (f"scan_out[{index}]", "OUTPUT")]
    write_def(path, "vqc_slice", components, pins, nets)


def top_def(path, slice_chains, own_lengths, lockups=True):
    components = [(f"u_slice{number}", "vqc_slice") for number in range(4)]
    components.append(("u_axi_clock_gate.u_cell", "ICGx1_ASAP7_75t_R"))
    nets = {"clk": [("PIN", "clk"), ("u_axi_clock_gate.u_cell", "CLK")],
            "axi_gclk": [("u_axi_clock_gate.u_cell", "GCLK")]}
    pins = [("clk", "INPUT")]
    port = 0
    for number in range(4):
        nets["clk"].append((f"u_slice{number}", "clk"))
        for index in range(slice_chains):
            nets[f"scan_in[{port}]"] = [("PIN", f"scan_in[{port}]"), (f"u_slice{number}", f"scan_in[{index}]")]
            nets[f"scan_out[{port}]"] = [(f"u_slice{number}", f"scan_out[{index}]"), ("PIN", f"scan_out[{port}]")]
            pins += [(f"scan_in[{port}]", "INPUT"), (f"scan_out[{port}]", "OUTPUT")]
            port += 1
    for length in own_lengths:
        # The first two flops of each chain hang on the AXI gate.
        chain("top", port, length, lambda position: "axi_gclk" if position < 2 else "clk", components, nets,
              latch_between=lockups)
        pins += [(f"scan_in[{port}]", "INPUT"), (f"scan_out[{port}]", "OUTPUT")]
        port += 1
    write_def(path, "vqc_top", components, pins, nets)


slice_def("chain_slice_good.def", [5, 5])
top_def("chain_top_good.def", 2, [5])
slice_def("chain_slice_long.def", [351, 351])
top_def("chain_top_long.def", 2, [351])
top_def("chain_top_short.def", 2, [4])
slice_def("chain_slice_sync_end.def", [5, 5], {1: "u_mbist_ctrl.u_tap_sync.first_q[0]"})
top_def("chain_top_no_lockup.def", 2, [5], lockups=False)
