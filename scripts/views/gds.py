# ------------------------------------------------------------------------------
# gds.py: the top's GDS with its blocks' layout, checked
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def shapes(layout, cell):
    found = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            geometry = shape.text if shape.is_text() else shape.polygon
            found[(info.layer, info.datatype, str(geometry))] += 1
    return found


def instances(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
               instance.na, instance.nb)] += 1
    return found


def holds_layout(layout, name):
    cell = layout.cell(name)
    return cell is not None and not cell.is_empty()


# ==============================================================================
# Build
# ==============================================================================

# The flow's final stage merges the blocks' GDS into the top's. It is taken
# as it stands when it holds every block, and merged here only when a block
# is missing or empty, with the block's file overwriting the cells of its
# name.
def build(options):
    top = read(options.top)
    missing = [name for name, _ in options.block if not holds_layout(top, name)]
    if not missing:
        shutil.copyfile(options.top, options.output)
        print(f"gds: {options.top} holds {', '.join(n for n, _ in options.block)}, copied")
        return
    settings = db.LoadLayoutOptions()
    settings.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name, path in options.block:
        if name in missing:
            top.read(path, settings)
    top.write(options.output)
    print(f"gds: merged {', '.join(missing)} into {options.output}")


# ==============================================================================
# Check
# ==============================================================================

def check(options):
    layout = read(options.gds)
    top = layout.cell(options.name)
    if top is None:
        fail(f"no cell {options.name}")
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.name]:
        failures.append(f"{len(tops)} top cells ({', '.join(tops[:4])}, ...), expected {options.name} alone")

    # Every cell that is referenced must hold layout, but for the kit's
    # macros that ship without any.
    empty = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.add(cell.name)
            else:
                failures.append(f"empty cell reference {cell.name}")
    print(f"gds: {len(list(top.called_cells()))} cells under {options.name}; "
          f"empty and allowed: {', '.join(sorted(empty)) or 'none'}")

    netlist = open(options.netlist).read() if options.netlist else ""
    for name, path in options.block:
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        placed = sum(1 for i in top.each_inst() if layout.cell(i.cell_index).name == name)
        expected = len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", netlist, re.M))
        if options.netlist and placed != expected:
            failures.append(f"{placed} references to {name}, the netlist places {expected}")
        print(f"gds: {name} placed {placed} times (netlist {expected})")

        # The block's own cell must equal its file. Cells shared with the top
        # (vias, standard cells) may hold each shape twice, as the flow's
        # merge adds the block's copy to the top's; the geometry must agree.
        block = read(path)
        source = block.cell(name)
        if source is None:
            failures.append(f"{path} holds no cell {name}")
            continue
        if shapes(layout, cell) != shapes(block, source) or instances(layout, cell) != instances(block, source):
            failures.append(f"cell {name} differs from {path}")
        doubled = 0
        for index in source.called_cells():
            child = block.cell(index)
            merged = layout.cell(child.name)
            if merged is None:
                failures.append(f"cell {child.name} of {name} is missing")
                continue
            ours, theirs = shapes(layout, merged), shapes(block, child)
            if ours == theirs:
                continue
            if set(ours) == set(theirs) and all(ours[key] == 2 * theirs[key] for key in theirs):
                doubled += 1
                continue
            failures.append(f"cell {child.name} differs from its copy in {path}")
        print(f"gds: {name} equals {path}; {doubled} of {len(list(source.called_cells()))} "
              f"shared cells hold each of their shapes twice (same geometry)")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"gds: {options.gds} passes")


def block_argument(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError("expected NAME=FILE")
    return name, path


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("build")
    making.add_argument("--top", required=True)
    making.add_argument("--block", type=block_argument, action="append", default=[])
    making.add_argument("--output", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--gds", required=True)
    checking.add_argument("--name", required=True)
    checking.add_argument("--block", type=block_argument, action="append", default=[])
    checking.add_argument("--netlist")
    checking.add_argument("--allow-empty", default="")
    options = parser.parse_args()
    build(options) if options.command == "build" else check(options)


if __name__ == "__main__":
    main()
