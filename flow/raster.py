import math
import struct
import zlib

# GLYPHS
# 5 x 7 cells and a row for descenders, top row first
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "[": "01110 01000 01000 01000 01000 01000 01110",
    "]": "01110 00010 00010 00010 00010 00010 01110",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "$": "00100 01111 10100 01110 00101 11110 00100",
    "?": "01110 10001 00001 00010 00100 00000 00100",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 10001 11110 10000 10000",
    "q": "00000 00000 01111 10001 10001 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
}

# COLOUR SCALE
# Dark blue through green and yellow to dark red
SCALE_STOPS = [
    (0.00, (38, 30, 110)),
    (0.20, (40, 110, 220)),
    (0.40, (30, 190, 190)),
    (0.55, (60, 200, 90)),
    (0.70, (235, 220, 50)),
    (0.85, (245, 130, 30)),
    (1.00, (170, 20, 20)),
]


def scale_colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(SCALE_STOPS, SCALE_STOPS[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_colour, high_colour))
    return SCALE_STOPS[-1][1]


class Canvas:
    def __init__(self, width, height, background=(0, 0, 0)):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(background) * width) for _ in range(height)]

    def pixel(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            self.rows[y][3 * x0:3 * x1] = run

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        self.box(x0, y0, x1, y0 + thickness, colour)
        self.box(x0, y1 - thickness, x1, y1, colour)
        self.box(x0, y0, x0 + thickness, y1, colour)
        self.box(x1 - thickness, y0, x1, y1, colour)

    def ring(self, cx, cy, radius, colour, thickness=2):
        for y in range(cy - radius - thickness, cy + radius + thickness + 1):
            for x in range(cx - radius - thickness, cx + radius + thickness + 1):
                distance = ((x - cx) ** 2 + (y - cy) ** 2) ** 0.5
                if radius - thickness / 2 <= distance <= radius + thickness / 2:
                    self.pixel(x, y, colour)

    def text(self, x, y, words, colour, size=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS["?"])
            for row, bits in enumerate(glyph.split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * size, y + row * size, x + (column + 1) * size,
                                 y + (row + 1) * size, colour)
            x += 6 * size
        return x

    def save(self, path):
        colours = {}
        for row in self.rows:
            for index in range(0, len(row), 3):
                colours.setdefault(bytes(row[index:index + 3]), len(colours))
                if len(colours) > 256:
                    break
            if len(colours) > 256:
                break
        if len(colours) <= 256:
            lookup = {colour: index for colour, index in colours.items()}
            raw = b"".join(b"\x00" + bytes(lookup[bytes(row[i:i + 3])] for i in range(0, len(row), 3))
                           for row in self.rows)
            write_png(path, self.width, self.height, 3, raw, b"".join(colours))
        else:
            write_png(path, self.width, self.height, 2, b"".join(b"\x00" + bytes(row) for row in self.rows))


# PNG
def write_png(path, width, height, colour_type, raw, palette=None):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, colour_type, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header))
        if palette is not None:
            png.write(chunk(b"PLTE", palette))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_png(path):
    with open(path, "rb") as png:
        data = png.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path}: not a PNG file")
    position, compressed, header = 8, b"", None
    while position + 8 <= len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR" and length == 13:
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header is None:
        raise ValueError(f"{path}: no header")
    width, height, depth, colour_type, _, _, interlace = header
    if depth != 8 or colour_type not in (2, 6) or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    step = 3 if colour_type == 2 else 4
    stride = width * step
    try:
        raw = zlib.decompress(compressed)
    except zlib.error as error:
        raise ValueError(f"{path}: {error}")
    if len(raw) != height * (stride + 1):
        raise ValueError(f"{path}: {len(raw)} bytes of image data for {width} x {height}")
    rows, previous = [], bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        if kind > 4:
            raise ValueError(f"{path}: row {y} has filter {kind}")
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        for i in range(stride):
            left = line[i - step] if i >= step else 0
            up = previous[i]
            corner = previous[i - step] if i >= step else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                line[i] = (line[i] + (left, up, corner)[distances.index(min(distances))]) & 0xFF
        rows.append(line)
        previous = line
    canvas = Canvas(width, height)
    for y, line in enumerate(rows):
        canvas.rows[y] = bytearray(b"".join(line[i:i + 3] for i in range(0, stride, step)))
    return canvas


def quantize(canvas, levels=6):
    step = 255 / (levels - 1)
    table = bytes(round(round(value / step) * step) for value in range(256))
    for row in canvas.rows:
        row[:] = row.translate(table)


def text_width(words, size=2):
    return 6 * size * len(words)


# HEAT MAP
WHITE = (255, 255, 255)
GREY = (150, 150, 150)
BACKGROUND = (24, 24, 24)
MAP_WIDTH = 1200
MARGIN = 20
TOP = 56
SCALE_WIDTH = 28


def nice_step(top):
    for step in (0.5, 1, 2, 5, 10, 20, 50):
        if top / step <= 10:
            return step
    return top / 10


# Cells are (x0, y0, x1, y1, value) in um, and the worst point is (x, y, value, label).
def heat_map(cells, die, macros, limit, worst, title, lines, unit="%"):
    step = nice_step(max(limit, worst[2]))
    top = math.ceil(max(limit, worst[2]) / step) * step
    scale = MAP_WIDTH / (die[2] - die[0])
    map_height = round((die[3] - die[1]) * scale)
    scale_x = MARGIN + MAP_WIDTH + 24
    canvas = Canvas(scale_x + SCALE_WIDTH + 90, TOP + map_height + 24 * len(lines) + 22, BACKGROUND)

    def to_pixel(x, y):
        return MARGIN + round((x - die[0]) * scale), TOP + map_height - round((y - die[1]) * scale)

    canvas.text(MARGIN, 14, title, WHITE, size=3)
    for x0, y0, x1, y1, value in cells:
        left, bottom = to_pixel(x0, y0)
        right, upper = to_pixel(x1, y1)
        canvas.box(left, upper, right, bottom, scale_colour(value / top))
    for x0, y0, x1, y1 in macros:
        left, bottom = to_pixel(x0, y0)
        right, upper = to_pixel(x1, y1)
        canvas.outline(left, upper, right, bottom, GREY)
    canvas.outline(MARGIN - 1, TOP - 1, MARGIN + MAP_WIDTH + 1, TOP + map_height + 1, GREY)

    # Worst point
    wx, wy = to_pixel(worst[0], worst[1])
    canvas.ring(wx, wy, 9, (0, 0, 0), 5)
    canvas.ring(wx, wy, 9, WHITE, 2)
    label = worst[3]
    width = text_width(label)
    lx = wx + 16 if wx + 16 + width < MARGIN + MAP_WIDTH else wx - 16 - width
    ly = min(max(wy - 7, TOP + 4), TOP + map_height - 18)
    canvas.box(lx - 3, ly - 3, lx + width + 1, ly + 17, (0, 0, 0))
    canvas.text(lx, ly, label, WHITE)

    # Scale with the limit across it
    for pixel in range(map_height):
        canvas.box(scale_x, TOP + pixel, scale_x + SCALE_WIDTH, TOP + pixel + 1,
                   scale_colour(1 - pixel / map_height))
    canvas.outline(scale_x - 1, TOP - 1, scale_x + SCALE_WIDTH + 1, TOP + map_height + 1, GREY)
    tick = 0.0
    while tick <= top + 1e-9:
        y = TOP + map_height - round(tick / top * map_height)
        canvas.box(scale_x + SCALE_WIDTH, y, scale_x + SCALE_WIDTH + 6, y + 1, WHITE)
        canvas.text(scale_x + SCALE_WIDTH + 10, y - 7, f"{tick:g} {unit}", WHITE)
        tick += step
    y = TOP + map_height - round(limit / top * map_height)
    canvas.box(scale_x - 8, y - 1, scale_x + SCALE_WIDTH + 2, y + 2, WHITE)

    for number, line in enumerate(lines):
        canvas.text(MARGIN, TOP + map_height + 14 + 24 * number, line, WHITE if number == 0 else GREY)
    return canvas
