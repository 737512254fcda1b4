# ============================================================================
# check_gds.py : hierarchy and layers of a released GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def map_layers(tech_file):
    """Layer and datatype pairs of the platform's LEF/DEF layer map."""
    with open(tech_file) as handle:
        text = handle.read()
    pairs = set()
    for block in re.findall(r"<lefdef>.*?</lefdef>", text, re.S):
        for layer, datatype in re.findall(r"'[^':]+ : (\d+)/(\d+)'", block):
            pairs.add((int(layer), int(datatype)))
    return pairs


def own_shapes(layout, cell):
    """Shape count of each layer drawn in the cell itself."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def child_counts(layout, cell):
    counts = {}
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        counts[name] = counts.get(name, 0) + inst.size()
    return counts


def check(arguments):
    errors = []
    layout = kdb.Layout()
    layout.read(arguments.gds)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        errors.append(f"top cells {tops}, expected [{arguments.top}]")
        return errors
    top = layout.cell(arguments.top)
    if top.is_empty():
        errors.append(f"{arguments.top} is empty")

    # Routing drawn from the DEF, in the top cell and in the block cell,
    # must sit on layers of the platform's map
    allowed = map_layers(arguments.tech)
    if not allowed:
        errors.append(f"no LEF/DEF layer map in {arguments.tech}")
    drawn = [top]
    if arguments.block:
        block = layout.cell(arguments.block)
        if block is None:
            errors.append(f"no cell {arguments.block}")
            return errors
        if block.is_empty() or not block.child_instances():
            errors.append(f"{arguments.block} holds no layout (a black box)")
        drawn.append(block)

        # One master, placed the given number of times in the top alone
        copies = [cell.name for cell in layout.each_cell()
                  if cell.name != arguments.block and cell.name.startswith(arguments.block)]
        if copies:
            errors.append(f"copies of {arguments.block}: {', '.join(copies[:4])}")
        placed = child_counts(layout, top).get(arguments.block, 0)
        if placed != arguments.count:
            errors.append(f"{arguments.block} placed {placed} times in {arguments.top}, expected {arguments.count}")
        parents = {layout.cell(index).name for index in block.each_parent_cell()}
        if parents != {arguments.top}:
            errors.append(f"{arguments.block} is placed in {sorted(parents)}")

        # The block cell must be the block's own layout
        if arguments.block_gds:
            own = kdb.Layout()
            own.read(arguments.block_gds)
            reference = own.cell(arguments.block)
            if reference is None:
                errors.append(f"no cell {arguments.block} in {arguments.block_gds}")
            else:
                if own_shapes(own, reference) != own_shapes(layout, block):
                    errors.append(f"{arguments.block} differs in its shapes from {arguments.block_gds}")
                if child_counts(own, reference) != child_counts(layout, block):
                    errors.append(f"{arguments.block} differs in its cells from {arguments.block_gds}")
                if reference.bbox() != block.bbox():
                    errors.append(f"{arguments.block} extent {block.bbox()} differs from {reference.bbox()}")

    for cell in drawn:
        stray = sorted(set(own_shapes(layout, cell)) - allowed)
        if stray:
            listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in stray[:6])
            errors.append(f"{cell.name} draws on layers outside the platform's map: {listed}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--block")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--block-gds")
    arguments = parser.parse_args()

    try:
        errors = check(arguments)
    except RuntimeError as error:
        errors = [f"cannot read: {error}"]
    for error in errors:
        print(f"FAIL gds {arguments.gds}: {error}")
    if errors:
        sys.exit(1)
    detail = f", {arguments.block} placed {arguments.count} times" if arguments.block else ""
    print(f"PASS gds {arguments.gds}: top cell {arguments.top}{detail}, layers on the platform's map")


if __name__ == "__main__":
    main()
