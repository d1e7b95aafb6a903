import math

import numpy

from draw_common import InputError, Layout, Picture, VIRIDIS, colour_scale, layout_parser, read_lef, read_settings, run


def spread(grid, origin_x, origin_y, size, x1, y1, x2, y2):
    # adds the area of a rectangle to every bin that it overlaps
    rows, columns = grid.shape
    first_column = max(int(math.floor((x1 - origin_x) / size)), 0)
    last_column = min(int(math.ceil((x2 - origin_x) / size)), columns)
    first_row = max(int(math.floor((y1 - origin_y) / size)), 0)
    last_row = min(int(math.ceil((y2 - origin_y) / size)), rows)
    for row in range(first_row, last_row):
        bottom = origin_y + row * size
        height = min(y2, bottom + size) - max(y1, bottom)
        if height <= 0:
            continue
        edges = origin_x + numpy.arange(first_column, last_column + 1) * size
        widths = numpy.minimum(x2, edges[1:]) - numpy.maximum(x1, edges[:-1])
        grid[row, first_column:last_column] += numpy.clip(widths, 0, None) * height


def main():
    parser = layout_parser("draw the placement density of a layout")
    parser.add_argument("--bin", type=float, default=2.16)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["cell_lefs", "macro_lef", "design"])
    masters = read_lef(settings["cell_lefs"].split() + [settings["macro_lef"]])
    layout = Layout(arguments.def_path, masters)
    if not layout.rows:
        raise InputError(f"{layout.path} has no rows")

    # cell and row area per bin
    size = arguments.bin
    origin_x = min(row[0] for row in layout.rows)
    origin_y = min(row[1] for row in layout.rows)
    columns = math.ceil((max(row[2] for row in layout.rows) - origin_x) / size)
    lines = math.ceil((max(row[3] for row in layout.rows) - origin_y) / size)
    row_area = numpy.zeros((lines, columns))
    cell_area = numpy.zeros((lines, columns))
    for x1, y1, x2, y2 in layout.rows:
        spread(row_area, origin_x, origin_y, size, x1, y1, x2, y2)
    cells = 0
    for component in layout.components.values():
        kind = component.master.kind
        if kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            spread(cell_area, origin_x, origin_y, size, component.x1, component.y1, component.x2, component.y2)
            cells += 1
    if cells == 0:
        raise InputError(f"{layout.path} places no standard cell")
    used = row_area > 1e-6
    density = numpy.zeros_like(row_area)
    density[used] = cell_area[used] / row_area[used]
    overall = cell_area.sum() / row_area.sum()

    # picture
    die_x1, die_y1, die_x2, die_y2 = layout.die
    picture = Picture(die_x1 - 5, die_y1 - 11, die_x2 + 5, die_y2 + 9, arguments.width)
    die = picture.style(0xf0f0f0, frame=0x404040)
    scale = [picture.style(colour) for colour in colour_scale(VIRIDIS, 50)]
    macro_style = picture.style(0xd8d8d8, frame=0x000000, line=2)
    picture.rect(die, die_x1, die_y1, die_x2, die_y2)
    for row in range(lines):
        for column in range(columns):
            if not used[row, column]:
                continue
            level = min(int(density[row, column] * len(scale)), len(scale) - 1)
            x = origin_x + column * size
            y = origin_y + row * size
            picture.rect(scale[level], x, y, x + size, y + size)
    for component in layout.macros():
        picture.rect(macro_style, component.x1, component.y1, component.x2, component.y2)

    picture.text(die_x1, die_y2 + 3.0, f"{settings['design']} placement density, layout {arguments.run}", 3.2)
    picture.text(die_x2, die_y2 + 3.0,
                 f"cell area over row area in bins of {size:g} um, fillers and taps left out, peak "
                 f"{100 * density.max():.0f}%", 2.2, "right")
    end = picture.colour_bar(scale, die_x1 + 6, die_y1 - 7.5, 120, 2.6, ("0", "100%"),
                             [(overall, f"all rows {100 * overall:.1f}%")])
    picture.legend([(macro_style, "macro")], end + 8, die_y1 - 7.5, 2.2)
    picture.save(arguments.output)


if __name__ == "__main__":
    run(main)
