"""Fence the strip's cells into their regions after global placement.

Each region's members keep the order that global placement gave them: their positions, between the 2nd and
98th percentile, are mapped onto the region, and legalizing then keeps them inside it. The middle region's
members are also spread evenly in that order. Other cells leave the regions.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech


def mapped(values, low, high, size):
    ordered = sorted(values)
    first, last = ordered[len(ordered) * 2 // 100], ordered[(len(ordered) * 98) // 100]
    span = max(1, last - first)
    room = high - low - size
    return [low + min(room, max(0, (value - first) * room // span)) for value in values]


def ranked(values, low, high, size):
    """Positions spread evenly over the span in the order of the values."""
    order = sorted(range(len(values)), key=lambda index: values[index])
    room = high - low - size
    result = [0] * len(values)
    for rank, index in enumerate(order):
        result[index] = low + room * rank // max(1, len(values) - 1)
    return result


def spread(members, box, bands):
    """Even spreading that keeps the placer's order: rank in y, then rank in x within bands of rows."""
    width = max(inst.getMaster().getWidth() for inst in members)
    height = max(inst.getMaster().getHeight() for inst in members)
    ys = ranked([inst.getLocation()[1] for inst in members], box.yMin(), box.yMax(), height)
    by_y = sorted(range(len(members)), key=lambda index: ys[index])
    xs = [0] * len(members)
    step = -(-len(members) // bands)
    for start in range(0, len(members), step):
        band = by_y[start:start + step]
        for index, x in zip(band, ranked([members[index].getLocation()[0] for index in band],
                                         box.xMin(), box.xMax(), width)):
            xs[index] = x
    return xs, ys


def chain(inst, forward):
    """Buffers and inverters on the single-fanout path from a register's output or to its data input."""
    found = []
    cell = inst
    while True:
        pins = [iterm for iterm in cell.getITerms() if iterm.getNet() is not None
                and (iterm.isOutputSignal() if forward else iterm.isInputSignal())
                and iterm.getNet().getSigType() == "SIGNAL"]
        if len(pins) != 1:
            return found
        net = pins[0].getNet()
        others = [iterm for iterm in net.getITerms()
                  if (iterm.isInputSignal() if forward else iterm.isOutputSignal())]
        if len(others) != 1 or (forward and len(net.getITerms()) != 2):
            return found
        cell = others[0].getInst()
        if cell.isFixed() or cell.getGroup() is not None or not cell.getMaster().getName().startswith(("BUF", "INV")):
            return found
        found.append(cell)


def to_port(inst, depth=8):
    """Buffers and inverters on the paths from a register's output to an output pin."""
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None or net.getSigType() != "SIGNAL" or depth == 0:
            continue
        for load in net.getITerms():
            cell = load.getInst()
            if (not load.isInputSignal() or cell.isFixed() or cell.getGroup() is not None
                    or not cell.getMaster().getName().startswith(("BUF", "INV"))):
                continue
            below = to_port(cell, depth - 1)
            if below or any(out.getNet() is not None and out.getNet().getBTerms()
                            for out in cell.getITerms() if out.isOutputSignal()):
                found += [cell] + below
    return found


def main(in_odb, out_odb):
    tech = Tech()
    design = Design(tech)
    design.readDb(in_odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    insts = [inst for inst in block.getInsts() if not inst.isFixed() and not inst.getMaster().isBlock()]

    # The middle region is sized from its cells as global placement left them, with the placer's own buffers.
    # Sized from the synthesized cells, it was filled to 58% by repair, and legalizing then moved its cells
    # by 10 um on the median and up to 45 um (run P21).
    core = block.getCoreArea()
    for region in list(block.getRegions()):
        if region.getName() != "middle":
            continue
        density = float(os.environ["FENCE_DENSITY"])
        pattern = odb.dbStringProperty_find(region, "members").getValue()
        box = region.getBoundaries()[0]
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                   for inst in insts if re.match(pattern, inst.getName()))
        half = int(area / density / (box.yMax() - box.yMin())) // 2
        centre = (box.xMin() + box.xMax()) // 2
        low, high, bottom, top = max(core.xMin(), centre - half), min(core.xMax(), centre + half), box.yMin(), box.yMax()
        odb.dbRegion_destroy(region)
        region = odb.dbRegion_create(block, "middle")
        odb.dbBox_create(region, low, bottom, high, top)
        odb.dbStringProperty_create(region, "members", pattern)
        print(f"region middle: {area / dbu / dbu:.1f} um2 of cells, x {low / dbu:.1f} to {high / dbu:.1f} um")

    for region in block.getRegions():
        pattern = odb.dbStringProperty_find(region, "members").getValue()
        box = region.getBoundaries()[0]
        members = [inst for inst in insts if re.match(pattern, inst.getName())]
        if not members:
            sys.exit(f"fences: no cell belongs to {region.getName()}")
        group = odb.dbGroup_create(region, region.getName())
        width = max(inst.getMaster().getWidth() for inst in members)
        height = max(inst.getMaster().getHeight() for inst in members)
        # Mapped only, the allocator kept the placer's crowding inside its region, and legalizing moved its
        # cells by up to 45 um and broke its loop (runs P21 and P22).
        if region.getName() == "middle":
            xs, ys = spread(members, box, int(os.environ["FENCE_BANDS"]))
        else:
            xs = mapped([inst.getLocation()[0] for inst in members], box.xMin(), box.xMax(), width)
            ys = mapped([inst.getLocation()[1] for inst in members], box.yMin(), box.yMax(), height)
        for inst, x, y in zip(members, xs, ys):
            group.addInst(inst)
            inst.setLocation(x, y)

        # A column register takes along the buffers and inverters between it and its pins, which global
        # placement left where it had put the register. An output can also feed the scan chain or the column's
        # own logic, so the path to the pin is followed past nets with other loads.
        if region.getName().startswith("column"):
            for inst in members:
                for cell in set(chain(inst, True) + chain(inst, False) + to_port(inst)):
                    group.addInst(cell)
                    cell.setLocation(*inst.getLocation())

    # Global placement does not see the fences, so other cells can lie in a region. Each is mirrored across
    # the nearest edge of the region that leads to neither the core's edge nor another region, which keeps
    # them as spread as they were. Moved just past the edge, they formed a pile that legalizing took more
    # than 25 minutes to spread (run P15).
    boxes = [region.getBoundaries()[0] for region in block.getRegions()]

    def free(x, y):
        return (core.xMin() <= x < core.xMax() and core.yMin() <= y < core.yMax()
                and not any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in boxes))

    # A crossbar column's cells in the middle region slide out of it by the region's width towards their own
    # column, keeping their shape. Mirrored cell by cell, a column multiplexer was split over both sides of the
    # region and its select fan-out missed by 262 ps after legalizing (run P21).
    # Slid sideways, the columns of the west half all landed in the band beside the region, on top of the
    # register file, and global routing overflowed there (x = 225 to 270 um) after 8 iterations while the strip
    # above the region stayed almost empty (run F6). With FENCE_COLUMN_EXIT=up they move above the region
    # instead, scaled in height to the strip between the region and the column bands, still keeping their shape.
    column_centre = {}
    column_floor = core.yMax()
    for region, box in zip(block.getRegions(), boxes):
        if region.getName().startswith("column_"):
            column_centre[region.getName().split("_")[1]] = (box.xMin() + box.xMax()) // 2
            column_floor = min(column_floor, box.yMin())
    exit_up = os.environ.get("FENCE_COLUMN_EXIT", "side") == "up"

    for region, box in zip(block.getRegions(), boxes):
        moved = 0
        for inst in insts:
            x, y = inst.getLocation()
            if inst.getGroup() is not None or not (box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax()):
                continue
            column = re.match(r"gen_column\\?\[(\d)\\?\]\.u_xbar/", inst.getName())
            if region.getName() == "middle" and column:
                if exit_up:
                    height = inst.getMaster().getHeight()
                    scale = (column_floor - height - box.yMax()) / (box.yMax() - box.yMin())
                    new_x, new_y = x, box.yMax() + int((y - box.yMin()) * scale)
                else:
                    step = box.xMax() - box.xMin()
                    new_x = x - step if column_centre[column.group(1)] < (box.xMin() + box.xMax()) // 2 else x + step
                    new_y = y
                if free(new_x, new_y):
                    inst.setLocation(new_x, new_y)
                    moved += 1
                    continue
            width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
            exits = sorted([(x - box.xMin(), 2 * box.xMin() - x - width, y),
                            (box.xMax() - x, 2 * box.xMax() - x, y),
                            (y - box.yMin(), x, 2 * box.yMin() - y - height),
                            (box.yMax() - y, x, 2 * box.yMax() - y)])
            for _, new_x, new_y in exits:
                if free(new_x, new_y):
                    inst.setLocation(new_x, new_y)
                    moved += 1
                    break
        print(f"fence {region.getName()}: {moved} other cells moved out")
    design.writeDb(out_odb)


if __name__ == "__main__":
    main(*sys.argv[1:3])
