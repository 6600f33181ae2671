"""Tiles, pins and strip regions of the row."""

import os
import re
import sys

import odb
from openroad import Design, Tech

import pins

TILES = 8
# packed buses of the row's ports, by width per tile or column
LINK_IN = {"port_in_valid": 1, "port_in_flit": 128, "port_in_side": 8, "port_in_credit": 4, "port_in_tx_ready": 1,
           "port_in_rx_ready": 1}
LINK_OUT = {"port_out_valid": 1, "port_out_flit": 128, "port_out_side": 8, "port_out_credit": 4, "port_out_tx_ready": 1,
            "port_out_rx_ready": 1}
SPINE_OUT = {"spine_out_valid": 1, "spine_out_flit": 128, "spine_out_side": 8, "spine_out_row": 3, "spine_out_credit": 4,
             "spine_out_tx_ready": 1, "spine_out_rx_ready": 1}
SPINE_IN = {"spine_in_valid": 1, "spine_in_flit": 128, "spine_in_side": 8, "spine_in_credit": 4, "spine_in_tx_ready": 1,
            "spine_in_rx_ready": 1}
WEST = ["glv_in*", "glv_out*", "s_axi_*", "axi_clk", "core_rst_n", "axi_rst_n", "scan_en", "scan_in*", "scan_out*"]

# strip regions: name, span, instance names (odb escapes the brackets of generate blocks)
REGIONS = [
    ("west", "west", r"(u_regs/|u_axi/|u_glv/|core_rst_entry_n|west_rst_n|axi_rst_entry_n)"),
    ("middle", "middle", r"(u_alloc/|u_merge/|middle_rst_n)"),
]
COLUMN = r"(u_xbar/)?gen_column\\?\[{column}\\?\]\."


def slice_names(widths, index):
    names = []
    for base, width in widths.items():
        names += [f"{base}[{index * width + bit}]" for bit in range(width)]
    return names


def snap(value, grid):
    return -(-value // grid) * grid


def main(in_odb, out_odb):
    tech = Tech()
    design = Design(tech)
    design.readDb(in_odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    gap = int(float(os.environ["TILE_GAP"]) * dbu)
    halo = int(float(os.environ["TILE_HALO"]) * dbu)

    # tiles in one row on the south side, all R0
    # Origins on 1.728 um in x keep every tile pin on the row's vertical tracks; y is on the row grid.
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dfly_tile"),
                   key=lambda inst: int(inst.getName().rsplit("_", 1)[1]))
    x = snap(die.xMin() + int(float(os.environ["TILE_EDGE"]) * dbu), int(1.728 * dbu))
    y = core.yMin() + snap(int(float(os.environ["PORT_BAND"]) * dbu) - core.yMin(), int(0.27 * dbu))
    for tile in tiles:
        tile.setOrient("R0")
        tile.setLocation(x, y)
        tile.setPlacementStatus("FIRM")
        box = tile.getBBox()
        odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        x = snap(box.xMax() + gap, int(1.728 * dbu))
    strip_low = max(tile.getBBox().yMax() for tile in tiles) + int(float(os.environ["STRIP_GAP"]) * dbu)

    # pins: links under their tile, spine above it, the rest on the west edge and core_clk north in the middle
    taken = set()
    for index, tile in enumerate(tiles):
        box = tile.getBBox()
        half = (box.xMin() + box.xMax()) // 2
        for edge, low, high, widths in (("south", box.xMin(), half, LINK_IN), ("south", half, box.xMax(), LINK_OUT),
                                        ("north", box.xMin(), half, SPINE_OUT), ("north", half, box.xMax(), SPINE_IN)):
            names = slice_names(widths, index)
            taken.update(names)
            pins.lay(block, edge, low, high, [block.findBTerm(name) for name in names])
    middle = (die.xMin() + die.xMax()) // 2
    pins.lay(block, "north", middle - dbu, middle + dbu, [block.findBTerm("core_clk")])
    taken.add("core_clk")
    pins.lay(block, "west", strip_low, core.yMax(), pins.select(block, WEST, taken))
    missing = [bterm.getName() for bterm in block.getBTerms()
               if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if missing:
        sys.exit(f"pins: no place in the plan for {', '.join(missing[:8])}")

    # strip regions: columns along the north edge above their tile, the west end and the middle below them,
    # each wide enough for its cells at the region density
    column_low = core.yMax() - int(float(os.environ["COLUMN_DEPTH"]) * dbu)
    density = float(os.environ["REGION_DENSITY"])
    insts = list(block.getInsts())
    regions = []
    for name, place, pattern in REGIONS:
        members = [inst for inst in insts if re.match(pattern, inst.getName())]
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members)
        width = int(area / density / (column_low - strip_low))
        span = (core.xMin(), core.xMin() + width) if place == "west" else (middle - width // 2, middle + width // 2)
        regions.append((name, span + (strip_low, column_low), pattern, members))
    for index, tile in enumerate(tiles):
        box = tile.getBBox()
        pattern = COLUMN.format(column=index)
        members = [inst for inst in insts if re.match(pattern, inst.getName())]
        regions.append((f"column_{index}", (box.xMin(), box.xMax(), column_low, core.yMax()), pattern, members))

    # The placer cannot yet place fenced groups beside the fixed tiles, so the regions carry their members' pattern
    # and fences.py fills them after global placement, ahead of legalizing.
    for name, (low, high, bottom, top), pattern, members in regions:
        if not members:
            sys.exit(f"regions: no cell belongs to {name}")
        region = odb.dbRegion_create(block, name)
        odb.dbBox_create(region, low, bottom, high, top)
        odb.dbStringProperty_create(region, "members", pattern)
        print(f"region {name}: {len(members)} cells in x {low / dbu:.1f} to {high / dbu:.1f} um, "
              f"y {bottom / dbu:.1f} to {top / dbu:.1f} um")

    for tile in tiles:
        box = tile.getBBox()
        print(f"tile {tile.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    design.writeDb(out_odb)


if __name__ == "__main__":
    main(*sys.argv[1:3])
