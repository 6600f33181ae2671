#!/usr/bin/env python3
"""Hold a placed tile or row and the flow's settings to the floorplan and scan targets.

Run with: openroad -python -exit scripts/check_floorplan.py LEVEL ODB [--layers LAYERS_TCL] [--global]
"""

import argparse
import re
import sys

from openroad import Design, Tech

UTILIZATION = 0.53
TILE_MACROS = 3
ROW_TILES = 8
CHANNEL_MAX_UM = 12.0
LAYERS = {"dfly_tile": ("M6", "M5-M6"), "dfly_row": ("M7", "M6-M7")}
CHAINS = {"dfly_tile": {"core_clk": [0, 1, 2, 3]}, "dfly_row": {"core_clk": [32, 33, 34, 35], "axi_clk": [36]}}
SKIP_AREA = re.compile(r"^(FILLER|DECAP)")

# edge and part of the edge of each interface; a part is a fraction of the die's width
TILE_SIDES = [
    (r"port_in_", "south", 0.0, 0.5),
    (r"port_out_", "south", 0.5, 1.0),
    (r"(core_clk|core_rst_n|scan_|tile_index|cfg_|glv_|evt_|req_|gnt_|merge_|xb_|spine_in_)", "north", 0.0, 1.0),
]
ROW_WEST = r"(glv_|s_axi_|axi_clk|core_rst_n|axi_rst_n|scan_)"

failures = []


def fail(message):
    failures.append(message)


def um(value, dbu):
    return value / dbu


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None
    return pins[0].getBBox()


def edge_of(box, die):
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def check_layers(level, layers_tcl):
    top, clock = LAYERS[level]
    text = open(layers_tcl).read()
    found = re.search(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d-M\d)", text)
    if not found:
        fail(f"layers: {layers_tcl} sets no signal and clock layers")
        return
    if int(found.group(2)[1:]) > int(top[1:]):
        fail(f"layers: signal routing up to {found.group(2)}, the limit is {top}")
    if found.group(3) != clock:
        fail(f"layers: clock trunks on {found.group(3)}, the plan has {clock}")


def check_pin_layers(block, level):
    top = int(LAYERS[level][0][1:])
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if int(layer[1:]) > top:
                    fail(f"pins: {bterm.getName()} is on {layer}, above {LAYERS[level][0]}")


def utilization(block, core, macros):
    dbu = block.getDbUnitsPerMicron()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not SKIP_AREA.match(inst.getMaster().getName()))
    macro_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in macros)
    free = core.dx() * core.dy() - macro_area
    return cells / free


def check_tile(block, placed, legal):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # utilization
    share = utilization(block, core, macros)
    print(f"utilization {100 * share:.1f}% (cells and taps over core less macros)")
    if share > UTILIZATION:
        fail(f"utilization: {100 * share:.1f}% is above {100 * UTILIZATION:.0f}%")

    # macros: count, quadrant, row, pins toward the logic
    if len(macros) != TILE_MACROS:
        fail(f"macros: {len(macros)} placed, the plan has {TILE_MACROS}")
    middle_x, middle_y = (core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2
    for macro in macros:
        box = macro.getBBox()
        if box.xMax() > middle_x or box.yMin() < middle_y:
            fail(f"macros: {macro.getName()} is outside the north-west quadrant")
        if box.xMin() < core.xMin() or box.yMax() > core.yMax():
            fail(f"macros: {macro.getName()} is outside the core")
        pin_x = [iterm.getBBox().xMin() for iterm in macro.getITerms()
                 if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        if pin_x and min(pin_x) < (box.xMin() + box.xMax()) // 2:
            fail(f"macros: {macro.getName()} ({macro.getOrient()}) has its pins on the west, away from the logic")
        if not macro.isFixed() and macro.getPlacementStatus() != "FIRM":
            fail(f"macros: {macro.getName()} is free to move")
    if len({macro.getBBox().yMin() for macro in macros}) > 1:
        fail("macros: not side by side in one row")

    # keep-outs: a blockage over each macro, reaching past its pin edge into the channel
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for macro in macros:
        box = macro.getBBox()
        covering = [area for area in blockages if area.xMin() <= box.xMin() and area.yMin() < box.yMin()
                    and area.yMax() > box.yMax() and area.xMax() >= box.xMax() + int(2.0 * dbu)]
        if not covering:
            fail(f"keep-out: {macro.getName()} has no blockage over it with a pin channel of 2 um or more")
    if legal:
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_WELLTAP":
                continue
            cell = inst.getBBox()
            for area in blockages:
                if cell.xMin() < area.xMax() and cell.xMax() > area.xMin() and cell.yMin() < area.yMax() and cell.yMax() > area.yMin():
                    fail(f"keep-out: {inst.getName()} lies in a macro keep-out")
                    break

    # pin sides
    width = die.dx()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            fail(f"pins: {bterm.getName()} is not placed")
            continue
        for pattern, edge, start, end in TILE_SIDES:
            if re.match(pattern, bterm.getName()):
                centre = (box.xMin() + box.xMax()) / 2
                if edge_of(box, die) != edge or not start * width <= centre <= end * width:
                    fail(f"pins: {bterm.getName()} at ({um(box.xMin(), dbu):.2f}, {um(box.yMin(), dbu):.2f}) "
                         f"is not on the {edge} edge between {start:.0%} and {end:.0%} of its width")
                break
        else:
            fail(f"pins: {bterm.getName()} belongs to no interface of the plan")


def check_row(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dfly_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(tiles) != ROW_TILES:
        fail(f"tiles: {len(tiles)} placed, the plan has {ROW_TILES}")
        return
    if [tile.getName() for tile in tiles] != [f"u_tile_{index}" for index in range(ROW_TILES)]:
        fail("tiles: not in order u_tile_0 to u_tile_7 from west to east")
    for tile in tiles:
        if tile.getOrient() != "R0":
            fail(f"tiles: {tile.getName()} is {tile.getOrient()}, the plan has R0")
    if len({tile.getBBox().yMin() for tile in tiles}) > 1:
        fail("tiles: not in one row")
    if tiles[0].getBBox().yMax() > (die.yMin() + die.yMax()) // 2 + tiles[0].getBBox().getDY() // 2:
        fail("tiles: the row is not along the south side")
    for west, east in zip(tiles, tiles[1:]):
        gap = east.getBBox().xMin() - west.getBBox().xMax()
        if gap > CHANNEL_MAX_UM * dbu or gap < 0:
            fail(f"tiles: {um(gap, dbu):.2f} um between {west.getName()} and {east.getName()} (at most {CHANNEL_MAX_UM})")
    # near 4:1 is taken as within an eighth of it
    aspect = die.dx() / die.dy()
    if not 3.5 <= aspect <= 4.5:
        fail(f"outline: {aspect:.2f}:1, the specification asks for near 4:1 (3.5 to 4.5)")

    # pin sides: links under their tile, spine above it, the rest west, core_clk north middle
    flit = {"port_in_flit": 128, "port_in_side": 8, "port_in_valid": 1, "port_in_credit": 4, "port_in_tx_ready": 1,
            "port_in_rx_ready": 1, "port_out_flit": 128, "port_out_side": 8, "port_out_valid": 1, "port_out_credit": 4,
            "port_out_tx_ready": 1, "port_out_rx_ready": 1, "spine_out_flit": 128, "spine_out_side": 8,
            "spine_out_valid": 1, "spine_out_row": 3, "spine_out_credit": 4, "spine_out_tx_ready": 1,
            "spine_out_rx_ready": 1, "spine_in_flit": 128, "spine_in_side": 8, "spine_in_valid": 1, "spine_in_credit": 4,
            "spine_in_tx_ready": 1, "spine_in_rx_ready": 1}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name, box = bterm.getName(), pin_box(bterm)
        if box is None:
            fail(f"pins: {name} is not placed")
            continue
        edge, centre = edge_of(box, die), (box.xMin() + box.xMax()) / 2
        base = name.split("[")[0]
        if base in flit:
            tile = tiles[bit(name) // flit[base]].getBBox()
            half = (tile.xMin() + tile.xMax()) / 2
            west_half = base.startswith(("port_in", "spine_out"))
            wanted = "south" if base.startswith("port") else "north"
            low, high = (tile.xMin(), half) if west_half else (half, tile.xMax())
            if edge != wanted or not low <= centre <= high:
                fail(f"pins: {name} is not on the {wanted} edge over the {'west' if west_half else 'east'} half of its tile")
        elif name == "core_clk":
            if edge != "north" or abs(centre - (die.xMin() + die.xMax()) / 2) > 0.1 * die.dx():
                fail("pins: core_clk is not in the middle of the north edge")
        elif re.match(ROW_WEST, name):
            if edge != "west":
                fail(f"pins: {name} is not on the west edge")
        else:
            fail(f"pins: {name} belongs to no interface of the plan")


def check_regions(block, placed):
    """The middle and column regions exist, and once placed, their cells lie inside them."""
    regions = {region.getName(): region for region in block.getRegions()}
    wanted = ["middle"] + [f"column_{index}" for index in range(ROW_TILES)]
    for name in wanted:
        if name not in regions:
            fail(f"regions: {name} is missing")
    if not placed:
        return
    for name, region in regions.items():
        boxes = list(region.getBoundaries())
        outside = 0
        for inst in region.getRegionInsts():
            x, y = (inst.getBBox().xMin() + inst.getBBox().xMax()) // 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) // 2
            if not any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in boxes):
                outside += 1
        if outside:
            fail(f"regions: {outside} cells of {name} lie outside it")


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if source is None:
            return None
        gate = source.getInst()
        pin = gate.findITerm("CLK") if gate.getMaster().getName().startswith("ICG") else gate.getFirstInput()
        net = pin.getNet() if pin else None
    return None


def reach(net):
    """Scan inputs and output ports that a net reaches through buffers and inverters alone."""
    pins, ports, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                pins.append(iterm)
            elif inst.getMaster().getName().startswith(("BUF", "INV", "CKBUF", "CKINV", "HB")):
                stack.append(inst.getFirstOutput().getNet())
    return pins, ports


def check_chains(block, level):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    seen = set()
    for clock, bits in CHAINS[level].items():
        lengths = []
        for index in bits:
            scan_in = block.findBTerm(f"scan_in[{index}]")
            chain, net, ended = [], scan_in.getNet() if scan_in else None, False
            while net is not None:
                pins, ports = reach(net)
                if f"scan_out[{index}]" in ports and not pins:
                    ended = True
                    break
                if len(pins) != 1 or pins[0].getInst().getName() not in flops:
                    break
                flop = pins[0].getInst()
                if flop.getName() in seen:
                    fail(f"scan: {flop.getName()} is in two chains")
                    break
                seen.add(flop.getName())
                chain.append(flop)
                net = flop.findITerm("QN").getNet()
            if not chain or not ended:
                fail(f"scan: chain {index} does not run from scan_in[{index}] through flops to scan_out[{index}]")
                continue
            roots = {clock_root(flop) for flop in chain}
            if roots != {clock}:
                fail(f"scan: chain {index} holds flops of {sorted(map(str, roots))}, it should hold {clock} alone")
            lengths.append(len(chain))
            print(f"chain {index} on {clock}: {len(chain)} flops")
        if lengths and max(lengths) > 1.1 * min(lengths) + 1:
            fail(f"scan: the {clock} chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    if flops - seen:
        fail(f"scan: {len(flops - seen)} scan flops are on no chain, e.g. {sorted(flops - seen)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LAYERS))
    parser.add_argument("odb")
    parser.add_argument("--layers", help="the flow's layer settings of the level")
    parser.add_argument("--global", dest="unlegal", action="store_true",
                        help="placed but not yet legalized: cells are not held to the keep-outs")
    args = parser.parse_args()
    level, odb_path, layers_tcl = args.level, args.odb, args.layers
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    placed = all(inst.isPlaced() for inst in block.getInsts())

    if layers_tcl:
        check_layers(level, layers_tcl)
    check_pin_layers(block, level)
    if level == "dfly_tile":
        check_tile(block, placed, placed and not args.unlegal)
    else:
        check_row(block)
        check_regions(block, placed)
    if placed:
        check_chains(block, level)
    else:
        print("cells are not all placed yet: scan chains and keep-out overlaps are not checked")

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"check_floorplan: {level}: {len(failures)} failures")
        sys.exit(1)
    print(f"check_floorplan: {level}: pass")


if __name__ == "__main__":
    main()
