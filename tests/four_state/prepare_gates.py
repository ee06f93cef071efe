#!/usr/bin/env python3
# Gate-level four-state inputs

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import prepare as scan_shift  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
ICG = re.compile(r"^ICG")
MACRO = "fakeregfile_128x64"
TOKEN = re.compile(
    r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<mark>[()\[\]{},;.:=]))",
    re.S,
)
DIRECTIONS = ("input", "output", "inout", "wire")


def fail(message):
    print(f"four_state_gates: {message}", flush=True)
    sys.exit(1)


scan_shift.fail = fail


class Netlist:
    """Tokens of one structural netlist, with a cursor."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if not match or match.end() == position:
                if self.text[position:].strip() == "":
                    break
                self.stop(position, "cannot parse")
            position = match.end()
            if match.lastgroup != "comment":
                self.tokens.append((match.group(match.lastgroup), match.start(match.lastgroup), match.end()))
        self.index = 0

    def stop(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        snippet = self.text[position:position + 60].split("\n")[0]
        fail(f"{self.path}:{line}: {message} at '{snippet}'")

    def peek(self):
        if self.index >= len(self.tokens):
            fail(f"{self.path}: ends inside a statement")
        return self.tokens[self.index][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.stop(self.tokens[self.index][1], f"expected '{expected}'")
        self.index += 1
        return token

    def position(self):
        return self.tokens[self.index][1]

    def name(self):
        token = self.peek()
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", token):
            self.stop(self.position(), "expected a name")
        return self.take()

    def done(self):
        return self.index >= len(self.tokens)


def read_net(netlist):
    if netlist.peek() == "{":
        netlist.take("{")
        read_net(netlist)
        while netlist.peek() == ",":
            netlist.take(",")
            read_net(netlist)
        netlist.take("}")
        return
    if re.match(r"^\d", netlist.peek()):
        netlist.take()
        return
    netlist.name()
    if netlist.peek() == "[":
        netlist.take("[")
        netlist.take()
        if netlist.peek() == ":":
            netlist.take(":")
            netlist.take()
        netlist.take("]")


def parse(path, level):
    """Check every statement of a netlist and list its instances."""
    netlist = Netlist(path)
    modules = []
    instances = []
    while not netlist.done():
        start = netlist.position()
        keyword = netlist.name()
        if keyword == "module":
            modules.append(netlist.name())
            netlist.take("(")
            netlist.name()
            while netlist.peek() == ",":
                netlist.take(",")
                netlist.name()
            netlist.take(")")
            netlist.take(";")
        elif keyword == "endmodule":
            continue
        elif keyword in DIRECTIONS:
            if netlist.peek() == "[":
                netlist.take("[")
                netlist.take()
                netlist.take(":")
                netlist.take()
                netlist.take("]")
            netlist.name()
            while netlist.peek() == ",":
                netlist.take(",")
                netlist.name()
            netlist.take(";")
        elif keyword == "assign":
            read_net(netlist)
            netlist.take("=")
            read_net(netlist)
            netlist.take(";")
        else:
            name = netlist.name()
            pins = []
            netlist.take("(")
            while netlist.peek() != ")":
                if pins:
                    netlist.take(",")
                netlist.take(".")
                pin_start = netlist.position()
                pin = netlist.name()
                netlist.take("(")
                if netlist.peek() != ")":
                    read_net(netlist)
                netlist.take(")")
                pins.append((pin, pin_start, netlist.tokens[netlist.index - 1][2]))
            netlist.take(")")
            end = netlist.tokens[netlist.index][2]
            netlist.take(";")
            instances.append({"master": keyword, "name": name, "start": start, "end": end, "pins": pins})
    if modules != [level]:
        fail(f"{path} defines {', '.join(modules) or 'no module'}, expected exactly {level}")
    return netlist.text, instances


def macro_wrapper(model_path, delay):
    ports = re.findall(r"^\s*(input|output)\s+logic\s+(\[[^\]]+\]\s+)?(\w+)\s*,?\s*$", open(model_path).read(), re.M)
    if not ports:
        fail(f"no ports found in {model_path}")
    lines = [f"module four_state_{MACRO} ("]
    lines.append(",\n".join(f"  {direction} logic {width or ''}{name}" for direction, width, name in ports))
    lines.append(");")
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for width, name in outputs:
        lines.append(f"  logic {width or ''}{name}_macro;")
    connections = ", ".join(f".{name}({name}_macro)" if direction == "output" else f".{name}({name})"
                            for direction, width, name in ports)
    lines.append(f"  {MACRO} u_macro ({connections});")
    for width, name in outputs:
        lines.append(f"  assign #({delay}) {name} = {name}_macro;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH, the top first")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--macro", required=True, help="behavioural model of the register file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="0.020", help="flop and register-file clock-to-output delay in ns")
    args = parser.parse_args()

    levels = []
    for item in args.netlist:
        level, _, path = item.partition("=")
        if not path:
            fail(f"--netlist {item}: expected LEVEL=PATH")
        if not os.path.isfile(path):
            fail(f"missing netlist {path}")
        levels.append((level, path))
    models = scan_shift.kit_modules(args.kit)
    os.makedirs(args.out, exist_ok=True)

    # Parse every level before mapping anything
    parsed = {}
    for level, path in levels:
        print(f"four_state_gates: reading {path}", flush=True)
        parsed[level] = parse(path, level)
        print(f"four_state_gates: {level}: {len(parsed[level][1])} instances", flush=True)

    # Map every master to a model, partitions to their own netlists
    partitions = [level for level, _ in levels[1:]]
    mapping = {}
    wrappers = []
    for level, (text, instances) in parsed.items():
        for master in sorted({instance["master"] for instance in instances}):
            if master in mapping:
                continue
            match = re.match(r"^(\w+)_ASAP7_75t_(L|SL|R)$", master)
            kit_name = f"{match.group(1)}_ASAP7_75t_R" if match else None
            if master in partitions:
                mapping[master] = master
            elif master == MACRO:
                mapping[master] = f"four_state_{MACRO}"
                wrappers.append(macro_wrapper(args.macro, args.delay))
            elif match and PHYSICAL.match(match.group(1)):
                mapping[master] = None
            elif match and kit_name in models and scan_shift.SEQUENTIAL.match(match.group(1)):
                mapping[master] = f"four_state_{master}"
                wrappers.append(scan_shift.flop_wrapper(mapping[master], kit_name, models[kit_name], args.delay))
            elif match and kit_name in models:
                mapping[master] = kit_name
            else:
                fail(f"{level}: no model for {master}")
    for partition in partitions:
        if not any(instance["master"] == partition for instance in parsed[levels[0][0]][1]):
            fail(f"{levels[0][0]} does not instantiate {partition}")
    clock_gates = sorted(master for master in mapping if ICG.match(master))
    print(f"four_state_gates: {len(mapping)} masters mapped, {len(wrappers)} wrapped with a {args.delay} ns output delay, "
          f"clock gates {' '.join(clock_gates) or 'none'} on the kit's latch model", flush=True)

    # Write each level with renamed masters and without physical-only cells
    for level, (text, instances) in parsed.items():
        pieces = []
        last = 0
        dropped = 0
        for instance in instances:
            target = mapping[instance["master"]]
            if target is None:
                if instance["pins"]:
                    fail(f"{level}: physical cell {instance['name']} has connections")
                pieces.append(text[last:instance["start"]])
                last = instance["end"]
                dropped += 1
            elif target != instance["master"]:
                pieces.append(text[last:instance["start"]])
                pieces.append(target)
                last = instance["start"] + len(instance["master"])
        pieces.append(text[last:])
        with open(os.path.join(args.out, f"{level}.v"), "w") as handle:
            handle.write("".join(pieces))
        print(f"four_state_gates: {level}: {len(instances) - dropped} cells kept, {dropped} fill and tap cells left out", flush=True)

    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(wrappers))


if __name__ == "__main__":
    main()
