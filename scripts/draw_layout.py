# ---------------------------------------------------------------------------
# draw_layout.py  PNG picture of a placed database
# ---------------------------------------------------------------------------

import struct
import sys
import zlib

import odb

source, target = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()

margin = 10
scale = (width - 2 * margin) / die.dx()
height = int(die.dy() * scale) + 2 * margin
pixels = bytearray(b"\xff\xff\xff" * width * height)

COLORS = {
    "core": (0xee, 0xee, 0xf2),
    "cell": (0x7f, 0x9c, 0xc0),
    "flop": (0x2e, 0x8b, 0x57),
    "gate": (0xe0, 0x8a, 0x00),
    "tap": (0xb0, 0xb0, 0xb0),
    "band": (0xf6, 0xe0, 0xe0),
    "halo": (0xd8, 0xd8, 0xd8),
    "macro": (0x80, 0x30, 0x80),
    "macro_pins": (0xff, 0x40, 0x40),
    "M5": (0xc8, 0xa0, 0x60),
    "M6": (0x60, 0x70, 0xc8),
    "pin": (0xd0, 0x10, 0x10),
}


def fill(box, color, blend=1.0):
    x_low = max(0, int(margin + (box[0] - die.xMin()) * scale))
    x_high = min(width, max(x_low + 1, int(margin + (box[2] - die.xMin()) * scale)))
    y_high = min(height, height - int(margin + (box[1] - die.yMin()) * scale))
    y_low = max(0, min(y_high - 1, height - int(margin + (box[3] - die.yMin()) * scale)))
    for y in range(y_low, y_high):
        for x in range(x_low, x_high):
            at = 3 * (y * width + x)
            for channel in range(3):
                pixels[at + channel] = int(blend * color[channel] + (1 - blend) * pixels[at + channel])


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ===========================================================================
# Outline, bands and cells
# ===========================================================================

fill(rect(block.getCoreArea()), COLORS["core"])
for blockage in block.getBlockages():
    fill(rect(blockage.getBBox()), COLORS["band"])

for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        fill(rect(inst.getTransformedHalo()), COLORS["halo"]) if inst.getHalo() else None
        continue
    kind = "tap" if name.startswith("TAPCELL") else "flop" if name.startswith(("SDF", "DFF")) else "gate" if name.startswith("ICG") else "cell"
    fill(rect(inst.getBBox()), COLORS[kind])

# ===========================================================================
# Macros and their pins
# ===========================================================================

for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    fill(rect(inst.getBBox()), COLORS["macro"])
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "SIGNAL":
            box = iterm.getBBox()
            fill((box.xMin(), box.yMin() - 15, box.xMin() + 150, box.yMax() + 15), COLORS["macro_pins"])

# ===========================================================================
# Straps and pins
# ===========================================================================

for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in ("M5", "M6"):
                fill(rect(box), COLORS[layer.getName()], 0.45)

for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            reach = int(0.6 / scale) if scale else 0
            fill((centre[0] - reach, centre[1] - 4 * reach, centre[0] + reach, centre[1] + 4 * reach), COLORS["pin"])

# ===========================================================================
# PNG
# ===========================================================================

rows = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"Wrote {target} ({width} x {height})")
