# ============================================================================
# picture.py: small PNG of a placed or routed database
# ============================================================================

# Run as: openroad -python -exit scripts/picture.py DATABASE PNG UM_PER_PIXEL [clock]
import struct
import sys
import zlib

import odb

database, picture, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
clock = len(sys.argv) > 4 and sys.argv[4] == "clock"

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int((die.xMax() - die.xMin()) / unit / scale) + 1
height = int((die.yMax() - die.yMin()) / unit / scale) + 1

# Colours
background = (16, 16, 24)
cell = (70, 130, 180)
flop = (220, 120, 60)
macro = (150, 150, 120)
outline = (240, 220, 90)

# Coverage of each pixel by cells, as a count of cell area in the pixel
pixels = [[background] * width for _ in range(height)]
weight = [[0.0] * width for _ in range(height)]
colour = [[cell] * width for _ in range(height)]


def span(low, high):
    first = int((low - die.xMin()) / unit / scale)
    last = int((high - die.xMin()) / unit / scale)
    return max(first, 0), min(last, width - 1)


def rows(low, high):
    first = int((low - die.yMin()) / unit / scale)
    last = int((high - die.yMin()) / unit / scale)
    return max(first, 0), min(last, height - 1)


macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit
    x0, x1 = span(box.xMin(), box.xMax())
    y0, y1 = rows(box.yMin(), box.yMax())
    share = area / ((x1 - x0 + 1) * (y1 - y0 + 1))
    sequential = master.isSequential()
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            weight[y][x] += share
            if sequential:
                colour[y][x] = flop

# Cells shaded by their density in the pixel
for y in range(height):
    for x in range(width):
        if weight[y][x] > 0:
            level = min(1.0, 0.35 + weight[y][x] / (scale * scale))
            pixels[y][x] = tuple(int(c * level) for c in colour[y][x])

# Macros filled, with an outline
for box in macros:
    x0, x1 = span(box.xMin(), box.xMax())
    y0, y1 = rows(box.yMin(), box.yMax())
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            pixels[y][x] = outline if edge else macro

# Clock distribution
# Each net of the top's distribution (trunk, slice spine, delay line, riser,
# spines and taps) is drawn as straight lines from its driver to its loads.
def line(x0, y0, x1, y1, tint):
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for k in range(steps + 1):
        x = x0 + (x1 - x0) * k // steps
        y = y0 + (y1 - y0) * k // steps
        if 0 <= x < width and 0 <= y < height:
            pixels[y][x] = tint


def centre(box):
    return (int(((box.xMin() + box.xMax()) / 2 - die.xMin()) / unit / scale),
            int(((box.yMin() + box.yMax()) / 2 - die.yMin()) / unit / scale))


distribution = ("clock_trunk", "clock_slice", "clock_delay", "clock_riser", "clock_south",
                "clock_north", "clock_band", "clock_tap", "clock_trim", "clock_driver")
if clock:
    for net in block.getNets():
        driver = net.getFirstOutput()
        if driver is None or not driver.getInst().getName().startswith(distribution):
            continue
        x0, y0 = centre(driver.getInst().getBBox())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            block_pin = iterm.getInst().getMaster().isBlock()
            x1, y1 = centre(iterm.getBBox() if block_pin else iterm.getInst().getBBox())
            tap = iterm.getInst().getName().startswith("clock_tap")
            line(x0, y0, x1, y0, (255, 255, 255))
            line(x1, y0, x1, y1, (255, 255, 255))
            if tap:
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        line(x1 + dx, y1 + dy, x1 + dx, y1 + dy, (255, 60, 60))

# PNG, north up
raw = b"".join(b"\x00" + bytes(v for p in pixels[y] for v in p) for y in reversed(range(height)))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(picture, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"picture: {picture}, {width} x {height} pixels at {scale} um per pixel")
