# ============================================================================
# make_gds.py : small layouts for the GDS check's cases
# ============================================================================

import os
import sys

import klayout.db as kdb

M2 = (20, 0)
M7 = (70, 0)
CELL_LAYER = (1, 0)
STRAY = (999, 0)


def lane_cell(layout, wires=1):
    """A lane of one kit-like cell and its own M2 wires."""
    inverter = layout.cell("INVx1_ASAP7_75t_L") or layout.create_cell("INVx1_ASAP7_75t_L")
    if inverter.is_empty():
        inverter.shapes(layout.layer(*CELL_LAYER)).insert(kdb.Box(0, 0, 216, 270))
    lane = layout.create_cell("pcl_lane")
    lane.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(1000, 1000)))
    for wire in range(wires):
        lane.shapes(layout.layer(*M2)).insert(kdb.Box(0, 2000 * wire, 10000, 2000 * wire + 72))
    return lane


def top_cell(layout, lane, placements=8):
    top = layout.create_cell("pcl")
    top.shapes(layout.layer(*M7)).insert(kdb.Box(0, 0, 100000, 288))
    for index in range(placements):
        top.insert(kdb.CellInstArray(lane.cell_index(), kdb.Trans(20000 * (index % 4), 20000 * (index // 4))))
    return top


def write(layout, folder, name):
    layout.write(os.path.join(folder, name))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # The lane alone
    layout = kdb.Layout()
    lane_cell(layout)
    write(layout, folder, "lane.gds")

    # Eight lanes under the top
    layout = kdb.Layout()
    top_cell(layout, lane_cell(layout))
    write(layout, folder, "top.gds")

    # Lane flattened into the top
    layout = kdb.Layout()
    top = top_cell(layout, lane_cell(layout))
    top.flatten(1, True)
    write(layout, folder, "top_flat.gds")

    # Lane left a black box
    layout = kdb.Layout()
    lane = layout.create_cell("pcl_lane")
    top_cell(layout, lane)
    write(layout, folder, "top_black_box.gds")

    # Seven lanes
    layout = kdb.Layout()
    top_cell(layout, lane_cell(layout), placements=7)
    write(layout, folder, "top_seven.gds")

    # A shape off the platform's layer map
    layout = kdb.Layout()
    top = top_cell(layout, lane_cell(layout))
    top.shapes(layout.layer(*STRAY)).insert(kdb.Box(0, 0, 100, 100))
    write(layout, folder, "top_stray_layer.gds")

    # A lane other than the released one
    layout = kdb.Layout()
    top_cell(layout, lane_cell(layout, wires=2))
    write(layout, folder, "top_other_lane.gds")


if __name__ == "__main__":
    main()
