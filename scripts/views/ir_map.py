#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import zlib

import numpy

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}
STOPS = [(0.0, (20, 30, 110)), (0.35, (20, 160, 200)), (0.65, (240, 220, 40)), (1.0, (200, 20, 20))]
EMPTY = (200, 200, 200)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the grid analysis")
    parser.add_argument("--dir", required=True, help="folder of the voltage files")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    return parser.parse_args()


def read_log(path):
    text = open(path).read()
    die = [float(value) for value in re.search(r"^views ir: die (\S+) (\S+) (\S+) (\S+)$", text, re.M).groups()]
    window = re.search(r"^views ir: virus burst (\S+) to (\S+) ns, (\d+) cycles$", text, re.M).groups()
    number = r"\s+[\d.]+e[+-]\d+"
    groups = dict(re.findall(rf"^(Sequential|Combinational|Clock|Macro|Total)(?:{number}){{3}}\s+([\d.]+e[+-]\d+)", text, re.M))
    annotation = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)\s*$", text, re.M))
    taps = [(match[0], [float(value) for value in match[1:]])
            for match in re.findall(r"^views ir: tap (\S+) \S+ at \S+ \S+, square (\S+) (\S+) (\S+) (\S+)$", text, re.M)]
    return die, window, {name: float(value) for name, value in groups.items()}, annotation, taps


def read_voltages(path, rail, supply):
    names, xs, ys, drops = [], [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            names.append(row["Instance"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(1000 * (supply - volts if rail == "VDD" else volts))
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def colour(value):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def draw_text(image, text, left, top, size, rgb):
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (6 * index + column) * size
                    y = top + row * size
                    image[y:y + size, x:x + size] = rgb


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    args = parse_args()
    die, window, powers, annotation, taps = read_log(args.log)
    x0, y0, x1, y1 = die

    rails = {}
    for rail in ("VDD", "VSS"):
        names, xs, ys, drops = read_voltages(f"{args.dir}/{rail}.voltage.csv", rail, args.supply)
        scaled = read_voltages(f"{args.dir}/{rail}.scaled.voltage.csv", rail, args.supply)[3]
        worst = int(numpy.argmax(drops))
        tap_x = [(square[0] + square[2]) / 2 for name, square in taps if name == rail]
        nearest = min(tap_x, key=lambda x: abs(x - xs[worst]))
        rails[rail] = dict(xs=xs, ys=ys, drops=drops, worst=drops[worst], mean=float(drops.mean()),
                           where=(names[worst], xs[worst], ys[worst], xs[worst] - nearest),
                           scaled=float(scaled.max()))

    # report
    lines = [
        f"aec static IR drop at the virus burst, typical corner, {args.supply:.2f} V, fed at the taps alone",
        f"virus burst {float(window[0]):.3f} to {float(window[1]):.3f} ns, {int(window[2])} cycles;"
        f" {annotation.get('vcd', '0')} pins annotated from the dump, {annotation.get('unannotated', '?')} not",
        "",
        "power (mW)",
    ]
    lines += [f"  {name:<14} {1000 * powers[name]:8.3f}" for name in ("Sequential", "Combinational", "Clock", "Macro", "Total")]
    lines += [
        "",
        f"  {'rail':<4} {'worst mV':>9} {'% supply':>9} {'mean mV':>8} {'x um':>9} {'y um':>8} {'from tap':>9}"
        f" {'x' + format(args.scale, 'g') + ' mV':>9} {'limit mV':>9} {'used':>6}  worst instance",
    ]
    for rail, found in rails.items():
        name, x, y, offset = found["where"]
        lines.append(
            f"  {rail:<4} {found['worst']:9.3f} {100 * found['worst'] / (1000 * args.supply):8.2f}% {found['mean']:8.3f}"
            f" {x:9.2f} {y:8.2f} {offset:+9.2f} {found['scaled']:9.3f} {args.limit_mv:9.1f}"
            f" {100 * found['scaled'] / args.limit_mv:5.1f}%  {name}")
    lines += ["", f"taps (um): " + ", ".join(f"{name} {(s[0] + s[2]) / 2:.2f} {(s[1] + s[3]) / 2:.2f}" for name, s in taps)]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # picture: one strip a rail on a common scale, taps in white
    width = 1000
    height = round(width * (y1 - y0) / (x1 - x0))
    columns, rows_count = width // 4, height // 4
    top = max(found["worst"] for found in rails.values())
    margin, bar = 8, 24
    image = numpy.full((margin + 2 * (height + margin) + bar + margin, width + 2 * margin, 3), 255, dtype=numpy.uint8)
    for index, (rail, found) in enumerate(rails.items()):
        grid = numpy.full((rows_count, columns), -1.0)
        column = numpy.clip(((found["xs"] - x0) / (x1 - x0) * columns).astype(int), 0, columns - 1)
        row = numpy.clip(((y1 - found["ys"]) / (y1 - y0) * rows_count).astype(int), 0, rows_count - 1)
        numpy.maximum.at(grid, (row, column), found["drops"])
        strip = numpy.array([[colour(value / top) if value >= 0 else EMPTY for value in line] for line in grid],
                            dtype=numpy.uint8)
        strip = strip.repeat(4, axis=0).repeat(4, axis=1)
        offset_y = margin + index * (height + margin)
        image[offset_y:offset_y + strip.shape[0], margin:margin + strip.shape[1]] = strip
        for name, square in taps:
            if name != rail:
                continue
            left = margin + round((square[0] - x0) / (x1 - x0) * width) - 3
            upper = offset_y + round((y1 - (square[1] + square[3]) / 2) / (y1 - y0) * height) - 3
            image[upper:upper + 7, left:left + 7] = 255
            image[upper + 2:upper + 5, left + 2:left + 5] = 0
        draw_text(image, rail, margin + 4, offset_y + 4, 2, (255, 255, 255))
    bar_top = margin + 2 * (height + margin)
    for x in range(width):
        image[bar_top:bar_top + 10, margin + x] = colour(x / (width - 1))
    draw_text(image, "0", margin, bar_top + 12, 1, (0, 0, 0))
    label = f"{top:.1f} mV"
    draw_text(image, label, margin + width - 6 * len(label), bar_top + 12, 1, (0, 0, 0))
    write_png(args.picture, image)


if __name__ == "__main__":
    main()
