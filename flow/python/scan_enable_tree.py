"""Buffer scan_en as a tree of local groups, in place of the long chains that slew repair builds on it."""

import os
import sys

import odb
from openroad import Design, Tech


def centre(item):
    box = item.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def split(items, size):
    """Halve along the longer side until every group holds at most size items."""
    if len(items) <= size:
        return [items]
    points = [centre(item) for item in items]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = [item for _, item in sorted(zip(points, items), key=lambda pair: pair[0][axis])]
    half = len(ordered) // 2
    return split(ordered[:half], size) + split(ordered[half:], size)


def unbuffer(root):
    """Take out the buffers that repair has already hung on the net, and return their loads."""
    loads, stack = [], [root]
    while stack:
        net = stack.pop()
        for iterm in list(net.getITerms()):
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                output = inst.getFirstOutput().getNet()
                stack.append(output)
                continue
            loads.append(iterm)
    for iterm in loads:
        if iterm.getNet() != root:
            iterm.disconnect()
            iterm.connect(root)
    removed = 0
    for iterm in list(root.getITerms()):
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            removed += destroy(inst)
    return removed


def destroy(inst):
    count = 1
    output = inst.getFirstOutput().getNet()
    for iterm in list(output.getITerms()) if output else []:
        if iterm.isInputSignal():
            count += destroy(iterm.getInst())
    odb.dbInst_destroy(inst)
    if output:
        odb.dbNet_destroy(output)
    return count


def supply(block, inst):
    """New cells join the supply nets that global_connect gave the rest."""
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            iterm.connect(block.findNet("VDD" if kind == "POWER" else "VSS"))


def main(in_odb, out_odb):
    tech = Tech()
    design = Design(tech)
    design.readDb(in_odb)
    block = design.getBlock()
    buffer = design.getTech().getDB().findMaster(os.environ["SCAN_ENABLE_BUFFER"])
    fanout = int(os.environ["SCAN_ENABLE_FANOUT"])
    root = block.findBTerm("scan_en").getNet()
    removed = unbuffer(root)

    level, loads, created = 0, [iterm for iterm in root.getITerms() if iterm.isInputSignal()], 0
    while len(loads) > fanout:
        drivers = []
        for index, group in enumerate(split(loads, fanout)):
            # a cell and a net of one name stop Yosys from reading the written netlist
            stage = odb.dbInst_create(block, buffer, f"scan_en_buffer_{level}_{index}")
            net = odb.dbNet_create(block, f"scan_en_tree_{level}_{index}")
            for iterm in group:
                iterm.disconnect()
                iterm.connect(net)
            stage.findITerm("Y").connect(net)
            stage.findITerm("A").connect(root)
            points = [centre(iterm) for iterm in group]
            stage.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            stage.setPlacementStatus("PLACED")
            supply(block, stage)
            drivers.append(stage.findITerm("A"))
            created += 1
        loads, level = drivers, level + 1
    print(f"scan_en: {removed} repair buffers taken out, {created} buffers in {level} levels, "
          f"{len(loads)} loads on the port")
    design.writeDb(out_odb)


if __name__ == "__main__":
    main(*sys.argv[1:3])
