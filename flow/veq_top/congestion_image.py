import csv
import struct
import sys
import zlib

# Draws the CSV of congestion.tcl as a PNG: white for unused tracks through yellow and red to black at full
# use, and blue for tiles inside a partition. Each tile is a block of SCALE pixels.
SCALE = 3
source, target = sys.argv[1], sys.argv[2]

tiles = {}
for line in csv.DictReader(open(source)):
    tiles[int(line["column"]), int(line["row"])] = (int(line["demand"]), float(line["capacity"]))
columns = max(column for column, _ in tiles) + 1
rows = max(row for _, row in tiles) + 1


def colour(demand, capacity):
    if capacity == 0:
        return (150, 170, 215) if demand == 0 else (60, 60, 160)
    use = min(1.0, demand / capacity)
    if use < 0.5:
        return (255, 255, int(255 * (1 - 2 * use)))
    return (255, int(255 * (2 - 2 * use)), 0) if use < 1.0 else (0, 0, 0)


lines = []
for row in reversed(range(rows)):
    pixels = bytearray()
    for column in range(columns):
        pixels += bytes(colour(*tiles[column, row])) * SCALE
    lines += [b"\x00" + bytes(pixels)] * SCALE


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(target, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * SCALE, rows * SCALE, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    image.write(chunk(b"IEND", b""))

worst = max((demand / capacity, column, row) for (column, row), (demand, capacity) in tiles.items() if capacity)
print("CONGESTION worst tile %.2f of its tracks at column %d row %d" % worst)
