import argparse
import os
import struct
import subprocess
import sys
import zlib

import klayout.db as db
import klayout.lay as lay


def layout_parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--run", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--output", required=True)
    return parser


class InputError(Exception):
    pass


def run(main):
    try:
        main()
    except InputError as error:
        print(f"{os.path.basename(sys.argv[0])}: error: {error}", file=sys.stderr)
        sys.exit(1)


def require_file(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path} is empty")


# flow settings

def read_settings(path, names, patterns=()):
    # names must be set, while a pattern may match any number of variables
    require_file(path)
    script = f"source {{{path}}}\n"
    for name in names:
        script += f"puts [list {name} ${name}]\n"
    for pattern in patterns:
        script += f"foreach name [info vars {pattern}] {{ puts [list $name [set $name]] }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"{path} does not source: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    return settings


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [name for name, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lef(paths):
    masters = {}
    for path in paths:
        require_file(path)
        master = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword in ("MACRO", "SITE") and master is None:
                    master = Master(words[1])
                    master.kind = "SITE" if keyword == "SITE" else ""
                    pin = None
                elif master is None:
                    continue
                elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                    if master.width is None:
                        raise InputError(f"{path}:{number}: {master.name} has no SIZE")
                    masters[master.name] = master
                    master = None
                elif keyword == "CLASS" and pin is None and master.kind != "SITE":
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "SIZE":
                    try:
                        master.width = float(words[1])
                        master.height = float(words[3])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: unreadable SIZE")
                elif keyword == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif keyword == "DIRECTION" and pin is not None:
                    master.pins[pin][0] = words[1]
                elif keyword == "USE" and pin is not None:
                    master.pins[pin][1] = words[1]
        if master is not None:
            raise InputError(f"{path} ends inside MACRO {master.name}")
    return masters


# layout

SWAPPED = {"E", "W", "FE", "FW"}


def orient_rect(orient, x1, y1, x2, y2):
    # rotation and mirroring of a pin shape about its placement point
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in transforms:
        raise InputError(f"unknown orientation {orient}")
    ax, ay = transforms[orient](x1, y1)
    bx, by = transforms[orient](x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


class Component:
    __slots__ = ("name", "master", "x1", "y1", "x2", "y2")

    def __init__(self, name, master, x1, y1, x2, y2):
        self.name = name
        self.master = master
        self.x1 = x1
        self.y1 = y1
        self.x2 = x2
        self.y2 = y2


class Pin:
    __slots__ = ("name", "net", "direction", "layer", "x1", "y1", "x2", "y2")


class Stripe:
    __slots__ = ("net", "layer", "x1", "y1", "x2", "y2")


def statements(lines, path, end):
    # yields the words of each statement of a DEF section, up to the section's END line
    words = []
    for number, line in lines:
        if line.startswith("END ") and line.split()[:2] == ["END", end]:
            if words:
                raise InputError(f"{path}:{number}: {end} section ends inside a statement")
            return
        for word in line.split():
            if word == ";":
                yield number, words
                words = []
            else:
                words.append(word)
    raise InputError(f"{path} ends inside its {end} section")


def point(words, index, path, number):
    try:
        return float(words[index]), float(words[index + 1])
    except (IndexError, ValueError):
        raise InputError(f"{path}:{number}: unreadable point")


class Layout:
    def __init__(self, path, masters, nets=False):
        require_file(path)
        self.path = path
        self.masters = masters
        self.dbu = None
        self.die = None
        self.components = {}
        self.rows = []
        self.pins = []
        self.stripes = []
        self.connections = {}
        self.routes = {}
        with open(path, "rb") as text:
            text.seek(max(os.path.getsize(path) - 200, 0))
            if b"END DESIGN" not in text.read():
                raise InputError(f"{path} does not end with END DESIGN, so it is truncated")
        self.read(nets)

    def read(self, nets):
        sections = {"COMPONENTS": self.read_components, "PINS": self.read_pins,
                    "SPECIALNETS": self.read_stripes}
        if nets:
            sections["NETS"] = lambda lines, count: self.read_nets(lines, count, set())
        pending = set(sections)
        with open(self.path) as text:
            lines = enumerate(text, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    if self.dbu is None:
                        raise InputError(f"{self.path}:{number}: DIEAREA before UNITS")
                    x1, y1 = point(words, 2, self.path, number)
                    x2, y2 = point(words, 6, self.path, number)
                    self.die = (x1 / self.dbu, y1 / self.dbu, x2 / self.dbu, y2 / self.dbu)
                elif words[0] == "ROW":
                    self.add_row(words, number)
                elif words[0] in sections:
                    try:
                        count = int(words[1])
                    except (IndexError, ValueError):
                        raise InputError(f"{self.path}:{number}: {words[0]} has no count")
                    if self.dbu is None or self.die is None:
                        raise InputError(f"{self.path}: no UNITS or DIEAREA before {words[0]}")
                    sections[words[0]](lines, count)
                    pending.discard(words[0])
                    if not pending:
                        return
        raise InputError(f"{self.path} has no {' or '.join(sorted(pending))} section")

    def add_row(self, words, number):
        site = self.masters.get(words[2])
        if site is None or site.kind != "SITE":
            raise InputError(f"{self.path}:{number}: row of site {words[2]}, which no LEF defines")
        try:
            x, y = float(words[3]) / self.dbu, float(words[4]) / self.dbu
            columns, lines = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / self.dbu, float(words[12]) / self.dbu
        except (IndexError, ValueError):
            raise InputError(f"{self.path}:{number}: unreadable row")
        width = step_x * (columns - 1) + site.width if columns > 1 else site.width
        height = step_y * (lines - 1) + site.height if lines > 1 else site.height
        self.rows.append((x, y, x + width, y + height))

    def read_routes(self, names):
        with open(self.path) as text:
            lines = enumerate(text, 1)
            for number, line in lines:
                if line.startswith("NETS "):
                    self.read_nets(lines, int(line.split()[1]), set(names))
                    return
        raise InputError(f"{self.path} has no NETS section")

    def read_components(self, lines, count):
        for number, words in statements(lines, self.path, "COMPONENTS"):
            if len(words) < 3 or words[0] != "-":
                raise InputError(f"{self.path}:{number}: unreadable component")
            name, master_name = words[1], words[2]
            master = self.masters.get(master_name)
            if master is None:
                raise InputError(f"{self.path}:{number}: {name} is a {master_name}, which no LEF defines")
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    index = words.index(status)
                    x, y = point(words, index + 2, self.path, number)
                    orient = words[index + 5]
                    break
            else:
                raise InputError(f"{self.path}:{number}: {name} is not placed")
            width, height = master.width, master.height
            if orient in SWAPPED:
                width, height = height, width
            x, y = x / self.dbu, y / self.dbu
            self.components[name] = Component(name, master, x, y, x + width, y + height)
        if len(self.components) != count:
            raise InputError(f"{self.path}: {len(self.components)} components read, {count} declared")

    def read_pins(self, lines, count):
        read = 0
        for number, words in statements(lines, self.path, "PINS"):
            read += 1
            if len(words) < 2 or words[0] != "-":
                raise InputError(f"{self.path}:{number}: unreadable pin")
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            shapes = []
            placement = None
            placed = 0
            index = 0
            while index < len(words):
                word = words[index]
                if word == "LAYER":
                    layer = words[index + 1]
                    start = index + 2
                    if words[start] == "MASK" or words[start] == "SPACING" or words[start] == "DESIGNRULEWIDTH":
                        start += 2
                    x1, y1 = point(words, start + 1, self.path, number)
                    x2, y2 = point(words, start + 5, self.path, number)
                    shapes.append((layer, x1, y1, x2, y2))
                    index = start + 8
                    continue
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = point(words, index + 2, self.path, number)
                    placement = (x, y, words[index + 5])
                    for layer, x1, y1, x2, y2 in shapes:
                        self.add_pin(name, net, direction, layer, placement, x1, y1, x2, y2)
                        placed += 1
                    shapes = []
                    index += 6
                    continue
                index += 1
            if placed == 0:
                raise InputError(f"{self.path}:{number}: pin {name} has no placed rectangle")
        if read != count:
            raise InputError(f"{self.path}: {read} pins read, {count} declared")

    def add_pin(self, name, net, direction, layer, placement, x1, y1, x2, y2):
        x, y, orient = placement
        x1, y1, x2, y2 = orient_rect(orient, x1, y1, x2, y2)
        pin = Pin()
        pin.name, pin.net, pin.direction, pin.layer = name, net, direction, layer
        pin.x1, pin.y1 = (x + x1) / self.dbu, (y + y1) / self.dbu
        pin.x2, pin.y2 = (x + x2) / self.dbu, (y + y2) / self.dbu
        self.pins.append(pin)

    def read_stripes(self, lines, count):
        read = 0
        for number, words in statements(lines, self.path, "SPECIALNETS"):
            read += 1
            net = words[1]
            index = 0
            while index < len(words):
                if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                    index += 1
                    continue
                layer = words[index + 1]
                try:
                    width = float(words[index + 2])
                except (IndexError, ValueError):
                    raise InputError(f"{self.path}:{number}: unreadable special wire")
                index += 3
                points = []
                while index < len(words) and words[index] not in ("NEW", ";"):
                    if words[index] == "(":
                        try:
                            x = float(words[index + 1]) if words[index + 1] != "*" else points[-1][0]
                            y = float(words[index + 2]) if words[index + 2] != "*" else points[-1][1]
                            index += 4 if words[index + 3] == ")" else 5
                        except (IndexError, ValueError):
                            raise InputError(f"{self.path}:{number}: unreadable special wire point")
                        points.append((x, y))
                    else:
                        index += 1
                if width > 0 and len(points) == 2:
                    (xa, ya), (xb, yb) = points
                    half = width / 2
                    stripe = Stripe()
                    stripe.net, stripe.layer = net, layer
                    stripe.x1, stripe.y1 = (min(xa, xb) - half) / self.dbu, (min(ya, yb) - half) / self.dbu
                    stripe.x2, stripe.y2 = (max(xa, xb) + half) / self.dbu, (max(ya, yb) + half) / self.dbu
                    self.stripes.append(stripe)
        if read != count:
            raise InputError(f"{self.path}: {read} special nets read, {count} declared")

    def read_nets(self, lines, count, routes):
        read = 0
        for number, words in statements(lines, self.path, "NETS"):
            read += 1
            if len(words) < 2 or words[0] != "-":
                raise InputError(f"{self.path}:{number}: unreadable net")
            name = words[1]
            pins = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 3] != ")":
                    raise InputError(f"{self.path}:{number}: unreadable connection of {name}")
                pins.append((words[index + 1], words[index + 2]))
                index += 4
            self.connections[name] = pins
            if name in routes:
                self.routes[name] = self.route_segments(words[index:], number)
        if read != count:
            raise InputError(f"{self.path}: {read} nets read, {count} declared")

    def route_segments(self, words, number):
        segments = []
        index = 0
        layer = None
        previous = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = words[index + 1]
                previous = None
                index += 2
            elif word == "(":
                try:
                    x = float(words[index + 1]) if words[index + 1] != "*" else previous[0]
                    y = float(words[index + 2]) if words[index + 2] != "*" else previous[1]
                    index += 4 if words[index + 3] == ")" else 5
                except (IndexError, TypeError, ValueError):
                    raise InputError(f"{self.path}:{number}: unreadable route point")
                if previous is not None and (x, y) != previous:
                    segments.append((layer, previous[0] / self.dbu, previous[1] / self.dbu,
                                     x / self.dbu, y / self.dbu))
                previous = (x, y)
            elif word in ("RECT", "VIRTUAL"):
                # a patch or virtual point leaves the wire's point chain alone
                index += 7 if word == "RECT" else 5
            elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                index += 2
            elif word == "+":
                index += 1
                if index < len(words) and words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                    index += 1
            else:
                index += 1
        return segments

    def macros(self):
        return [component for component in self.components.values() if component.master.kind.startswith("BLOCK")]


# pictures

class Picture:
    def __init__(self, x1, y1, x2, y2, width):
        self.box = db.DBox(x1, y1, x2, y2)
        self.width = width
        self.height = round(width * (y2 - y1) / (x2 - x1))
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        # text lies over everything else
        self.ink = self.style(0x202020, above=2)

    def style(self, fill, frame=None, hollow=False, line=1, above=False):
        # dither pattern 0 is solid and 1 hollow
        number = len(self.styles) + 1
        self.styles.append((int(above), number, fill, fill if frame is None else frame, int(hollow), line))
        return self.layout.layer(number, 0)

    def rect(self, style, x1, y1, x2, y2):
        self.cell.shapes(style).insert(db.DBox(x1, y1, x2, y2))

    def line(self, style, points, width):
        self.cell.shapes(style).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def polygon(self, style, points):
        self.cell.shapes(style).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def text(self, x, y, string, height, align="left", style=None, backing=None):
        # the default font has capitals only, 0.7 units tall at unit magnification
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        width = region.bbox().width() * self.layout.dbu
        if align == "center":
            x -= width / 2
        elif align == "right":
            x -= width
        shift = db.Trans(round(x / self.layout.dbu), round(y / self.layout.dbu))
        self.cell.shapes(self.ink if style is None else style).insert(region.transformed(shift))
        if backing is not None:
            margin = height * 0.2
            self.rect(backing, x - margin, y - margin, x + width + margin, y + height + margin)
        return width

    def legend(self, entries, x, y, height, gap=4.0):
        for style, label in entries:
            self.rect(style, x, y, x + height * 1.6, y + height)
            x += height * 2.2
            x += self.text(x, y, label, height) + gap
        return x

    def colour_bar(self, styles, x, y, length, height, ends, marks=()):
        # marks are (fraction of the bar, label) pairs, below the bar
        step = length / len(styles)
        for index, style in enumerate(styles):
            self.rect(style, x + index * step, y, x + (index + 1) * step + step * 0.05, y + height)
        frame = self.style(0, hollow=True, above=True)
        self.rect(frame, x, y, x + length, y + height)
        text_height = height * 0.8
        self.text(x - 1.0, y + (height - text_height) / 2, ends[0], text_height, "right")
        end = x + length + 1.0
        end += self.text(end, y + (height - text_height) / 2, ends[1], text_height)
        for fraction, label in marks:
            position = x + length * fraction
            self.rect(self.ink, position - 0.15, y - 0.8, position + 0.15, y + height + 0.8)
            self.text(position, y - 0.8 - text_height * 1.2, label, text_height * 0.9, "center")
        return end

    def save(self, path):
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("grid-show-ruler", "false"), ("text-visible", "false")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        for above, number, fill, frame, pattern, line in sorted(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image_with_options(path, self.width, self.height, 0, 3, 0, self.box, False)
        note_generator(path)


def note_generator(path):
    # a text chunk ahead of the image end names the script that drew the picture
    with open(path, "rb") as png:
        image = png.read()
    if not image.startswith(b"\x89PNG") or not image.endswith(b"IEND\xaeB`\x82"):
        raise InputError(f"{path} was not written as a PNG")
    text = b"Software\0" + " ".join([os.path.join("scripts", os.path.basename(sys.argv[0]))]
                                      + sys.argv[1:]).encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    with open(path, "wb") as png:
        png.write(image[:-12] + chunk + image[-12:])


def blend(colour, weight, base=0xffffff):
    channels = []
    for shift in (16, 8, 0):
        top = (colour >> shift) & 0xff
        bottom = (base >> shift) & 0xff
        channels.append(round(bottom + (top - bottom) * weight))
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def colour_scale(anchors, count):
    colours = []
    for step in range(count):
        position = step / (count - 1) * (len(anchors) - 1)
        index = min(int(position), len(anchors) - 2)
        colours.append(blend(anchors[index + 1], position - index, anchors[index]))
    return colours


VIRIDIS = [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b, 0xfde725]
