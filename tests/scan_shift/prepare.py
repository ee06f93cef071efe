#!/usr/bin/env python3
# Scan shift bench inputs

import argparse
import glob
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
RESET = re.compile(r"(^|_)(rst_n|presetn|resetn|reset_n)$")


def fail(message):
    print(f"scan_shift: {message}", flush=True)
    sys.exit(1)


def read_report(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            fields = line.split()
            if len(fields) < 6:
                fail(f"{path}:{number}: expected chain, scan_in, scan_out, clock, length and parity")
            index, scan_in, scan_out, clock, length, parity = fields[:6]
            if not (index.isdigit() and length.isdigit() and parity in ("0", "1")):
                fail(f"{path}:{number}: malformed chain line")
            index = int(index)
            if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
                fail(f"{path}:{number}: chain {index} names {scan_in} and {scan_out}")
            if int(length) == 0:
                fail(f"{path}:{number}: chain {index} is empty")
            chains.append({
                "index": index,
                "clock": clock.split("/")[0],
                "length": int(length),
                "parity": int(parity),
            })
    if not chains:
        fail(f"{path} lists no chain")
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        fail(f"{path} lists a chain twice")
    return chains


def read_ports(lines, top):
    ports = {}
    inside = False
    for line in lines:
        if re.match(rf"^module\s+{re.escape(top)}\b", line):
            inside = True
            continue
        if inside and line.startswith("endmodule"):
            break
        match = re.match(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
        if inside and match:
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            ports[match.group(5)] = (match.group(1), width)
    if not ports:
        fail(f"the netlist has no module {top}")
    return ports


def kit_modules(kit):
    modules = {}
    for path in sorted(glob.glob(os.path.join(kit, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            outputs = re.findall(r"^\s*output\s+([^;]+);", match.group(3), re.M)
            modules[match.group(1)] = {
                "ports": [port.strip() for port in (match.group(2) or "").split(",") if port.strip()],
                "outputs": [name.strip() for group in outputs for name in group.split(",")],
            }
    if not modules:
        fail(f"no cell models in {kit}")
    return modules


def flop_wrapper(name, kit_name, model, delay):
    ports = model["ports"]
    inputs = [port for port in ports if port not in model["outputs"]]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines.append(f"  output {', '.join(model['outputs'])};")
    lines.append(f"  input {', '.join(inputs)};")
    lines.append(f"  wire {', '.join(output + '_cell' for output in model['outputs'])};")
    connections = [f".{port}({port + '_cell' if port in model['outputs'] else port})" for port in ports]
    lines.append(f"  {kit_name} u_cell ({', '.join(connections)});")
    for output in model["outputs"]:
        lines.append(f"  assign #({delay}) {output} = {output}_cell;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", default="", help="comma-separated black-box masters")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--delay", default="0.020", help="flop clock-to-output delay in ns")
    parser.add_argument("--order", help="chain order, needed by --cut")
    parser.add_argument("--cut", action="append", default=[], help="CHAIN:POSITION:VALUE, tie that flop's SI low (0) or leave it open (z)")
    args = parser.parse_args()

    chains = read_report(args.report)
    lines = open(args.netlist).read().split("\n")
    ports = read_ports(lines, args.level)
    models = kit_modules(args.kit)
    blocks = [block for block in args.blocks.split(",") if block]

    # Check the report against the netlist ports
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.level} has no {name} port")
    width = ports["scan_in"][1]
    if ports["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")
    clocks = sorted({chain["clock"] for chain in chains})
    for chain in chains:
        if chain["index"] >= width:
            fail(f"chain {chain['index']} is beyond scan_in[{width - 1}:0]")
        if chain["parity"] != chain["length"] % 2:
            fail(f"chain {chain['index']} has length {chain['length']} and parity {chain['parity']}, but every stage inverts")
    for clock in clocks:
        if ports.get(clock, ("", 0))[0] != "input":
            fail(f"clock {clock} is not an input of {args.level}")

    # Map every master to a model. The kit has RVT models only, which serve
    # the L and SL cells of the same function. Flops go through a wrapper that
    # delays the output, since the clock reaches gated flops through the clock
    # gate a few delta cycles late and would otherwise race ungated flops.
    masters = {}
    for line in lines:
        match = re.match(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S", line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "module", "assign"):
            masters[match.group(1)] = None
    wrappers = []
    for master in sorted(masters):
        match = re.match(r"^(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if master == "ICGx1_ASAP7_75t_L" or master == "fakeregfile_128x64" or master in blocks:
            masters[master] = master
        elif match and SEQUENTIAL.match(match.group(1)):
            kit_name = f"{match.group(1)}_ASAP7_75t_R"
            if kit_name not in models:
                fail(f"no kit model for {master}")
            masters[master] = f"scan_shift_{master}"
            wrappers.append(flop_wrapper(masters[master], kit_name, models[kit_name], args.delay))
        elif match and f"{match.group(1)}_ASAP7_75t_R" in models:
            masters[master] = f"{match.group(1)}_ASAP7_75t_R"
        else:
            fail(f"no model for {master}")
    print(f"scan_shift: {len(masters)} masters mapped, {len(wrappers)} flop types wrapped", flush=True)

    # Tie or float scan inputs, for the broken-chain cases
    cuts = {}
    for cut in args.cut:
        chain_index, position, value = cut.split(":")
        if value not in ("0", "z"):
            fail(f"--cut {cut}: the value must be 0 or z")
        name = None
        for line in open(args.order):
            fields = line.split()
            if len(fields) == 3 and fields[0] == chain_index and fields[1] == position:
                name = fields[2].replace("\\", "")
        if name is None:
            fail(f"{args.order} has no position {position} in chain {chain_index}")
        name = name + " " if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
        cuts[name] = "1'b0" if value == "0" else "1'bz"

    # Rename the masters in a copy of the netlist
    renamed = []
    cutting = None
    for line in lines:
        match = re.match(r"^(\s+)([A-Za-z_][A-Za-z0-9_]*)(\s+)(.*)$", line)
        if match and match.group(2) in masters and masters[match.group(2)]:
            line = match.group(1) + masters[match.group(2)] + match.group(3) + match.group(4)
            cutting = next((name for name in cuts if match.group(4).startswith(name)), None)
        if cutting and re.search(r"\.SI\(", line):
            line = re.sub(r"\.SI\([^)]*\)", f".SI({cuts.pop(cutting)})", line)
            print(f"scan_shift: cut the chain at {cutting.strip()}", flush=True)
            cutting = None
        renamed.append(line)
    if cuts:
        fail(f"found no SI pin on {' '.join(name.strip() for name in cuts)}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "netlist_sim.v"), "w") as handle:
        handle.write("\n".join(renamed))
    with open(os.path.join(args.out, "flops.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(wrappers))

    # Chain table for the bench
    longest = max(chain["length"] for chain in chains)
    table = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int LONGEST = {longest};",
        f"localparam int MARGIN = {args.margin};",
        f"localparam int CYCLES = 2 * LONGEST + MARGIN;",
        "",
    ]
    for function, key in (("chain_port", "index"), ("chain_length", "length"), ("chain_parity", "parity")):
        table.append(f"function automatic int {function}(input int chain);")
        table.append("  case (chain)")
        for number, chain in enumerate(chains):
            table.append(f"    {number}: {function} = {chain[key]};")
        table.append(f"    default: {function} = -1;")
        table.append("  endcase")
        table.append("endfunction")
        table.append("")
    with open(os.path.join(args.out, "scan_shift_chains.svh"), "w") as handle:
        handle.write("\n".join(table))

    # Instance with clocks, scan and test pins driven and other inputs held
    connections = []
    for name, (direction, port_width) in ports.items():
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = name
        elif direction == "input" and RESET.search(name):
            value = "1'b1" if port_width == 1 else "'1"
        elif direction == "input":
            value = "1'b0" if port_width == 1 else "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    instance = [f"  {args.level} u_dut (", ",\n".join(connections), "  );", ""]
    with open(os.path.join(args.out, "scan_shift_dut.svh"), "w") as handle:
        handle.write("\n".join(instance))
    print(f"scan_shift: {len(chains)} chains, longest {longest}, clocks {' '.join(clocks)}, {2 * longest + args.margin} cycles", flush=True)


if __name__ == "__main__":
    main()
