import argparse
import struct
import zlib

import odb

# COLOURS BY UNIT
UNITS = [
    ("u_ring_", (70, 110, 200)),
    ("u_input_stage", (120, 170, 230)),
    ("u_tone_condition", (230, 170, 60)),
    ("u_lo_loop", (220, 120, 40)),
    ("u_mixer", (90, 180, 90)),
    ("u_mimo_filter", (170, 90, 190)),
    ("u_mimo_update", (200, 80, 120)),
    ("u_config_ring", (150, 150, 150)),
]
OTHER = (190, 190, 190)
MACRO = (30, 50, 140)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed database as a PNG.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    scale = arguments.width / die.dx()
    width = arguments.width
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        for y in range(max(0, y0), min(height, y1)):
            start = (y * width + max(0, x0)) * 3
            stop = (y * width + min(width, x1)) * 3
            pixels[start:stop] = bytes(colour) * ((stop - start) // 3)

    fill(core, CORE)

    # Standard cells first, macros on top.
    macros = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            macros.append(instance)
        elif master.isCore() and instance.isPlaced() and not master.isFiller():
            fill(instance.getBBox(), colour_of(instance.getName()))
    for instance in macros:
        fill(instance.getBBox(), MACRO)

    write_png(arguments.out, width, height, pixels)
    print(f"{arguments.out}: {width} x {height} pixels, {len(macros)} macros")


if __name__ == "__main__":
    main()
