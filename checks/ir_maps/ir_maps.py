#!/usr/bin/env python3
# ============================================================================
# ir_maps.py    per-rail static drop maps from signoff's ir run
# ============================================================================

import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class MapError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_voltages(path, rail, supply):
    """Drop in volts at each supply pin of the rail, with its place."""
    if not path.is_file():
        raise MapError(f"{path}: no such file")

    # A cut number still parses, so a file cut short is caught by its missing line end
    with open(path, "rb") as stream:
        if stream.seek(0, 2) == 0:
            raise MapError(f"{path}: empty file")
        stream.seek(-1, 2)
        if stream.read(1) != b"\n":
            raise MapError(f"{path}: last line has no line end, the file is cut short")

    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != COLUMNS:
            raise MapError(f"{path} line 1: header {header} is not {COLUMNS}")
        for row in rows:
            where = f"{path} line {rows.line_num}"
            if not row or all(not field.strip() for field in row):
                raise MapError(f"{where}: empty line")
            if len(row) != len(COLUMNS) or not row[0]:
                raise MapError(f"{where}: unparsed line {','.join(row)!r}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f"{where}: unparsed line {','.join(row)!r}") from None
            if not all(map(math.isfinite, (x, y, volts))):
                raise MapError(f"{where}: value is not a finite number")
            if not -1e-6 <= volts <= supply + 1e-6:
                raise MapError(f"{where}: {volts} V lies outside 0 to {supply} V")
            drop = supply - volts if RAILS[rail] == "power" else volts
            points.append((x, y, max(drop, 0.0), row[0]))
    if not points:
        raise MapError(f"{path}: rail {rail} has no data")
    return points


def read_supply(path):
    """The supply that signoff gave the solver, from the script it ran."""
    if not path.is_file():
        raise MapError(f"{path}: no such file (give --supply to name the supply)")
    match = re.search(r'^set ::so::volts "?([0-9.eE+-]+)"?\s*$', path.read_text(), re.M)
    if not match:
        raise MapError(f"{path}: no supply voltage (::so::volts) found")
    return float(match[1])


def read_die(path):
    """Die box in um from the DEF header."""
    if not path.is_file():
        raise MapError(f"{path}: no such file")
    units, statement = None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] or statement is not None:
                statement = (statement or []) + words
                if ";" in words:
                    break
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None or statement is None:
        raise MapError(f"{path}: no UNITS or DIEAREA in the header")
    numbers = [float(word) for word in statement if re.fullmatch(r"-?\d+(\.\d+)?", word)]
    if len(numbers) != 4:
        raise MapError(f"{path}: DIEAREA is not a rectangle: {' '.join(statement)}")
    left, bottom, right, top = (value / units for value in numbers)
    return min(left, right), min(bottom, top), max(left, right), max(bottom, top)


def read_limit(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise MapError(f"{path}: {error}") from None
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or value <= 0:
        raise MapError(f"{path}: no [limits] ir_drop_pct")
    return float(value)


# ---------------------------------------------------------------- font
# 5 x 7 glyphs, one hex byte a row, bit 4 on the left; descenders take two rows more
GLYPHS = {
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408",
    "%": "18190204081303", "-": "0000001F000000", "+": "0004041F040400",
    "(": "02040808080402", ")": "08040202020408", ":": "000C0C000C0C00",
    "/": "00010204081000", "_": "0000000000001F", "=": "00001F001F0000",
    ">": "08040201020408", "<": "02040810080402", "'": "04040800000000",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E",
    "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E",
    "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E",
    "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E",
    "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E",
    "d": "01010D1311110F", "e": "00000E111F100E", "f": "0609081C080808",
    "g": "00000F1111110F010E", "h": "10101619111111", "i": "04000C0404040E",
    "j": "02000602020202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E",
    "p": "00001E1111111E1010", "q": "00000F1111110F0101", "r": "00001619101010",
    "s": "00000E100E011E", "t": "08081C08080906", "u": "0000111111130D",
    "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "0000111111110F010E", "z": "00001F0204081F",
}
GLYPHS = {char: bytes.fromhex(rows) for char, rows in GLYPHS.items()}


# ---------------------------------------------------------------- canvas
WHITE, BLACK, GREY, OVER, SCALE = 0, 1, 2, 3, 4
LEVELS = 200
# Sequential map, dark blue for no drop to yellow at the limit
STOPS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (205, 205, 205), (228, 26, 28)]
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(STOPS) - 1)
        index = min(int(position), len(STOPS) - 2)
        fraction = position - index
        low, high = STOPS[index], STOPS[index + 1]
        colours.append(tuple(round(a + (b - a) * fraction) for a, b in zip(low, high)))
    return colours


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray([WHITE]) * width for _ in range(height)]

    def fill(self, left, top, width, height, colour):
        for y in range(max(top, 0), min(top + height, self.height)):
            row = self.pixels[y]
            for x in range(max(left, 0), min(left + width, self.width)):
                row[x] = colour

    def frame(self, left, top, width, height, colour=BLACK):
        self.fill(left, top, width, 1, colour)
        self.fill(left, top + height - 1, width, 1, colour)
        self.fill(left, top, 1, height, colour)
        self.fill(left + width - 1, top, 1, height, colour)

    def text(self, left, top, words, colour=BLACK):
        for offset, char in enumerate(words):
            glyph = GLYPHS.get(char)
            if glyph is None:
                raise MapError(f"no glyph for {char!r}")
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(left + 6 * offset + column, top + row, 1, 1, colour)

    def png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        # Plain RGB, since some readers take no indexed colour
        colours = [bytes(colour) for colour in palette()]
        raw = b"".join(b"\x00" + b"".join(colours[index] for index in row) for row in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(data)
        return len(data)


# ---------------------------------------------------------------- map
WIDTH = 640
MARGIN = 20
MAP_WIDTH = WIDTH - 2 * MARGIN
BINS_ACROSS = 150
BAR_WIDTH = 480


def bin_drops(points, die):
    """Worst drop and its pin in each square bin, and the drops with empty bins filled."""
    left, bottom, right, top = die
    size = (right - left) / BINS_ACROSS
    rows = max(1, math.ceil((top - bottom) / size - 1e-9))
    grid = [[None] * BINS_ACROSS for _ in range(rows)]
    for x, y, drop, name in points:
        if not (left - 1e-3 <= x <= right + 1e-3 and bottom - 1e-3 <= y <= top + 1e-3):
            raise MapError(f"pin of {name} at ({x}, {y}) lies outside the die {die}")
        column = min(int((x - left) / size), BINS_ACROSS - 1)
        row = min(int((y - bottom) / size), rows - 1)
        if grid[row][column] is None or drop > grid[row][column][0]:
            grid[row][column] = (drop, name)

    # An empty bin next to pins takes the worst of them, so rows of cells read as one area
    filled = [[None if cell is None else cell[0] for cell in line] for line in grid]
    for row in range(rows):
        for column in range(BINS_ACROSS):
            if grid[row][column] is not None:
                continue
            near = [grid[r][c][0] for r in range(row - 1, row + 2) for c in range(column - 1, column + 2)
                    if 0 <= r < rows and 0 <= c < BINS_ACROSS and grid[r][c] is not None]
            if near:
                filled[row][column] = max(near)
    return grid, filled, size


# ---------------------------------------------------------------- hot spots
# A hot spot is a group of bins whose worst drop lies above the threshold,
# joined where bins touch at an edge or a corner. Only bins that hold pins
# count, never the filled ones around them.
HOT_FRACTION = 0.75


def hot_spots(grid, die, size, threshold):
    left, bottom = die[0], die[1]
    hot = {(row, column) for row, line in enumerate(grid) for column, cell in enumerate(line)
           if cell is not None and cell[0] > threshold}
    spots, seen = [], set()
    for start in sorted(hot):
        if start in seen:
            continue
        seen.add(start)
        members, waiting = [], [start]
        while waiting:
            row, column = waiting.pop()
            members.append((row, column))
            for near in ((row + dr, column + dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)):
                if near in hot and near not in seen:
                    seen.add(near)
                    waiting.append(near)
        rows = [row for row, _ in members]
        columns = [column for _, column in members]
        drop, name = max(grid[row][column] for row, column in members)
        spots.append({"bins": len(members), "drop": drop, "pin": name,
                      "x": (left + min(columns) * size, left + (max(columns) + 1) * size),
                      "y": (bottom + min(rows) * size, bottom + (max(rows) + 1) * size)})
    spots.sort(key=lambda spot: -spot["drop"])
    return spots


def read_thresholds(path):
    """Hot spot threshold of each rail from an earlier report, so that maps after a change are judged alike."""
    if not path.is_file():
        raise MapError(f"{path}: no such file")
    thresholds = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(VDD|VSS) +worst .* threshold ([0-9.]+) mV", line)
        if match:
            thresholds[match[1]] = float(match[2]) / 1e3
    if not thresholds:
        raise MapError(f"{path}: no rail line with a threshold")
    return thresholds


def count(spots):
    return f"{len(spots)} hot spot" + ("" if len(spots) == 1 else "s")


def report_hot_spots(level, rail, points, spots, threshold, origin, supply):
    worst = max(point[2] for point in points)
    lines = [f"{rail:<4} worst {1e3 * worst:.3f} mV ({100 * worst / supply:.3f}% of {supply:.2f} V)  "
             f"threshold {1e3 * threshold:.3f} mV ({origin})  {count(spots)}",
             f"  {'Spot':>4} {'Bins':>5} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} "
             f"{'Drop mV':>8} {'Drop %':>7}  Worst pin"]
    for number, spot in enumerate(spots, 1):
        lines.append(f"  {number:>4} {spot['bins']:>5} {spot['x'][0]:>8.1f} {spot['x'][1]:>8.1f} "
                     f"{spot['y'][0]:>8.1f} {spot['y'][1]:>8.1f} {1e3 * spot['drop']:>8.3f} "
                     f"{100 * spot['drop'] / supply:>7.3f}  {spot['pin']}")
    print(f"{level} {rail}: {count(spots)} above {1e3 * threshold:.3f} mV ({origin})")
    return lines


# ---------------------------------------------------------------- map
def draw(level, rail, points, grid, size, die, supply, supply_origin, limit_pct, scale_pct, spots, threshold, path):
    worst = max(points, key=lambda point: point[2])
    worst_pct = 100 * worst[2] / supply
    rows = len(grid)
    left, bottom, right, top = die
    map_height = max(1, round(MAP_WIDTH * (top - bottom) / (right - left)))
    map_top = 34
    bar_top = map_top + map_height + 12
    canvas = Canvas(WIDTH, bar_top + 12 + 46)

    # Titles
    canvas.text(MARGIN, 6, f"{level}  {rail}  worst drop {1e3 * worst[2]:.2f} mV = {worst_pct:.3f}% "
                           f"of {supply:.2f} V ({supply_origin})")
    canvas.text(MARGIN, 19, f"static drop at {len(points)} supply pins, worst per {size:.2f} um bin, "
                            f"grey: no pin")

    # Drop map, north up; red only above the limit, whatever the scale
    full_scale = scale_pct / 100 * supply
    limit = limit_pct / 100 * supply
    for pixel_row in range(map_height):
        y = bottom + (map_height - pixel_row - 0.5) / map_height * (top - bottom)
        line = grid[min(int((y - bottom) / size), rows - 1)]
        target = canvas.pixels[map_top + pixel_row]
        for pixel_column in range(MAP_WIDTH):
            x = left + (pixel_column + 0.5) / MAP_WIDTH * (right - left)
            drop = line[min(int((x - left) / size), BINS_ACROSS - 1)]
            if drop is None:
                colour = GREY
            elif drop > limit:
                colour = OVER
            else:
                colour = SCALE + min(int(drop / full_scale * LEVELS), LEVELS - 1)
            target[MARGIN + pixel_column] = colour
    canvas.frame(MARGIN - 1, map_top - 1, MAP_WIDTH + 2, map_height + 2)

    # Hot spot frames, one pixel outside their bins
    for spot in spots:
        x0 = MARGIN + math.floor((spot["x"][0] - left) / (right - left) * MAP_WIDTH) - 1
        x1 = MARGIN + math.ceil((spot["x"][1] - left) / (right - left) * MAP_WIDTH)
        y0 = map_top + math.floor((top - spot["y"][1]) / (top - bottom) * map_height) - 1
        y1 = map_top + math.ceil((top - spot["y"][0]) / (top - bottom) * map_height)
        canvas.frame(x0, y0, x1 - x0 + 1, y1 - y0 + 1, WHITE)

    # Colour bar from zero to the full scale
    for column in range(BAR_WIDTH):
        canvas.fill(MARGIN + column, bar_top, 1, 12, SCALE + column * LEVELS // BAR_WIDTH)
    canvas.frame(MARGIN - 1, bar_top - 1, BAR_WIDTH + 2, 14)
    canvas.fill(MARGIN + BAR_WIDTH + 12, bar_top, 24, 12, OVER)
    canvas.frame(MARGIN + BAR_WIDTH + 11, bar_top - 1, 26, 14)
    canvas.text(MARGIN + BAR_WIDTH + 42, bar_top + 3, "over")
    for tick in range(5):
        x = MARGIN + tick * (BAR_WIDTH - 1) // 4
        canvas.fill(x, bar_top + 12, 1, 4, BLACK)
        label = f"{scale_pct * tick / 4:g}%"
        canvas.text(min(max(x - 3 * len(label), MARGIN), MARGIN + BAR_WIDTH - 6 * len(label)), bar_top + 18, label)
    canvas.text(MARGIN, bar_top + 30, f"drop in % of {supply:.2f} V, full scale {scale_pct:g}% "
                                      f"({1e3 * full_scale:.2f} mV), red over the level's limit of {limit_pct:g}%")
    canvas.text(MARGIN, bar_top + 42, f"white frames: {count(spots)} above {1e3 * threshold:.3f} mV")

    size_bytes = canvas.png(path)
    print(f"{level} {rail}: worst drop {1e3 * worst[2]:.3f} mV ({worst_pct:.3f}% of {supply:g} V, {supply_origin}) "
          f"at {worst[3]} ({worst[0]:g}, {worst[1]:g}) um, {len(points)} pins; {path} {size_bytes} bytes")


# ---------------------------------------------------------------- combined drop
def combined(args):
    """Slice and top drops of each rail added, scaled to the power margin and held to the block's limit."""
    lines = [f"Combined static drop, generated by checks/ir_maps/ir_maps.py from {args.slice_run} (fcv_slice) "
             f"and {args.top_run} (fcv_top)",
             f"(slice + top) x {args.factor:g} against {args.limit_pct:g}% of the supply", ""]
    failed = []
    for rail in args.rails:
        drops, supplies = {}, []
        for level, run in (("slice", args.slice_run), ("top", args.top_run)):
            if args.supply is not None:
                supply = args.supply
            else:
                supply = read_supply(run / "ir" / f"{rail}.tcl")
            points = read_voltages(run / "ir" / f"{rail}.voltage.csv", rail, supply)
            drops[level] = max(point[2] for point in points)
            supplies.append(supply)
        if abs(supplies[0] - supplies[1]) > 1e-9:
            raise MapError(f"{rail}: the slice ran at {supplies[0]} V and the top at {supplies[1]} V")
        supply = supplies[0]
        total = args.factor * (drops["slice"] + drops["top"])
        limit = args.limit_pct / 100 * supply
        verdict = "pass" if total <= limit else "over"
        if verdict == "over":
            failed.append(rail)
        lines.append(f"{rail}: slice {1e3 * drops['slice']:.3f} mV + top {1e3 * drops['top']:.3f} mV, "
                     f"x {args.factor:g} = {1e3 * total:.3f} mV = {100 * total / supply:.3f}% of {supply:g} V, "
                     f"limit {args.limit_pct:g}% ({1e3 * limit:.3f} mV): {verdict}")
    print("\n".join(lines))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    if failed:
        raise MapError(f"combined drop over {args.limit_pct:g}% on {', '.join(failed)}")


def maps(args):
    limit_pct = read_limit(args.limits)
    scale_pct = args.scale_pct if args.scale_pct is not None else limit_pct
    if scale_pct <= 0:
        raise MapError(f"full scale {scale_pct}% is not above zero")
    thresholds = read_thresholds(args.reference) if args.reference else {}
    die = read_die(args.run / "layout" / "final.def")
    rails = {}
    for rail in args.rails:
        if args.supply is not None:
            supply, origin = args.supply, "supply given to the map"
        else:
            supply, origin = read_supply(args.run / "ir" / f"{rail}.tcl"), "supply of the signoff ir run"
        rails[rail] = read_voltages(args.run / "ir" / f"{rail}.voltage.csv", rail, supply), supply, origin

    report = [f"{args.level} hot spots, generated by checks/ir_maps/ir_maps.py from {args.run}",
              f"Bins of {(die[2] - die[0]) / BINS_ACROSS:.2f} um, the map's, joined where they touch; "
              f"places in um", ""]
    for rail, (points, supply, origin) in rails.items():
        grid, filled, size = bin_drops(points, die)
        if rail in thresholds:
            threshold, source = thresholds[rail], f"from {args.reference}"
        elif args.reference:
            raise MapError(f"{args.reference}: no threshold for {rail}")
        else:
            threshold, source = HOT_FRACTION * max(point[2] for point in points), f"{100 * HOT_FRACTION:g}% of the worst"
        spots = hot_spots(grid, die, size, threshold)
        report += report_hot_spots(args.level, rail, points, spots, threshold, source, supply) + [""]
        draw(args.level, rail, points, filled, size, die, supply, origin, limit_pct, scale_pct, spots, threshold,
             Path(args.out.format(rail=rail)))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(report).rstrip() + "\n")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Per-rail IR drop maps, hot spots and combined drop "
                                                 "from signoff's voltage files.")
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("maps", help="maps and hot spots of one level")
    draw_parser.add_argument("--level", required=True, help="level name for the title, e.g. fcv_slice")
    draw_parser.add_argument("--run", required=True, type=Path, help="signoff output folder of the level")
    draw_parser.add_argument("--limits", required=True, type=Path, help="limits file with [limits] ir_drop_pct")
    draw_parser.add_argument("--out", required=True, help="PNG path, with {rail} for the rail name")
    draw_parser.add_argument("--report", type=Path, help="text report of the hot spots of both rails")
    draw_parser.add_argument("--reference", type=Path, help="earlier hot spot report whose thresholds apply")
    draw_parser.add_argument("--scale-pct", type=float, help="full scale of the colours; default the limit")
    draw_parser.add_argument("--supply", type=float, help="supply in V, in place of the one signoff ran with")
    draw_parser.add_argument("--rails", nargs="+", default=list(RAILS), choices=list(RAILS))

    sum_parser = commands.add_parser("combined", help="slice and top drops added against the block's limit")
    sum_parser.add_argument("--slice-run", required=True, type=Path, help="signoff output folder of the slice")
    sum_parser.add_argument("--top-run", required=True, type=Path, help="signoff output folder of the top")
    sum_parser.add_argument("--factor", required=True, type=float, help="power margin on the virus power")
    sum_parser.add_argument("--limit-pct", required=True, type=float, help="limit in % of the supply")
    sum_parser.add_argument("--report", type=Path, help="text report of the result")
    sum_parser.add_argument("--supply", type=float, help="supply in V, in place of the one signoff ran with")
    sum_parser.add_argument("--rails", nargs="+", default=list(RAILS), choices=list(RAILS))
    args = parser.parse_args()

    try:
        if args.command == "maps":
            maps(args)
        else:
            combined(args)
    except (MapError, OSError) as error:
        print(f"ir_maps: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
