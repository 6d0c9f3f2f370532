"""Picture of a global route's congestion report.

Reads the report that global_route -congestion_report_file writes (the
DRC viewer's format: a 'bbox = ( x1, y1 ) - ( x2, y2 ) on Layer L' line
for each congested cell of the routing grid) and draws the die in grey
levels, darker where more layers and more overflow meet. Prints the
count of congested cells per layer and the ten worst places.

    python3 scripts/congestion_map.py REPORT DIE_W DIE_H OUT.png
"""

import re
import struct
import sys
import zlib
from collections import Counter

BBOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*"
                  r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on\s+Layer\s+(\S+)")
OVERFLOW = re.compile(r"overflow\s*[:=]\s*(\d+)")


def write_png(path, pixels, width, height):
    """Writes 8-bit grey pixels, rows from the top."""
    raw = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width])
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return (struct.pack(">I", len(data)) + body
                + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    report, die_w, die_h, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    boxes = []
    overflow = 1
    with open(report) as stream:
        for line in stream:
            found = OVERFLOW.search(line)
            if found:
                overflow = int(found.group(1))
            found = BBOX.search(line)
            if found:
                x1, y1, x2, y2 = (float(v) for v in found.groups()[:4])
                boxes.append((x1, y1, x2, y2, found.group(5), max(overflow, 1)))
                overflow = 1
    if not boxes:
        sys.exit(f"congestion_map: no bbox line in {report}")

    # Overflow is summed in squares of BIN um and drawn on a square-root
    # scale, two pixels a micron.
    bin_um, scale = 4.0, 2
    columns, rows = int(die_w / bin_um) + 1, int(die_h / bin_um) + 1
    weight = [0.0] * (columns * rows)
    per_layer = Counter()
    places = Counter()
    for x1, y1, x2, y2, layer, amount in boxes:
        per_layer[layer] += 1
        places[(int(x1 // 20) * 20, int(y1 // 20) * 20)] += amount
        column, row = int((x1 + x2) / 2 / bin_um), int((y1 + y2) / 2 / bin_um)
        if 0 <= column < columns and 0 <= row < rows:
            weight[row * columns + column] += amount
    top = max(weight)
    size = int(bin_um * scale)
    width, height = columns * size, rows * size
    pixels = [255] * (width * height)
    for row in range(rows):
        for column in range(columns):
            amount = weight[row * columns + column]
            if not amount:
                continue
            value = 230 - int(230 * (amount / top) ** 0.5)
            for y in range((rows - 1 - row) * size, (rows - row) * size):
                base = y * width
                for x in range(column * size, (column + 1) * size):
                    pixels[base + x] = value
    write_png(out, pixels, width, height)

    print(f"congested cells: {len(boxes)}")
    for layer, count in sorted(per_layer.items()):
        print(f"  {layer:6s} {count}")
    print("worst 20 um squares (x, y: summed overflow):")
    for (x, y), amount in places.most_common(10):
        print(f"  {x:6d} {y:6d}: {amount}")


if __name__ == "__main__":
    main()
