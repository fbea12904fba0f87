import re
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3

# COLORS
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
ROW = (226, 226, 226)
LOGIC = (175, 175, 175)
SRAM = (40, 60, 120)
SRAM_PINS = (250, 200, 40)
REGION = (200, 0, 0)
PIN = (0, 0, 0)
STAGE_COLORS = {
    "gaborish": (40, 160, 60),
    "pass0": (220, 90, 30),
    "pass1": (150, 60, 170),
    "pass2": (30, 140, 200),
}
OTHER_FLOP = (110, 80, 40)

# UNITS
# With --units every placed standard cell takes the colour of its unit. Flat synthesis names
# only the registers, so each logic cell takes the unit of the nearest register that its
# output reaches. Cells that reach none (clock tree, port and repair buffers) stay grey.
UNIT_COLORS = {
    "gaborish": (40, 160, 60),
    "pass0": (220, 90, 30),
    "pass1": (150, 60, 170),
    "pass2": (30, 140, 200),
    "lines and windows": (230, 190, 40),
    "control and APB": (200, 30, 90),
}
UNLABELLED = (150, 150, 150)


def stage_of(name):
    match = re.match(r"u_(gaborish|pass0|pass1|pass2)", name)
    return match.group(1) if match else None


def unit_of(name):
    if re.match(r"u_(gaborish|pass0|pass1|pass2)_(lines|window)\b", name) or name.startswith("u_sigma_store"):
        return "lines and windows"
    match = re.match(r"u_(gaborish|pass0|pass1|pass2)\b", name)
    if match:
        return match.group(1)
    return "control and APB"


def cell_units(block):
    """Unit of each instance: registers by name, logic by the nearest register downstream."""
    units = {}
    frontier = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isSequential() or master.isBlock():
            units[inst.getName()] = unit_of(inst.getName())
            frontier.append(inst)
    while frontier:
        following = []
        for inst in frontier:
            unit = units[inst.getName()]
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for driver in net.getITerms():
                    if not driver.isOutputSignal():
                        continue
                    source = driver.getInst()
                    if source.getName() in units or source.getMaster().isSequential():
                        continue
                    units[source.getName()] = unit
                    following.append(source)
        frontier = following
    return units


def write_png(path, width, height, pixels):
    raw = bytearray()
    for y in range(height):
        raw.append(0)
        raw.extend(pixels[y * width * 3:(y + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    by_unit = "--units" in sys.argv[1:]
    database_path, picture_path = arguments[0], arguments[1]
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = PIXELS_PER_UM / dbu
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, color):
        left = max(0, int((x0 - die.xMin()) * scale))
        right = min(width, max(left + 1, int((x1 - die.xMin()) * scale)))
        bottom = max(0, int((y0 - die.yMin()) * scale))
        top = min(height, max(bottom + 1, int((y1 - die.yMin()) * scale)))
        for row in range(height - top, height - bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(color) * (right - left)

    def outline(x0, y0, x1, y1, color):
        thickness = 1 / scale
        fill(x0, y0, x1, y0 + thickness, color)
        fill(x0, y1 - thickness, x1, y1, color)
        fill(x0, y0, x0 + thickness, y1, color)
        fill(x1 - thickness, y0, x1, y1, color)

    # FLOORPLAN
    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), ROW)

    # CELLS
    units = cell_units(block) if by_unit else {}
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), SRAM)
            pin = inst.findITerm("rd_out[0]")
            if pin is not None:
                pin_x = pin.getBBox().xMin()
                stripe = 1.5 * dbu
                if pin_x - box.xMin() < box.xMax() - pin_x:
                    fill(box.xMin(), box.yMin(), box.xMin() + stripe, box.yMax(), SRAM_PINS)
                else:
                    fill(box.xMax() - stripe, box.yMin(), box.xMax(), box.yMax(), SRAM_PINS)
        elif master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
            continue
        elif by_unit:
            if master.getType().startswith("CORE") and master.getType() != "CORE":
                continue
            unit = units.get(inst.getName())
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), UNIT_COLORS.get(unit, UNLABELLED))
        elif master.isSequential():
            flops.append(inst)
        else:
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), LOGIC)
    for inst in flops:
        box = inst.getBBox()
        stage = stage_of(inst.getName())
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), STAGE_COLORS.get(stage, OTHER_FLOP))

    # REGIONS AND PINS
    for region in block.getRegions():
        for box in region.getBoundaries():
            outline(box.xMin(), box.yMin(), box.xMax(), box.yMax(), REGION)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                center_x = (box.xMin() + box.xMax()) // 2
                center_y = (box.yMin() + box.yMax()) // 2
                half = dbu // 2
                fill(center_x - half, center_y - half, center_x + half, center_y + half, PIN)

    write_png(picture_path, width, height, pixels)
    print(f"Layout picture {picture_path}: {width} x {height} pixels")


main()
