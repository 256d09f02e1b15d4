import struct
import sys
import zlib

# READ THE HEAT MAP
# Each data line of OpenROAD's heat map dump is a box in microns and its value
# in percent of the routing capacity.
csv_file, png_file, die_width, die_height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
boxes = []
with open(csv_file) as source:
    for line in source:
        fields = line.strip().split(",")
        try:
            x0, y0, x1, y1, value = (float(field) for field in fields[:5])
        except ValueError:
            if boxes:
                sys.exit(f"congestion_image: unparsed line {line.strip()!r}")
            continue
        boxes.append((x0, y0, x1, y1, value))
if not boxes:
    sys.exit(f"congestion_image: no boxes in {csv_file}")

# DRAW
# Green below 70%, then yellow to red at 100%, and magenta above it.
scale = 0.5
width = int(die_width * scale) + 1
height = int(die_height * scale) + 1
pixels = [bytearray(b"\x20\x20\x20" * width) for _ in range(height)]


def colour(value):
    if value > 100.0:
        return (255, 0, 255)
    if value < 70.0:
        level = int(60 + 120 * value / 70.0)
        return (0, level, 0)
    blend = (value - 70.0) / 30.0
    return (255, int(255 * (1.0 - blend)), 0)


for x0, y0, x1, y1, value in boxes:
    red, green, blue = colour(value)
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[3 * column:3 * column + 3] = bytes((red, green, blue))

# WRITE PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
with open(png_file, "wb") as target:
    target.write(b"\x89PNG\r\n\x1a\n")
    target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    target.write(chunk(b"IEND", b""))
print(f"congestion_image: {len(boxes)} boxes, worst {max(box[4] for box in boxes):.1f}%")
