"""Pictures drawn pixel by pixel with NumPy and written as PNG files

The project's maps need filled boxes, dots, lines, a colour scale and short labels, and nothing
more, so they are drawn here instead of through a plotting package. Text uses the 5 x 7 pixel
font below, scaled by whole pixels; a character that the font lacks is an error.
"""

import struct
import zlib

import numpy


class DrawError(Exception):
    """A picture that cannot be drawn as asked"""


# The font: each glyph is seven rows of five pixels from the cap line to the baseline, and the
# glyphs with a descender have two more rows below it. A '#' is an inked pixel.
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.",
    "D": "####.|#...#|#...#|#...#|#...#|#...#|####.",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.",
    "V": "#...#|#...#|#...#|.#.#.|.#.#.|..#..|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.....|.##..|.##..|..#..|.#...",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    ";": ".....|.##..|.##..|.....|.....|.##..|.##..|..#..|.#...",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "[": ".###.|.#...|.#...|.#...|.#...|.#...|.###.",
    "]": ".###.|...#.|...#.|...#.|...#.|...#.|.###.",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "+": ".....|..#..|..#..|#####|..#..|..#..|.....",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    "=": ".....|.....|#####|.....|#####|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|.....|#####",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....",
    "'": "..#..|..#..|.#...|.....|.....|.....|.....",
    "<": "...#.|..#..|.#...|#....|.#...|..#..|...#.",
    ">": ".#...|..#..|...#.|....#|...#.|..#..|.#...",
    "*": ".....|..#..|#.#.#|.###.|#.#.#|..#..|.....",
    "#": ".#.#.|.#.#.|#####|.#.#.|#####|.#.#.|.#.#.",
    "!": "..#..|..#..|..#..|..#..|..#..|.....|..#..",
    "?": ".###.|#...#|....#|...#.|..#..|.....|..#..",
}
GLYPH_WIDTH = 5
GLYPH_ROWS = 9
ADVANCE = 6
LINE = 11


def glyph_bitmap(character):
    """Return a character's nine rows of five pixels as a boolean array"""
    if character not in GLYPHS:
        raise DrawError(f"the font has no character {character!r}")
    rows = GLYPHS[character].split("|")
    if len(rows) not in (7, 8, 9) or any(len(row) != GLYPH_WIDTH for row in rows):
        raise DrawError(f"the font's character {character!r} is malformed")
    rows += ["." * GLYPH_WIDTH] * (GLYPH_ROWS - len(rows))
    return numpy.array([[pixel == "#" for pixel in row] for row in rows])


def parse_colour(colour):
    """Return an RGB triple from '#rrggbb' or a triple"""
    if isinstance(colour, str):
        if len(colour) != 7 or colour[0] != "#":
            raise DrawError(f"colour {colour!r} is not #rrggbb")
        return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))
    return tuple(int(value) for value in colour)


class Canvas:
    """An RGB picture with its origin at the top left, x to the right and y down"""

    def __init__(self, width, height, background="#ffffff"):
        if width < 1 or height < 1:
            raise DrawError(f"a picture of {width} x {height} pixels")
        self.pixels = numpy.empty((int(height), int(width), 3), dtype=numpy.uint8)
        self.pixels[:, :] = parse_colour(background)

    @property
    def width(self):
        return self.pixels.shape[1]

    @property
    def height(self):
        return self.pixels.shape[0]

    def box(self, left, top, right, bottom, colour):
        """Fill the pixels from left to right and top to bottom, both ends included"""
        left, right = sorted((int(round(left)), int(round(right))))
        top, bottom = sorted((int(round(top)), int(round(bottom))))
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, self.width - 1), min(bottom, self.height - 1)
        if left <= right and top <= bottom:
            self.pixels[top:bottom + 1, left:right + 1] = parse_colour(colour)

    def frame(self, left, top, right, bottom, colour, width=1):
        """Draw a box's outline, the given number of pixels thick, inside the box"""
        for step in range(width):
            self.box(left + step, top + step, right - step, top + step, colour)
            self.box(left + step, bottom - step, right - step, bottom - step, colour)
            self.box(left + step, top + step, left + step, bottom - step, colour)
            self.box(right - step, top + step, right - step, bottom - step, colour)

    def dots(self, xs, ys, size, colour):
        """Fill a square of size pixels centred on each point"""
        xs = numpy.rint(numpy.asarray(xs, dtype=float)).astype(int)
        ys = numpy.rint(numpy.asarray(ys, dtype=float)).astype(int)
        low = -(size // 2)
        rgb = parse_colour(colour)
        for dx in range(low, low + size):
            for dy in range(low, low + size):
                x = xs + dx
                y = ys + dy
                inside = (x >= 0) & (x < self.width) & (y >= 0) & (y < self.height)
                self.pixels[y[inside], x[inside]] = rgb

    def cross(self, x, y, arm, colour, width=1):
        """Draw a '+' with arms of the given length"""
        half = width // 2
        self.box(x - arm, y - half, x + arm, y - half + width - 1, colour)
        self.box(x - half, y - arm, x - half + width - 1, y + arm, colour)

    def image(self, left, top, rgb):
        """Copy an array of rows, columns and RGB with its top left pixel at left, top"""
        rows, columns = rgb.shape[:2]
        if left < 0 or top < 0 or left + columns > self.width or top + rows > self.height:
            raise DrawError(f"an image of {columns} x {rows} at ({left}, {top}) leaves the picture")
        self.pixels[top:top + rows, left:left + columns] = rgb

    def text(self, x, y, string, colour="#000000", scale=1, align="left", anchor="top"):
        """Write one line; x is its left end, middle or right end, y its cap line, baseline or middle"""
        width = text_width(string, scale)
        if align == "centre":
            x -= width // 2
        elif align == "right":
            x -= width
        elif align != "left":
            raise DrawError(f"unknown alignment {align}")
        if anchor == "baseline":
            y -= 7 * scale
        elif anchor == "middle":
            y -= (7 * scale) // 2
        elif anchor != "top":
            raise DrawError(f"unknown anchor {anchor}")
        rgb = parse_colour(colour)
        for index, character in enumerate(string):
            bitmap = glyph_bitmap(character)
            if scale > 1:
                bitmap = numpy.kron(bitmap, numpy.ones((scale, scale), dtype=bool))
            rows, columns = numpy.nonzero(bitmap)
            rows = rows + int(y)
            columns = columns + int(x) + index * ADVANCE * scale
            inside = (columns >= 0) & (columns < self.width) & (rows >= 0) & (rows < self.height)
            if not inside.all():
                raise DrawError(f"the text {string!r} leaves the picture")
            self.pixels[rows, columns] = rgb

    def write_png(self, path):
        """Write the picture as an 8-bit RGB PNG file"""
        rows = numpy.zeros((self.height, 1 + self.width * 3), dtype=numpy.uint8)
        rows[:, 1:] = self.pixels.reshape(self.height, -1)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(rows.tobytes(), 9)), (b"IEND", b"")):
                handle.write(struct.pack(">I", len(data)) + kind + data)
                handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def text_width(string, scale=1):
    """Width in pixels of a line of text"""
    if not string:
        return 0
    return (len(string) * ADVANCE - (ADVANCE - GLYPH_WIDTH)) * scale


# A sequential colour scale from pale yellow (no drop) through orange and red to near black
SCALE_STOPS = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
SCALE_COLOURS = numpy.array([
    [252, 255, 164],
    [249, 142, 9],
    [188, 55, 84],
    [87, 16, 110],
    [0, 0, 4],
], dtype=float)


def scale_colours(values, low, high):
    """Map values to RGB on the colour scale; NaN gives light grey"""
    values = numpy.asarray(values, dtype=float)
    span = high - low if high > low else 1.0
    missing = numpy.isnan(values)
    fraction = numpy.clip((numpy.where(missing, low, values) - low) / span, 0.0, 1.0)
    rgb = numpy.empty(values.shape + (3,), dtype=numpy.uint8)
    for channel in range(3):
        rgb[..., channel] = numpy.rint(numpy.interp(fraction, SCALE_STOPS, SCALE_COLOURS[:, channel]))
    rgb[missing] = (235, 235, 235)
    return rgb


def nice_ticks(low, high, most=8):
    """Round tick values from low to high, at most the given number of them"""
    if not high > low:
        return [low]
    raw = (high - low) / most
    power = 10.0 ** numpy.floor(numpy.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        step = factor * power
        if (high - low) / step <= most:
            break
    first = numpy.ceil(low / step - 1e-9) * step
    ticks = []
    value = first
    while value <= high + 1e-9 * step:
        ticks.append(round(value, 10))
        value += step
    return ticks


def tick_label(value):
    """A tick value without trailing zeros"""
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


class Axes:
    """A data area of the picture: x grows to the right and y upwards in data units"""

    def __init__(self, canvas, left, top, width, height, x_range, y_range):
        self.canvas = canvas
        self.left, self.top, self.width, self.height = int(left), int(top), int(width), int(height)
        self.x_range = x_range
        self.y_range = y_range

    def x(self, value):
        low, high = self.x_range
        return self.left + (numpy.asarray(value, dtype=float) - low) / (high - low) * (self.width - 1)

    def y(self, value):
        low, high = self.y_range
        return self.top + self.height - 1 - (numpy.asarray(value, dtype=float) - low) / (high - low) * (self.height - 1)

    def box(self, x0, y0, x1, y1, fill=None, outline=None):
        if fill is not None:
            self.canvas.box(self.x(x0), self.y(y1), self.x(x1), self.y(y0), fill)
        if outline is not None:
            self.canvas.frame(self.x(x0), self.y(y1), self.x(x1), self.y(y0), outline)

    def dots(self, xs, ys, size, colour):
        self.canvas.dots(self.x(xs), self.y(ys), size, colour)

    def decorate(self, x_label, y_label, colour="#000000", scale=2):
        """Frame the area, put ticks with values on its left and bottom edges, and name both axes"""
        canvas = self.canvas
        right = self.left + self.width - 1
        bottom = self.top + self.height - 1
        canvas.frame(self.left - 1, self.top - 1, right + 1, bottom + 1, colour)
        for value in nice_ticks(*self.x_range):
            x = int(round(float(self.x(value))))
            canvas.box(x, bottom + 2, x, bottom + 5, colour)
            canvas.text(x, bottom + 8, tick_label(value), colour, scale, align="centre")
        label_width = 0
        for value in nice_ticks(*self.y_range):
            y = int(round(float(self.y(value))))
            canvas.box(self.left - 5, y, self.left - 2, y, colour)
            label = tick_label(value)
            label_width = max(label_width, text_width(label, scale))
            canvas.text(self.left - 8, y, label, colour, scale, align="right", anchor="middle")
        canvas.text(self.left + self.width // 2, bottom + 14 + LINE * scale, x_label, colour, scale, align="centre")
        canvas.text(max(0, self.left - 8 - label_width), self.top - 6 - LINE * scale, y_label, colour, scale)


def colour_bar(canvas, left, top, width, height, low, high, label, colour="#000000", scale=2):
    """A horizontal strip of the colour scale with ticks and a label below it"""
    values = numpy.linspace(low, high, width)
    strip = numpy.repeat(scale_colours(values, low, high)[numpy.newaxis, :, :], height, axis=0)
    canvas.image(left, top, strip)
    canvas.frame(left - 1, top - 1, left + width, top + height, colour)
    for value in nice_ticks(low, high, most=10):
        x = left + int(round((value - low) / (high - low) * (width - 1))) if high > low else left
        canvas.box(x, top + height + 1, x, top + height + 4, colour)
        canvas.text(x, top + height + 7, tick_label(value), colour, scale, align="centre")
    canvas.text(left + width // 2, top + height + 13 + LINE * scale, label, colour, scale, align="centre")
