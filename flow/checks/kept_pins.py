# Kept pin coordinates of the top

import argparse
import collections
import csv
import os
import re
import sys

COLUMNS = ["pin", "edge", "layer", "x_um", "y_um"]
EDGES = ("north", "south", "west", "east")
KEPT_EDGES = ("north", "south", "west")

# North and south pins of the base stay out of the die's east tenth, which
# the second revision gives up
EAST_SHARE = 0.1

Pin = collections.namedtuple("Pin", "edge layer x y")

# A DEF case needs only the kit's layers
TECH_LEF = "asap7_tech_1x_201209.lef"


def fail(text):
    print(f"FAIL kept pins: {text}", flush=True)
    sys.exit(1)


def um(value):
    return f"{value / 1000:.3f}"


def read_csv(path):
    """Pins of a pin file, whose columns may stand in any order and may
    include others, such as the direction."""
    pins = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or any(column not in header for column in COLUMNS):
            fail(f"{path} starts with {header}, want the columns {','.join(COLUMNS)}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{path} line {number} is not a pin row: {','.join(row)}")
            name, edge, layer, x, y = (row[column] for column in index)
            if edge not in EDGES or not layer:
                fail(f"{path} line {number} is not a pin row: {','.join(row)}")
            if name in pins:
                fail(f"{path} line {number} lists {name} twice")
            try:
                pins[name] = Pin(edge, layer, round(float(x) * 1000), round(float(y) * 1000))
            except ValueError:
                fail(f"{path} line {number} has a coordinate that is not a number: {','.join(row)}")
    return pins


def read_width(path):
    """Die width in nm from a variant's settings file."""
    if path is None:
        return None
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+die_width\s+([0-9.]+)\s*$", line)
            if match:
                return round(float(match.group(1)) * 1000)
    fail(f"no plain 'set die_width' line in {path}")


def read_odb(path):
    """Pins on the die edges, taken the way the pin list script takes them,
    with the east edge added. Supply pins are left out."""
    import odb

    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        odb.read_lef(database, os.path.join(folder, TECH_LEF))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no design in {path}")
    block = chip.getBlock()
    scale = 1000 / block.getDefUnits()
    die = block.getDieArea()
    pins = {}
    inside = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.yMax() == die.yMax():
                    edge = "north"
                elif box.yMin() == die.yMin():
                    edge = "south"
                elif box.xMin() == die.xMin():
                    edge = "west"
                elif box.xMax() == die.xMax():
                    edge = "east"
                else:
                    inside += 1
                    continue
                if bterm.getName() in pins:
                    fail(f"{bterm.getName()} has more than one shape on the die edge in {path}")
                pins[bterm.getName()] = Pin(edge, box.getTechLayer().getName(),
                                            round((box.xMin() + box.xMax()) // 2 * scale),
                                            round((box.yMin() + box.yMax()) // 2 * scale))
    if inside:
        print(f"kept_pins: {path} has {inside} signal pin shapes off the die edge, not compared", flush=True)
    return pins, round(die.dx() * scale)


def read_side(path, settings):
    if not os.path.exists(path):
        hint = "run make top-pins" if path.endswith(".csv") else "so its pins cannot be compared"
        fail(f"{path} does not exist, {hint}")
    if path.endswith(".csv"):
        pins, width = read_csv(path), read_width(settings)
    elif path.endswith(".odb") or path.endswith(".def"):
        pins, width = read_odb(path)
    else:
        fail(f"{path} is neither a .csv pin list nor an .odb or .def database")
    counts = collections.Counter(pin.edge for pin in pins.values())
    listed = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
    shown = f"{um(width)} um" if width is not None else "unknown"
    print(f"kept_pins: {path} lists {listed} pins, die width {shown}", flush=True)
    return {"path": path, "pins": pins, "width": width, "east": counts["east"] > 0}


def result(failures, name, problems, detail):
    if not problems:
        print(f"PASS {name}: {detail}", flush=True)
        return
    failures.append(name)
    print(f"FAIL {name}: {len(problems)} wrong", flush=True)
    for problem in problems:
        print(f"  {name}: {problem}", flush=True)


def shape(pin):
    return f"({um(pin.x)}, {um(pin.y)}) on {pin.layer}"


def compare(base, other):
    failures = []
    both_list_east = base["east"] and other["east"]

    # Match names, leaving out east pins where one side does not list them
    def counted(side, name):
        return both_list_east or side["pins"][name].edge != "east"

    missing = [f"{name} not in {other['path']}" for name in sorted(base["pins"])
               if name not in other["pins"] and counted(base, name)]
    missing += [f"{name} not in {base['path']}" for name in sorted(other["pins"])
                if name not in base["pins"] and counted(other, name)]
    common = sorted(set(base["pins"]) & set(other["pins"]))
    result(failures, "pin lists", missing, f"{len(common)} pins in both")

    moved_edge = [f"{name} on {base['pins'][name].edge}, then {other['pins'][name].edge}"
                  for name in common if base["pins"][name].edge != other["pins"][name].edge]
    result(failures, "pin edges", moved_edge, "every pin keeps its edge")
    common = [name for name in common if base["pins"][name].edge == other["pins"][name].edge]

    # Hold north, south and west pins to their exact places
    for edge in KEPT_EDGES:
        names = [name for name in common if base["pins"][name].edge == edge]
        moved = [f"{name} at {shape(base['pins'][name])}, then {shape(other['pins'][name])}"
                 for name in names if base["pins"][name] != other["pins"][name]]
        result(failures, f"{edge} pins", moved, f"{len(names)} pins keep x, y and layer")

    # Move east pins with the east edge
    east = [name for name in common if base["pins"][name].edge == "east"]
    if not both_list_east:
        print(f"kept_pins: east pins not compared, because "
              f"{base['path'] if not base['east'] else other['path']} lists none", flush=True)
    elif base["width"] is None or other["width"] is None:
        result(failures, "east pins", ["the die width of a pin list is unknown, give its settings file"], "")
    else:
        shift = other["width"] - base["width"]
        print(f"kept_pins: die width changes by {um(shift)} um", flush=True)
        wrong = []
        for name in east:
            before, after = base["pins"][name], other["pins"][name]
            if after.y != before.y or after.layer != before.layer or after.x - before.x != shift:
                wrong.append(f"{name} at {shape(before)}, then {shape(after)}")
        result(failures, "east pins", wrong, f"{len(east)} pins keep y and layer and move by {um(shift)} um in x")

        before = sorted(east, key=lambda name: -base["pins"][name].y)
        after = sorted(east, key=lambda name: -other["pins"][name].y)
        swapped = [f"position {index} from the north holds {first}, then {second}"
                   for index, (first, second) in enumerate(zip(before, after), start=1) if first != second]
        result(failures, "east pin order", swapped, f"{len(east)} pins in the same order, north to south")

    # Keep the base's long-edge pins out of the east tenth
    if base["width"] is None:
        result(failures, "east tenth", [f"the die width of {base['path']} is unknown, give its settings file"], "")
    else:
        limit = round(base["width"] * (1 - EAST_SHARE))
        inside = [f"{name} at x {um(pin.x)}" for name, pin in sorted(base["pins"].items())
                  if pin.edge in ("north", "south") and pin.x > limit]
        result(failures, "east tenth", inside, f"no north or south pin of the base east of x {um(limit)} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Pins that the top keeps between revisions or stages")
    parser.add_argument("sides", nargs="*", metavar="LIST", help="base and other, each a .csv pin list, an .odb or a .def")
    parser.add_argument("--csv", help="base pin list, compared with --odb")
    parser.add_argument("--odb", help="database compared with --csv")
    parser.add_argument("--base-settings", help="settings file that gives a base pin list's die width")
    parser.add_argument("--other-settings", help="settings file that gives the other pin list's die width")
    arguments = parser.parse_args()

    if arguments.csv or arguments.odb:
        if not (arguments.csv and arguments.odb) or arguments.sides:
            fail("give --csv and --odb together, or two pin lists")
        paths = [arguments.csv, arguments.odb]
    elif len(arguments.sides) == 2:
        paths = arguments.sides
    else:
        fail("give two pin lists, or --csv and --odb")

    print(f"kept_pins: base {paths[0]}, other {paths[1]}", flush=True)
    base = read_side(paths[0], arguments.base_settings)
    other = read_side(paths[1], arguments.other_settings)
    failures = compare(base, other)
    if failures:
        fail(f"{', '.join(failures)} broken between {paths[0]} and {paths[1]}")
    print(f"PASS kept pins: {paths[1]} keeps the pins of {paths[0]}", flush=True)


if __name__ == "__main__":
    main()
