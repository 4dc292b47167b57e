# ------------------------------------------------------------------------------
# check.py: the hand-off views held to the level they describe
# ------------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import tomllib

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish(what):
    if failures:
        print(f"{what}: {len(failures)} failures")
        sys.exit(1)
    print(f"{what}: pass")


def text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL: {path} is missing or empty")
        sys.exit(1)
    with open(path) as stream:
        return stream.read()


# ==============================================================================
# Netlist ports
# ==============================================================================

def netlist_ports(path, module):
    body = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text(path), re.S | re.M)
    if not body:
        print(f"FAIL: {path} has no module {module}")
        sys.exit(1)
    ports = {}
    for direction, low_high, name in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;", body.group(1), re.M):
        if low_high:
            high, low = map(int, re.findall(r"\d+", low_high))
            for bit in range(min(low, high), max(low, high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# ==============================================================================
# LEF
# ==============================================================================

def parse_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    section = None
    layer = None
    for line in text(path).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
    return macro


def touches(rect, edge, width, height):
    x0, y0, x1, y1 = rect
    return {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}[edge]


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def check_lef(options):
    macro = parse_lef(options.lef)
    if macro["name"] != options.name or macro["size"] is None:
        fail(f"{options.lef}: macro {macro['name']} with size {macro['size']}, expected {options.name}")
        finish("lef")
    width, height = macro["size"]
    allowed = [tuple(pair.split(":")) for pair in options.edge]
    edges = " or ".join(f"{edge} edge on {layer}" for edge, layer in allowed)

    # signal pins by edge and layer
    counts = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"]:
            fail(f"pin {name} has no shape")
        for layer, rect in pin["rects"]:
            sides = [edge for edge, pin_layer in allowed if pin_layer == layer and touches(rect, edge, width, height)]
            if not sides:
                fail(f"pin {name} on {layer} at {rect} is off the {edges}")
            else:
                counts[(sides[0], layer)] = counts.get((sides[0], layer), 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        print(f"lef: {count:4d} signal pin shapes on the {edge} edge, {layer}")

    # supplies
    for supply in options.supply:
        name, use = supply.split(":")
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            fail(f"no {use} pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["rects"]})
        if layers != [options.supply_layer]:
            fail(f"pin {name} on {', '.join(layers) or 'no layer'}, expected {options.supply_layer} only")
        print(f"lef: {name} ({use}) {len(pin['rects'])} shapes on {', '.join(layers)}")

    # obstructions
    for layer in options.obstruct:
        if layer not in macro["obs"]:
            fail(f"no obstruction on {layer}")
    if options.pins_clear:
        for name, pin in macro["pins"].items():
            for layer, rect in pin["rects"]:
                if any(overlaps(rect, block) for block in macro["obs"].get(layer, [])):
                    fail(f"an obstruction on {layer} covers pin {name}")
    print("lef: obstructions on " + ", ".join(f"{layer} {len(rects)}" for layer, rects in macro["obs"].items()))

    if options.netlist:
        ports = netlist_ports(options.netlist, options.name)
        signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(ports) - signals)[:10]:
            fail(f"port {name} of the netlist has no pin")
        for name in sorted(signals - set(ports))[:10]:
            fail(f"pin {name} is no port of the netlist")
        print(f"lef: {len(signals)} signal pins, netlist {len(ports)} ports")
    finish(f"lef {options.lef}")


# ==============================================================================
# Liberty
# ==============================================================================

TOKENS = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*([^;]*);|(\})|/\*.*?\*/', re.S)


def parse_liberty(path):
    root = {"kind": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    for match in TOKENS.finditer(text(path)):
        group, group_args, complex_name, complex_args, simple, value, close = match.groups()
        if group:
            node = {"kind": group, "args": group_args.strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif complex_name:
            stack[-1]["attrs"].setdefault(complex_name, []).append(complex_args.strip())
        elif simple:
            stack[-1]["attrs"][simple] = value.strip().strip('"')
        elif close:
            stack.pop()
    return root["groups"][0] if root["groups"] else None


def children(node, kind):
    return [group for group in node["groups"] if group["kind"] == kind]


def pins(cell):
    found = {}
    for pin in children(cell, "pin"):
        found[pin["args"]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            found[pin["args"]] = pin
    return found


# {(type, sense, table): ps} of a clock pin's clock tree arcs
def clock_tree(pin):
    found = {}
    for timing in children(pin, "timing"):
        kind = timing["attrs"].get("timing_type", "")
        if kind.endswith("clock_tree_path"):
            for table in timing["groups"]:
                for values in table["attrs"].get("values", []):
                    for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values):
                        found[(kind, timing["attrs"].get("timing_sense", ""), table["kind"])] = float(number)
    return found


def check_liberty(options):
    views = []
    for item in options.view:
        corner, _, path = item.partition("=")
        library = parse_liberty(path)
        if library is None:
            fail(f"{path} holds no library")
            continue
        cells = [cell for cell in children(library, "cell") if cell["args"] == options.cell]
        if library["args"] != f"{options.cell}_{corner}" or len(cells) != 1:
            fail(f"{path}: library {library['args']} with cells "
                 f"{[c['args'] for c in children(library, 'cell')]}, expected {options.cell}_{corner}")
            continue
        views.append((corner, path, library, cells[0]))

    # The view's operating point must be its corner's, as the kit gives it.
    for item in options.reference:
        corner, _, path = item.partition("=")
        reference = dict(re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", text(path), re.M))
        for view_corner, view_path, library, _ in views:
            if view_corner != corner:
                continue
            for key in ("nom_voltage", "nom_temperature"):
                if key not in reference or float(library["attrs"].get(key, "nan")) != float(reference[key]):
                    fail(f"{view_path}: {key} {library['attrs'].get(key)}, the kit's {corner} is "
                         f"{reference.get(key)}")

    ports = netlist_ports(options.netlist, options.cell) if options.netlist else None
    trees = {}
    for corner, path, library, cell in views:
        # write_timing_model gives the supplies as input pins without arcs.
        found = {name: pin for name, pin in pins(cell).items() if name not in options.supplies}
        if ports is not None:
            for name in sorted(set(ports) - set(found))[:10]:
                fail(f"{path}: port {name} of the netlist has no pin")
            for name in sorted(set(found) - set(ports))[:10]:
                fail(f"{path}: pin {name} is no port of the netlist")
        clocks = sorted(name for name, pin in found.items() if pin["attrs"].get("clock") == "true")
        if clocks != sorted(options.clocks):
            fail(f"{path}: clock pins {clocks}, expected {sorted(options.clocks)}")
        for clock in clocks:
            tree = clock_tree(found[clock])
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [value for key, value in tree.items() if key[0] == kind]
                if not values or min(values) <= 0.0:
                    fail(f"{path}: {clock} has no positive {kind} ({values})")
            trees[(corner, clock)] = tree
            for (kind, sense, table), value in sorted(tree.items()):
                print(f"liberty: {corner} {clock:9s} {kind:20s} {sense:15s} {table:9s} {value:8.1f} ps")

    # Each clock tree arc grows from the fast corner to the slow one.
    order = [corner for corner, _, _, _ in views]
    for clock in options.clocks:
        for slower, faster in zip(order, order[1:]):
            late = trees.get((slower, clock), {})
            early = trees.get((faster, clock), {})
            if set(late) != set(early):
                fail(f"{clock}: the {slower} and {faster} views hold different clock tree arcs")
            for key in sorted(set(late) & set(early)):
                if late[key] <= early[key]:
                    fail(f"{clock} {' '.join(key)}: {slower} ({late[key]:.1f} ps) is not later than "
                         f"{faster} ({early[key]:.1f} ps)")
    finish(f"liberty {options.cell}")


# ==============================================================================
# Mode constraints
# ==============================================================================

def check_sdc(options):
    constraints = text(options.sdc)
    units = re.search(r"^set_units\s+-time\s+(\w+)", constraints, re.M)
    scale = {"ps": 1000.0, "ns": 1.0}.get(units.group(1) if units else "", None)
    if scale is None:
        fail(f"{options.sdc} declares no time unit of ps or ns")
        finish("sdc")

    # clocks of the mode, with the periods of the locked limits
    with open(options.limits, "rb") as stream:
        limits = tomllib.load(stream)
    clocks = {name: float(period) for name, period in
              re.findall(r"^create_clock -name (\S+) -period (\S+)", constraints, re.M)}
    expected = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if options.mode in entry.get("modes", [options.mode]) and entry["name"] not in expected:
            expected[entry["name"]] = entry["period_ns"] * scale
    for name, period in expected.items():
        if name not in clocks:
            fail(f"no clock {name} in {options.mode}")
        elif abs(clocks[name] - period) > 1e-3:
            fail(f"clock {name} has period {clocks[name]} in {options.mode}, the limits give {period}")
    print(f"sdc: {options.mode} clocks " + ", ".join(f"{n} {p:g}" for n, p in clocks.items()))

    # case analysis exactly as the mode sets it
    cases = {port: value for value, port in
             re.findall(r"^set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", constraints, re.M)}
    wanted = dict(item.split("=") for item in options.case)
    if cases != wanted:
        fail(f"case analysis {cases or 'none'} in {options.mode}, expected {wanted or 'none'}")
    print(f"sdc: {options.mode} case analysis {cases or 'none'}")
    finish(f"sdc {options.sdc}")


# ==============================================================================
# Parasitics
# ==============================================================================

def check_spef(options):
    with open(options.spef) as stream:
        header = "".join(stream.readline() for _ in range(20))
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', header, re.M)
    if not design or design.group(1) != options.design:
        fail(f"{options.spef} is of design {design.group(1) if design else 'none'}, expected {options.design}")
    else:
        print(f"spef: {options.spef} is of {options.design}")
    finish("spef")


# ==============================================================================
# Manifest
# ==============================================================================

def digest(path):
    hashing = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashing.update(block)
    return hashing.hexdigest()


def check_manifest(options):
    rows = []
    for name in options.expect:
        path = os.path.join(options.root, name)
        if not os.path.isfile(path):
            fail(f"{name} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            fail(f"{name} is empty")
        rows.append((name, size, digest(path)))
    for folder, _, files in os.walk(options.root):
        relative = os.path.relpath(folder, options.root)
        if relative.split(os.sep)[0] == options.skip:
            continue
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path not in options.expect and path != os.path.basename(options.output):
                fail(f"{path} is no expected view")
    with open(options.output, "w") as stream:
        stream.write(f"{'File':<36} {'Bytes':>12}  SHA-256\n")
        for name, size, hashed in rows:
            stream.write(f"{name:<36} {size:>12}  {hashed}\n")
    print(f"manifest: {len(rows)} of {len(options.expect)} views in {options.output}")
    finish("manifest")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--name", required=True)
    lef.add_argument("--edge", action="append", required=True, help="EDGE:LAYER where signal pins may stand")
    lef.add_argument("--supply", action="append", default=[], help="NAME:USE")
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--obstruct", nargs="+", default=[])
    lef.add_argument("--pins-clear", action="store_true")
    lef.add_argument("--netlist")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--cell", required=True)
    liberty.add_argument("--view", action="append", required=True, help="CORNER=FILE, slowest first")
    liberty.add_argument("--reference", action="append", default=[], help="CORNER=kit Liberty")
    liberty.add_argument("--clocks", nargs="+", required=True)
    liberty.add_argument("--supplies", nargs="*", default=[])
    liberty.add_argument("--netlist")

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--limits", required=True)
    sdc.add_argument("--case", nargs="*", default=[], help="PORT=VALUE")

    spef = commands.add_parser("spef")
    spef.add_argument("--spef", required=True)
    spef.add_argument("--design", required=True)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--output", required=True)
    manifest.add_argument("--skip", default="work")
    manifest.add_argument("--expect", nargs="+", required=True)

    options = parser.parse_args()
    {"lef": check_lef, "liberty": check_liberty, "sdc": check_sdc, "spef": check_spef,
     "manifest": check_manifest}[options.command](options)


if __name__ == "__main__":
    main()
