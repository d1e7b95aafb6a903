import math
import tomllib

import numpy

from draw_common import InputError, Layout, Picture, colour_scale, layout_parser, read_lef, read_settings, require_file, run

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
LIMIT_FRACTION = 0.6
DROP_COLOURS = [0x313695, 0x4a90c8, 0x8fd0a0, 0xf5e050, 0xf08030, 0x9e0a1e]


def read_voltages(path, rail):
    require_file(path)
    nodes = {}
    with open(path) as text:
        header = text.readline().strip()
        if header != HEADER:
            raise InputError(f"{path}:1: header is '{header}', not '{HEADER}'")
        for number, line in enumerate(text, 2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{number}: the file ends inside a line, so it is truncated")
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 6")
            instance, terminal, _, x, y, voltage = fields
            if terminal != rail:
                raise InputError(f"{path}:{number}: terminal {terminal} is not on {rail}")
            try:
                nodes[instance] = (float(x), float(y), float(voltage))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable position or voltage")
    if not nodes:
        raise InputError(f"{path} has no voltages")
    return nodes


def main():
    parser = layout_parser("draw the static drop of one rail")
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--rail", required=True)
    parser.add_argument("--nominal", type=float, required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--bin", type=float, default=2.16)
    arguments = parser.parse_args()

    require_file(arguments.limits)
    try:
        with open(arguments.limits, "rb") as limits:
            limit_percent = float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{arguments.limits} gives no [limits] ir_drop_pct ({error})")
    settings = read_settings(arguments.settings, ["cell_lefs", "macro_lef", "design"])
    masters = read_lef(settings["cell_lefs"].split() + [settings["macro_lef"]])
    layout = Layout(arguments.def_path, masters)
    nodes = read_voltages(arguments.voltages, arguments.rail)

    # the file must cover exactly the instances of this layout
    strangers = [name for name in nodes if name not in layout.components]
    if strangers or len(nodes) != len(layout.components):
        raise InputError(f"{arguments.voltages} has {len(nodes)} instances and {layout.path} "
                         f"{len(layout.components)}, {len(strangers)} of them not in the layout "
                         f"(a truncated file, or one from another layout)")

    # worst drop per bin of standard cells, each macro on its own
    die_x1, die_y1, die_x2, die_y2 = layout.die
    size = arguments.bin
    columns = math.ceil((die_x2 - die_x1) / size)
    lines = math.ceil((die_y2 - die_y1) / size)
    worst = numpy.full((lines, columns), -1.0)
    macro_drops = {}
    worst_cell = None
    for name, (x, y, voltage) in nodes.items():
        drop = abs(voltage - arguments.nominal) * 1000
        component = layout.components[name]
        if component.master.kind.startswith("BLOCK"):
            macro_drops[name] = (drop, x, y)
            continue
        column = min(max(int((x - die_x1) / size), 0), columns - 1)
        row = min(max(int((y - die_y1) / size), 0), lines - 1)
        worst[row, column] = max(worst[row, column], drop)
        if worst_cell is None or drop > worst_cell[0]:
            worst_cell = (drop, x, y, name)
    if worst_cell is None:
        raise InputError(f"{arguments.voltages} has no standard cell")
    peak = max([worst_cell[0]] + [drop for drop, _, _ in macro_drops.values()])
    limit = limit_percent / 100 * arguments.supply * 1000
    top = max(peak, limit) * 1.02

    # the limit sits at a fixed point of the colour scale, so red always means over the limit
    def fraction(drop):
        if drop <= limit:
            return LIMIT_FRACTION * drop / limit
        return LIMIT_FRACTION + (1 - LIMIT_FRACTION) * (drop - limit) / (top - limit)

    picture = Picture(die_x1 - 5, die_y1 - 12, die_x2 + 5, die_y2 + 9, arguments.width)
    die = picture.style(0xf0f0f0, frame=0x404040)
    scale = [picture.style(colour) for colour in colour_scale(DROP_COLOURS, 50)]
    outline = picture.style(0, frame=0x000000, hollow=True, line=2, above=True)
    marker_halo = picture.style(0xffffff, above=True)
    marker = picture.style(0x000000, above=True)
    backing = picture.style(0xffffff, frame=0x808080, above=True)

    def colour(drop):
        return scale[min(int(fraction(drop) * len(scale)), len(scale) - 1)]

    picture.rect(die, die_x1, die_y1, die_x2, die_y2)
    for row in range(lines):
        for column in range(columns):
            if worst[row, column] >= 0:
                x = die_x1 + column * size
                y = die_y1 + row * size
                picture.rect(colour(worst[row, column]), x, y, x + size, y + size)
    for component in layout.macros():
        if component.name not in macro_drops:
            raise InputError(f"{arguments.voltages} has no voltage for macro {component.name}")
        picture.rect(colour(macro_drops[component.name][0]), component.x1, component.y1, component.x2, component.y2)
        picture.rect(outline, component.x1, component.y1, component.x2, component.y2)

    # worst node and worst standard cell
    worst_macro = max(macro_drops.items(), key=lambda item: item[1][0]) if macro_drops else None
    worst_points = [(worst_cell[0], worst_cell[1], worst_cell[2], "worst cell")]
    if worst_macro and worst_macro[1][0] >= worst_cell[0]:
        drop, x, y = worst_macro[1]
        worst_points.append((drop, x, y, "worst node"))
    for drop, x, y, label in worst_points:
        for style, width in ((marker_halo, 1.0), (marker, 0.45)):
            picture.line(style, [(x - 1.3, y - 1.3), (x + 1.3, y + 1.3)], width)
            picture.line(style, [(x - 1.3, y + 1.3), (x + 1.3, y - 1.3)], width)
        text = f"{label} {drop:.1f} mV"
        align = "left" if x < (die_x1 + die_x2) / 2 else "right"
        picture.text(x + (2.0 if align == "left" else -2.0), y + 1.3, text, 2.0, align, backing=backing)

    rail = arguments.rail
    picture.text(die_x1, die_y2 + 3.0, f"{settings['design']} static drop on {rail}, "
                 f"sign-off {arguments.signoff_run} on layout {arguments.run}", 3.2)
    summary = (f"worst {peak:.1f} mV ({100 * peak / 1000 / arguments.supply:.2f}%), worst cell "
               f"{worst_cell[0]:.1f} mV ({100 * worst_cell[0] / 1000 / arguments.supply:.2f}%), "
               f"worst per {size:g} um bin")
    picture.text(die_x2, die_y2 + 3.0, summary, 2.2, "right")
    marks = [(fraction(limit), f"limit {limit:.2f} mV ({limit_percent:g}%)")]
    step = 10 ** math.floor(math.log10(limit / 3))
    step *= next(factor for factor in (1, 2, 5, 10) if step * factor >= limit / 4)
    values = [step * count for count in range(1, 100) if step * count < top * 0.95]
    marks += [(fraction(value), f"{value:g}") for value in values
              if abs(fraction(value) - fraction(limit)) > 0.12]
    end = picture.colour_bar(scale, die_x1 + 6, die_y1 - 7.5, 120, 2.6, ("0", f"{top:.1f} mV"), marks)
    picture.text(end + 8, die_y1 - 7.3, "macros are filled with the drop at their own node", 2.2)
    picture.save(arguments.output)


if __name__ == "__main__":
    run(main)
