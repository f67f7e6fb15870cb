import csv
import struct
import sys
import zlib

import numpy as np

SCALE = 2.0  # pixels per um


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    # The rail's own voltage, its output, and the core supply that the drop is
    # a share of (the rail's voltage by default, 0.7 V for VSS).
    voltages, rail, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    supply = float(sys.argv[4]) if len(sys.argv) > 4 else rail
    points = []
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"no voltages in {voltages}")
    values = np.array(points)
    width = int(values[:, 0].max() * SCALE) + 2
    height = int(values[:, 1].max() * SCALE) + 2

    # Drop as a share of the supply, dark blue at none and red at 2%
    drop = np.abs(rail - values[:, 2]) / supply * 100.0
    level = np.clip(drop / 2.0, 0.0, 1.0)
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    columns = (values[:, 0] * SCALE).astype(int)
    rows = height - 1 - (values[:, 1] * SCALE).astype(int)
    image[rows, columns, 0] = (255 * level).astype(np.uint8)
    image[rows, columns, 1] = (64 * (1.0 - level)).astype(np.uint8)
    image[rows, columns, 2] = (255 * (1.0 - level)).astype(np.uint8)
    write_png(out, image)
    print(f"{out}: {len(points)} points, worst drop {drop.max():.2f}% of {supply} V")


if __name__ == "__main__":
    main()
