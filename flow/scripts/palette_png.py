# Layout picture to a small palette PNG

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color_type = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or color_type not in (2, 6):
        sys.exit(f"palette_png: {path} is not an 8-bit RGB or RGBA picture")
    channels = 4 if color_type == 6 else 3
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = np.zeros((height, stride), np.uint8)
    previous = np.zeros(stride, np.int32)

    # undo the row filters
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = np.frombuffer(raw, np.uint8, stride, start + 1).astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = line.copy()
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) >> 1
                else:
                    to_left = abs(up - corner)
                    to_up = abs(left - corner)
                    to_corner = abs(left + up - 2 * corner)
                    if to_left <= to_up and to_left <= to_corner:
                        guess = left
                    elif to_up <= to_corner:
                        guess = up
                    else:
                        guess = corner
                current[x] = (current[x] + guess) & 255
        rows[y] = current
        previous = current
    return rows.reshape(height, width, channels)[:, :, :3]


def write_palette_png(path, pixels):
    height, width, _ = pixels.shape

    # keep three bits of each colour, which leaves a few dozen colours of a layout picture
    levels = (pixels // 32).astype(np.uint32)
    keys = levels[:, :, 0] * 64 + levels[:, :, 1] * 8 + levels[:, :, 2]
    colours, index = np.unique(keys.reshape(-1), return_inverse=True)
    palette = np.stack([colours // 64, (colours // 8) % 8, colours % 8], 1) * 32 + 16
    image = index.reshape(height, width).astype(np.uint8)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    raw = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", palette.astype(np.uint8).tobytes()))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
    return len(colours)


def main():
    source, target = sys.argv[1:3]
    print(f"palette_png: reading {source}")
    pixels = read_png(source)
    count = write_palette_png(target, pixels)
    print(f"palette_png: wrote {target} with {count} colours")


if __name__ == "__main__":
    main()
