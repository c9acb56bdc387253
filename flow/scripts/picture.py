"""Draw a placed block as a PNG: macros grey, cells coloured by unit."""
import sys
import zlib
import struct

UNITS = {
    "u_ingress": (230, 120, 40), "u_response_queue": (240, 180, 40),
    "u_registers": (160, 100, 200), "u_chain_walker": (200, 60, 120),
    "u_tag_pipe": (40, 140, 220), "u_tag_cache": (90, 190, 240),
    "u_tracker": (30, 90, 170), "u_retry_queue": (120, 200, 120),
    "u_data_pipe": (40, 170, 90), "u_line_buffer": (20, 120, 60),
    "u_fill_path": (220, 70, 60), "u_writeback_path": (240, 140, 130),
}
OTHER = (150, 150, 150)
MACRO = (90, 90, 90)
SCALE = 4  # pixels per um


def unit_colour(name):
    name = name.replace("\\", "")
    for unit, colour in UNITS.items():
        if name.startswith(unit + "/") or name.startswith(unit + "."):
            return colour
    return OTHER


def main(dump, png):
    rows = [line.split() for line in open(dump)]
    width_um, height_um = float(rows[0][1]), float(rows[0][2])
    width, height = int(width_um * SCALE) + 1, int(height_um * SCALE) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]
    for name, kind, *box in rows[1:]:
        x0, y0, x1, y1 = (float(v) * SCALE for v in box)
        colour = MACRO if kind == "macro" else unit_colour(name)
        for y in range(int(y0), max(int(y1), int(y0) + 1)):
            row = image[height - 1 - min(y, height - 1)]
            for x in range(int(x0), max(int(x1), int(x0) + 1)):
                row[min(x, width - 1)] = colour
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
