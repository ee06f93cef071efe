# Floorplan and scan checks on a placed level

import argparse
import os
import re
import sys

import odb

# Utilization windows, standard cells and macros over the core
UTILIZATION = {"floorplan": (0.40, 0.60), "global": (0.45, 0.60), "placement": (0.45, 0.60)}

# Narrowing that the base's pins leave room for. The second revision
# narrows each slice by 11.328 um and moves the router west by as much.
# Spans count from the base's die width in every revision.
NARROWING = 14.0

# Depth of the router's north pin strip, which no strap may enter
PIN_STRIP = 1.0

LONGEST_CHAIN = 400
PAIR_GAP = 3.0
SYNCHRONIZER = re.compile(r"sync_(meta|out|last)")


def bit_index(name):
    match = re.search(r"\\?\[(\d+)\\?\]$", name)
    return int(match.group(1)) if match else None


def base_name(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def slice_edge(name):
    return "south" if name.startswith("tile_ld_") or name.startswith("tile_st_") else "east"


def router_edge(name):
    base = base_name(name)
    index = bit_index(name)
    if base.startswith("regw_") or (base.startswith("res_") and base != "res_ready"):
        return "north"
    slice_of = None
    if base in ("rb_data", "wr_data"):
        slice_of = index // 128
    elif base == "rb_valid":
        slice_of = index
    elif base == "wr_mask":
        slice_of = index // 4
    if slice_of is not None:
        return {0: "west", 1: "south", 2: "east", 3: "south"}[slice_of]
    return "south"


def top_edge(name):
    base = base_name(name)
    if base.startswith("regw_") or base.startswith("res_"):
        return "north"
    if base.startswith("apb_"):
        return "east"
    if base.startswith("scan_") or base == "test_mode":
        return "west"
    return "south"


# Per level: layer limits, the edge of each port, and the span (in x,
# from the die's west edge) that north and south pins must keep. A slice
# narrows at its east end in R0 and, as the MY copy moves west with the
# centre column and the die's east edge, loses twice that at its own west end.
LEVELS = {
    "sru_slice": {
        "max_layer": "M6",
        "power_pins": "M6",
        "edge": slice_edge,
        "span": lambda width: (2 * NARROWING, width - NARROWING),
        "macros": 4,
    },
    "sru_router": {
        "max_layer": "M6",
        "power_pins": "M6",
        "edge": router_edge,
        "span": lambda width: (0.0, width - NARROWING),
        "macros": 0,
        "strip": PIN_STRIP,
    },
    "sru": {
        "max_layer": "M7",
        "power_pins": None,
        "edge": top_edge,
        "span": lambda width: (0.0, 0.9 * width),
        "macros": None,
    },
}


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        word = "PASS" if ok else "FAIL"
        print(f"{word} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(paths):
    """Plain 'set NAME VALUE' lines of the flow's Tcl settings files."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def load(arguments):
    database = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(database, arguments.odb)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [
            "asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeregfile_128x64.lef",
        ]
        odb.read_lef(database, os.path.join(platform, lefs[0]))
        for lef in lefs[1:]:
            odb.read_lef(database, os.path.join(platform, lef))
        odb.read_def(database.getTech(), arguments.def_file)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit("check_floorplan: no design in the input")
    return database, chip.getBlock()


def microns(block, value):
    return value / block.getDefUnits()


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP")


def check_utilization(check, block, stage):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.isCore() and not physical_only(master):
            cells += area
            if not inst.isPlaced():
                unplaced += 1
    ratio = (cells + macros) / core_area if core_area else 0.0
    low, high = UTILIZATION[stage]
    check.result("utilization", low <= ratio <= high,
                 f"{100 * ratio:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2), "
                 f"window {100 * low:.0f} to {100 * high:.0f}% at {stage}")
    if stage != "floorplan":
        check.result("placed", unplaced == 0, f"{unplaced} cells without a place")


def check_halos(check, block, settings, legal):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        check.result("halos", True, "no macros")
        return
    wanted = [float(value) for value in settings.get("macro_halo", "0 0").split()]
    if len(wanted) != 2 or min(wanted) <= 0:
        check.result("halo setting", False, f"macro_halo is '{settings.get('macro_halo')}', want x and y above 0")
        return
    check.result("halo setting", True, f"{wanted[0]} x {wanted[1]} um")
    dbu = block.getDefUnits()
    margin_x = round(wanted[0] * dbu)
    margin_y = round(wanted[1] * dbu)
    problems = []
    for inst in macros:
        box = inst.getBBox()
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < min(margin_x, margin_y):
            problems.append(f"{inst.getName()} has no halo of the set size")
        keep = (box.xMin() - margin_x, box.yMin() - margin_y, box.xMax() + margin_x, box.yMax() + margin_y)
        for row in block.getRows():
            if overlap(corners(row.getBBox()), keep):
                problems.append(f"row {row.getName()} enters the keep-out of {inst.getName()}")
                break
        for other in block.getInsts():
            if not legal or other.getMaster().isBlock() or not other.isPlaced():
                continue
            if overlap(corners(other.getBBox()), keep):
                problems.append(f"{other.getName()} is placed in the keep-out of {inst.getName()}")
                break
    cleared = "clear of rows and cells" if legal else "clear of rows, cells not yet legal"
    check.result("halos", not problems, "; ".join(problems[:6]) or f"{len(macros)} macros keep {wanted[0]} x {wanted[1]} um {cleared}")


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    """True when two boxes share area, not just an edge."""
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def pin_edge(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def check_pins(check, block, rules, base_width=None):
    die = block.getDieArea()
    width = base_width or microns(block, die.dx())
    low, high = rules["span"](width)
    wrong = []
    outside = []
    loose = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not any(pin.getPlacementStatus() != "NONE" for pin in pins):
            loose.append(name)
            continue
        box = pins[0].getBBox()
        edge, distance = pin_edge(block, box)
        want = rules["edge"](name)
        counts[want] = counts.get(want, 0) + 1
        if distance > 0 or edge != want:
            wrong.append(f"{name} on {edge} ({microns(block, distance):.2f} um in), want {want}")
        elif edge in ("north", "south"):
            x = microns(block, (box.xMin() + box.xMax()) / 2)
            if not low <= x <= high:
                outside.append(f"{name} at x {x:.2f}")
    check.result("pins placed", not loose, f"{len(loose)} without a place: {loose[:5]}" if loose else "every port has a pin")
    check.result("pin sides", not wrong, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
                 if wrong else ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))
    check.result("pin spans", not outside,
                 f"{len(outside)} north or south pins outside x {low:.1f} to {high:.1f} um: {outside[:4]}" if outside
                 else f"north and south pins within x {low:.1f} to {high:.1f} um")


def pin_side(orient):
    # The register file's pins are on its west edge in R0
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(orient)


def check_macros(check, block, rules):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if rules["macros"] is None:
        return
    check.result("macro count", len(macros) == rules["macros"], f"{len(macros)} macros, want {rules['macros']}")
    if not macros:
        return
    problems = []
    core = block.getCoreArea()
    for inst in macros:
        if not inst.isFixed() and inst.getPlacementStatus() != "FIRM":
            problems.append(f"{inst.getName()} is not fixed")
        if inst.getOrient() not in ("R0", "MY"):
            problems.append(f"{inst.getName()} is {inst.getOrient()}, want R0 or MY")
        box = corners(inst.getBBox())
        if box[0] < core.xMin() or box[1] < core.yMin() or box[2] > core.xMax() or box[3] > core.yMax():
            problems.append(f"{inst.getName()} leaves the core")
    pairs = []
    facing_east = [inst for inst in macros if pin_side(inst.getOrient()) == "east"]
    facing_west = [inst for inst in macros if pin_side(inst.getOrient()) == "west"]
    used = set()
    for west in facing_east:
        box = corners(west.getBBox())
        partner = None
        for east in facing_west:
            other = corners(east.getBBox())
            shared = min(box[3], other[3]) - max(box[1], other[1])
            if east.getName() in used or other[0] < box[2] or shared < 0.9 * (box[3] - box[1]):
                continue
            if partner is None or other[0] < corners(partner.getBBox())[0]:
                partner = east
        if partner is None:
            problems.append(f"{west.getName()} faces no partner")
            continue
        gap = microns(block, corners(partner.getBBox())[0] - box[2])
        used.add(partner.getName())
        pairs.append((west.getName(), partner.getName(), gap))
        if gap < PAIR_GAP:
            problems.append(f"gap of {gap:.2f} um between {west.getName()} and {partner.getName()}")
    for inst in facing_west:
        if inst.getName() not in used:
            problems.append(f"{inst.getName()} faces no partner")
    detail = "; ".join(problems) if problems else ", ".join(f"{a} MY | {gap:.2f} um | {b} R0" for a, b, gap in pairs)
    check.result("macro pairs", not problems, detail)


def check_layers(check, block, tech, rules, settings):
    want = rules["max_layer"]
    setting = settings.get("max_routing_layer")
    check.result("routing layer setting", setting == want, f"max_routing_layer is {setting}, want {want}")
    level = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(level) if level > 0 else None
    name = layer.getName() if layer else "unset"
    check.result("routing layer in database", name == want, f"block's top routing layer is {name}, want {want}")
    top = tech.findLayer(want).getRoutingLevel()
    above = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None and box_layer.getRoutingLevel() > top:
                    above.append(f"pin {bterm.getName()} on {box_layer.getName()}")
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                box_layer = box.getTechLayer()
                if box_layer is not None and box_layer.getType() == "ROUTING" and box_layer.getRoutingLevel() > top:
                    above.append(f"{net.getName()} strap on {box_layer.getName()}")
                    break
    check.result("layers used", not above, "; ".join(sorted(set(above))[:6]) if above else f"nothing above {want}")
    if rules["power_pins"]:
        layers = set()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        if box.getTechLayer() is not None:
                            layers.add(box.getTechLayer().getName())
        check.result("power pins", layers == {rules["power_pins"]},
                     f"supply pins on {sorted(layers) or 'no layer'}, want {rules['power_pins']}")


def check_strip(check, block, rules):
    if "strip" not in rules:
        return
    die = block.getDieArea()
    bottom = die.yMax() - round(rules["strip"] * block.getDefUnits())
    found = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.yMax() > bottom and box.getTechLayer() is not None:
                    found.append(f"{net.getName()} on {box.getTechLayer().getName()} at y {microns(block, box.yMax()):.2f}")
                    break
    check.result("pin strip", not found, "; ".join(found[:4]) if found else
                 f"no supply shape within {rules['strip']} um of the north edge")


def clock_root(net, memo):
    """Port that a clock net comes from, through clock gates, buffers and inverters."""
    start = net
    seen = 0
    while net is not None and net.getName() not in memo:
        ports = net.getBTerms()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            memo[net.getName()] = ports[0].getName() if ports else "undriven"
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
        if pin is None:
            memo[net.getName()] = f"{inst.getName()} ({master})"
            break
        net = inst.findITerm(pin).getNet()
        seen += 1
        if seen > 100:
            memo[start.getName()] = "loop"
            return "loop"
    root = memo.get(net.getName(), "undriven") if net is not None else "undriven"
    memo[start.getName()] = root
    return root


def next_scan_loads(net):
    """Scan inputs and ports reached from a net, through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif re.match(r"(BUF|INV|HB)", master):
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output is not None:
                    queue.append(output.getNet())
    return found


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*(#|$)", line):
                continue
            fields = line.split()
            if len(fields) < 8:
                raise SystemExit(f"check_floorplan: {path}: short line '{line.strip()}'")
            chains.append({"index": int(fields[0]), "input": fields[1], "output": fields[2], "clock": fields[3],
                           "length": int(fields[4]), "first": fields[6], "last": fields[7]})
    return chains


def find_port(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        bterm = block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    return bterm


def check_scan(check, block, path):
    if path is None or not os.path.exists(path):
        check.result("scan chain file", False, f"no chain file at {path}")
        return
    chains = read_chains(path)
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    check.result("scan chain file", bool(chains), f"{len(chains)} chains in {path}")
    long_chains = [f"chain {c['index']} has {c['length']}" for c in chains if c["length"] > LONGEST_CHAIN]
    check.result("scan chain length", not long_chains,
                 "; ".join(long_chains) if long_chains else
                 f"longest {max((c['length'] for c in chains), default=0)} of at most {LONGEST_CHAIN} flops")
    ends = [f"chain {c['index']} {end} {c[end]}" for c in chains for end in ("first", "last") if SYNCHRONIZER.search(c[end])]
    check.result("scan chain ends", not ends, "; ".join(ends) if ends else "no chain starts or ends on a synchronizer")

    # Trace every chain through the database
    memo = {}
    mixed = []
    broken = []
    covered = set()
    for chain in chains:
        port = find_port(block, chain["input"])
        if port is None or port.getNet() is None:
            broken.append(f"chain {chain['index']}: no net on {chain['input']}")
            continue
        net = port.getNet()
        members = []
        clocks = set()
        ended = None
        while len(members) <= len(scan_flops):
            loads = next_scan_loads(net)
            flops = [inst for kind, inst in loads if kind == "flop"]
            ports = [name for kind, name in loads if kind == "port"]
            if len(flops) > 1:
                broken.append(f"chain {chain['index']} forks after {len(members)} flops")
                break
            if not flops:
                wanted = [name for name in ports if base_name(name) == base_name(chain["output"])
                          and bit_index(name) == bit_index(chain["output"])]
                ended = wanted[0] if wanted else (ports[0] if ports else None)
                break
            inst = flops[0]
            members.append(inst.getName())
            clocks.add(clock_root(inst.findITerm("CLK").getNet(), memo))
            output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet()
            if net is None:
                break
        covered.update(members)
        if base_name(ended or "") != base_name(chain["output"]) or bit_index(ended or "") != bit_index(chain["output"]):
            broken.append(f"chain {chain['index']} ends at {ended}, want {chain['output']}")
        if len(members) != chain["length"]:
            broken.append(f"chain {chain['index']} has {len(members)} flops in the database, {chain['length']} in the file")
        elif members and (members[0] != chain["first"] or members[-1] != chain["last"]):
            broken.append(f"chain {chain['index']} runs {members[0]} to {members[-1]}, the file says {chain['first']} to {chain['last']}")
        if members and (SYNCHRONIZER.search(members[0]) or SYNCHRONIZER.search(members[-1])):
            broken.append(f"chain {chain['index']} ends on a synchronizer in the database")
        if len(clocks) > 1:
            mixed.append(f"chain {chain['index']}: {sorted(clocks)}")
    check.result("scan chains traced", not broken, "; ".join(broken[:6]) if broken else
                 f"{len(chains)} chains run from scan_in to scan_out as listed")
    check.result("scan clock mixing", not mixed, "; ".join(mixed[:4]) if mixed else "every chain stays on one clock")
    missing = scan_flops - covered
    check.result("scan coverage", not missing,
                 f"{len(missing)} scan flops on no chain: {sorted(missing)[:4]}" if missing
                 else f"all {len(scan_flops)} scan flops are on a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets")
    parser.add_argument("level", choices=sorted(LEVELS))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", nargs="+", default=[])
    parser.add_argument("--base-settings", help="the base revision's settings, whose die width sets the pin spans")
    parser.add_argument("--chains")
    parser.add_argument("--stage", choices=sorted(UTILIZATION), default="placement")
    arguments = parser.parse_args()

    rules = LEVELS[arguments.level]
    print(f"check_floorplan: {arguments.level}, {arguments.odb or arguments.def_file}", flush=True)
    for path in [arguments.odb, arguments.def_file] + arguments.settings:
        if path and not os.path.exists(path):
            raise SystemExit(f"check_floorplan: {path} does not exist")
    settings = read_settings(arguments.settings)
    base_width = None
    if arguments.base_settings:
        base = read_settings([arguments.base_settings])
        if "die_width" not in base:
            raise SystemExit(f"check_floorplan: no plain 'set die_width' line in {arguments.base_settings}")
        base_width = float(base["die_width"])
    database, block = load(arguments)

    check = Checker()
    check.result("design", block.getName() == arguments.level, f"top cell {block.getName()}")
    check_utilization(check, block, arguments.stage)
    check_halos(check, block, settings, arguments.stage == "placement")
    check_pins(check, block, rules, base_width)
    check_macros(check, block, rules)
    check_layers(check, block, database.getTech(), rules, settings)
    check_strip(check, block, rules)
    check_scan(check, block, arguments.chains)

    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    sys.exit(1 if check.failed else 0)


main()
