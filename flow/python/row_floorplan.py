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

# The allocator and merge sharing are fenced into the middle of the strip, so that their one-cycle loops stay
# compact. The crossbar columns and the register file are left to timing-driven placement: fenced above their
# tiles, the columns' lanes took 29,000 repair buffers (run P9).
REGION = ("middle", r"(u_alloc/|u_merge/|middle_rst_n)")

# Each column's spine_out registers are fenced along the north edge above their tile, next to their pins.
COLUMN = r"gen_column\\?\[{column}\\?\]\.u_xbar/(spine_out_|spine_credit|spine_ready)"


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

    # No cell in the channels between the tiles, up to the foot of the strip. The tiles have no pin on their
    # sides, so nothing there needs a cell, but the flow left 240 cells in the centre channel (clock loads, hold
    # and wire buffers, INVx13), whose nets all passed the channel's 6 um mouth: the global route ended with 581
    # overflow there (run F15), and routed with it the row read -367 ps of setup against -159 ps in F12, whose
    # global route had none (run F16).
    channels = [(left.getBBox().xMax(), right.getBBox().xMin()) for left, right in zip(tiles, tiles[1:])]
    for low, high in channels:
        odb.dbBlockage_create(block, low, core.yMin(), high, strip_low)

    # rows cut out of the channels, so that they get no taps or fill either
    # The bands at the row's two ends keep theirs: with no row at some heights, the detailed placer's
    # check_placement stops on an index out of range.
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMin() >= strip_low:
            continue
        origin_x, origin_y = row.getOrigin()
        pitch = row.getSpacing()
        name, site, orient, direction = row.getName(), row.getSite(), row.getOrient(), row.getDirection()
        pieces, start = [], box.xMin()
        for low, high in channels:
            pieces.append((start, low))
            start = max(start, high)
        pieces.append((start, box.xMax()))
        odb.dbRow_destroy(row)
        for index, (low, high) in enumerate(pieces):
            low = origin_x + snap(low - origin_x, pitch)
            count = (high - low) // pitch
            if count > 0:
                odb.dbRow_create(block, f"{name}_{index}", site, low, origin_y, orient, direction, count, pitch)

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

    # middle region from the foot of the strip, at most REGION_HEIGHT tall, wide enough for its cells at the
    # region density
    # Over the whole of a 120 um strip the region was 49 um wide, and the first setup repair of run F2 started
    # at -794 ps, against -527 ps in F1 with a region of 93 x 62 um.
    # Timing-driven global placement adds about a third more cells to the region as buffers, hence the low density.
    density = float(os.environ["REGION_DENSITY"])
    name, pattern = REGION
    members = [inst for inst in block.getInsts() if re.match(pattern, inst.getName())]
    if not members:
        sys.exit(f"regions: no cell belongs to {name}")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members)
    column_low = core.yMax() - int(float(os.environ["COLUMN_DEPTH"]) * dbu)
    region_top = min(column_low, strip_low + int(float(os.environ["REGION_HEIGHT"]) * dbu))
    width = int(area / density / (region_top - strip_low))
    low, high = middle - width // 2, middle + width // 2

    # The placer cannot yet place fenced groups beside the fixed tiles, so the region carries its members' pattern
    # and fences.py fills it after global placement, ahead of legalizing.
    region = odb.dbRegion_create(block, name)
    odb.dbBox_create(region, low, strip_low, high, region_top)
    odb.dbStringProperty_create(region, "members", pattern)
    print(f"region {name}: {len(members)} cells in x {low / dbu:.1f} to {high / dbu:.1f} um, "
          f"y {strip_low / dbu:.1f} to {region_top / dbu:.1f} um")

    # column registers in a band along the north edge, as wide as their tile
    for index, tile in enumerate(tiles):
        box = tile.getBBox()
        pattern = COLUMN.format(column=index)
        members = [inst for inst in block.getInsts() if re.match(pattern, inst.getName())]
        if not members:
            sys.exit(f"regions: no cell belongs to column_{index}")
        region = odb.dbRegion_create(block, f"column_{index}")
        odb.dbBox_create(region, box.xMin(), column_low, box.xMax(), core.yMax())
        odb.dbStringProperty_create(region, "members", pattern)
        print(f"region column_{index}: {len(members)} cells in x {box.xMin() / dbu:.1f} to {box.xMax() / dbu:.1f} um")

    for tile in tiles:
        box = tile.getBBox()
        print(f"tile {tile.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})")
    design.writeDb(out_odb)


if __name__ == "__main__":
    main(*sys.argv[1:3])
