# ============================================================================
# layout_picture.py      PNG of a design's cells, coloured by unit
# ============================================================================

import csv
import re
import struct
import sys
import zlib

import numpy

UNITS = [
    ("lane[0]", (230, 90, 60)),
    ("lane[1]", (240, 140, 60)),
    ("lane[2]", (240, 190, 70)),
    ("lane[3]", (220, 220, 90)),
    ("lane[4]", (200, 230, 120)),
    ("u_center", (80, 170, 240)),
    ("u_peak", (170, 110, 230)),
    ("u_tracker", (230, 90, 200)),
    ("u_frontend", (90, 210, 120)),
    ("u_writer", (60, 160, 90)),
    ("u_history", (120, 200, 200)),
    ("u_buffer", (100, 140, 140)),
    ("u_regs", (200, 200, 200)),
    ("u_sequencer", (160, 160, 220)),
    ("u_host_bridge", (250, 250, 250)),
]
CLOCK_PREFIXES = ("clk_core_", "clk_smp_", "clk_host_", "clk_scan_feed_", "clkbuf_")
CLOCK = (0, 255, 255)
OTHER = (110, 110, 110)
MACRO = (70, 80, 95)
BACKGROUND = (15, 15, 20)


# Cells and registers of the peak qualification change of release 1.2
CHANGE = re.compile(r"^(qualify_|u_regs\.peak_min\[|u_sequencer\.weak_)")
CHANGE_RGB = (255, 0, 0)


def colour(name):
    name = name.replace("\\", "")
    if CHANGE.match(name):
        return CHANGE_RGB
    for prefix, rgb in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return rgb
    return OTHER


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


def main(csv_path, png_path, reference_path=None, width=1400):
    with open(csv_path) as handle:
        rows = list(csv.reader(handle))
    changed = set()
    if reference_path:
        with open(reference_path) as handle:
            reference = {row[5]: (row[1:5], row[6]) for row in csv.reader(handle) if row[0] == "cell"}
        for row in rows[1:]:
            if row[0] == "cell" and reference.get(row[5]) != (row[1:5], row[6]):
                changed.add(row[5])
    x0, y0, x1, y1 = (float(value) for value in rows[0][1:5])
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale)) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(left, bottom, right, top):
        column0 = int((left - x0) * scale)
        column1 = max(column0 + 1, int((right - x0) * scale))
        row0 = height - 1 - int((top - y0) * scale)
        row1 = max(row0 + 1, height - 1 - int((bottom - y0) * scale))
        return slice(max(row0, 0), min(row1, height)), slice(max(column0, 0), min(column1, width))

    for row in rows[1:]:
        if row[0] == "macro":
            image[box(*(float(value) for value in row[1:5]))] = MACRO
    for row in rows[1:]:
        if row[0] == "cell":
            image[box(*(float(value) for value in row[1:5]))] = colour(row[5])

    # Clock trunks, taps and tree buffers on top, drawn 4 um larger so that
    # they show at this scale
    for row in rows[1:]:
        if row[0] == "cell" and row[5].startswith(CLOCK_PREFIXES):
            left, bottom, right, top = (float(value) for value in row[1:5])
            image[box(left - 4, bottom - 4, right + 4, top + 4)] = CLOCK

    # Cells new, moved or resized against a reference dump, drawn 2 um larger
    for row in rows[1:]:
        if row[0] == "cell" and row[5] in changed:
            left, bottom, right, top = (float(value) for value in row[1:5])
            image[box(left - 2, bottom - 2, right + 2, top + 2)] = CHANGE_RGB

    write_png(png_path, image)


if __name__ == "__main__":
    main(*sys.argv[1:4])
