import struct
import sys
import zlib

import numpy as np

# Colours of the units, by the first part of the instance name
COLOURS = {
    "u_filter": (70, 110, 200),
    "u_gradient": (220, 120, 40),
    "u_cma": (60, 170, 90),
    "u_taps": (190, 60, 150),
    "u_capture": (120, 120, 40),
    "u_lane0": (70, 110, 200),
    "u_lane1": (90, 150, 220),
    "u_lane2": (70, 110, 200),
    "u_lane3": (90, 150, 220),
    "u_distribution": (60, 170, 90),
    "u_tap_update": (220, 120, 40),
    "u_carrier": (190, 60, 150),
    "u_regs": (120, 120, 40),
    "u_ahb": (160, 160, 60),
}
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
ECO = (230, 20, 20)
SCALE = 4.0  # pixels per um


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
    table, out = sys.argv[1], sys.argv[2]
    rows = [line.rstrip("\n").split("\t") for line in open(table)]
    die = [float(value) for value in rows[0][2:6]]
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # Standard cells first, macros on top
    for kind in ("cell", "macro"):
        for row in rows[1:]:
            if row[0] != kind:
                continue
            x0, y0, x1, y1 = [(float(value) - die[index % 2]) * SCALE for index, value in enumerate(row[2:6])]
            first = row[1].split(".")[0].split("/")[0]
            # Cells that an ECO added are red.
            colour = MACRO if kind == "macro" else ECO if first.startswith("eco_") else COLOURS.get(first, OTHER)
            top = height - int(y1)
            bottom = max(height - int(y0), top + 1)
            image[top:bottom, int(x0):max(int(x1), int(x0) + 1)] = colour

    write_png(out, image)


main()
