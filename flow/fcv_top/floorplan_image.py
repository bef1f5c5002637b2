# ============================================================================
# floorplan_image.py    small PNG of the fcv_top floorplan
# ============================================================================

import argparse
import re
import struct
import zlib

import odb

COLOURS = {
    "background": (255, 255, 255),
    "core":       (236, 236, 236),
    "slice":      (120, 150, 200),
    "cell":       (90, 90, 90),
    "VDD":        (210, 60, 50),
    "VSS":        (40, 140, 70),
    "pin":        (0, 0, 0),
    "overflow":   (230, 120, 0),
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(self, box, colour, outline=False):
        x1, y1, x2, y2 = (int(round(v)) for v in box)
        x1, x2 = max(0, min(x1, x2)), min(self.width - 1, max(x1, x2))
        y1, y2 = max(0, min(y1, y2)), min(self.height - 1, max(y1, y2))
        for y in range(y1, y2 + 1):
            row = self.pixels[self.height - 1 - y]
            for x in range(x1, x2 + 1):
                if outline and x1 < x < x2 and y1 < y < y2:
                    continue
                row[3 * x:3 * x + 3] = bytes(COLOURS[colour])

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--congestion", help="global route congestion report to draw over the floorplan")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    scale = args.width / die.dx()
    canvas = Canvas(args.width, int(die.dy() * scale) + 1)
    to_pixels = lambda box: [box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale]

    canvas.fill(to_pixels(core), "core")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.fill(to_pixels(inst.getBBox()), "slice")
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.isPlaced() and not inst.getMaster().isEndCap():
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) / 2 * scale
            y = (box.yMin() + box.yMax()) / 2 * scale
            canvas.fill([x, y, x, y], "cell")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.fill(to_pixels(inst.getBBox()), "pin", outline=True)

    # bump pins on M9 and top signal pins
    for bterm in block.getBTerms():
        net = bterm.getNet().getName()
        for bpin in bterm.getBPins():
            boxes = list(bpin.getBoxes())
            if net in ("VDD", "VSS"):
                xs = [b.xMin() for b in boxes] + [b.xMax() for b in boxes]
                ys = [b.yMin() for b in boxes] + [b.yMax() for b in boxes]
                canvas.fill([min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale],
                            net, outline=True)
            else:
                for box in boxes:
                    canvas.fill([0, box.yMin() * scale, 3, box.yMax() * scale], "pin")

    # gcells that global routing left over capacity
    if args.congestion:
        dbu = block.getDbUnitsPerMicron()
        found = 0
        for line in open(args.congestion):
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box:
                canvas.fill([float(v) * dbu * scale for v in box.groups()], "overflow")
                found += 1
        if found == 0:
            raise SystemExit(f"{args.congestion}: no gcell box found")
        print(f"{found} congested gcells drawn")

    canvas.write(args.png)
    print(f"wrote {args.png}, {canvas.width} x {canvas.height} pixels")


if __name__ == "__main__":
    main()
