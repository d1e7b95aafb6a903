import re

from draw_common import InputError, Layout, Picture, blend, layout_parser, read_lef, read_settings, require_file, run

KINDS = [("logic", "patch logic", 0xd62728),
         ("flop", "patch flop", 0x1f3fbf),
         ("load", "load buffer", 0xb01eb0),
         ("repair", "repair buffer", 0xff8c00),
         ("hold", "hold buffer", 0x17a34a),
         ("removed", "removed cell at its released place", 0x00838f)]
# later kinds are drawn over earlier ones
DRAW_ORDER = ["removed", "hold", "repair", "logic", "load", "flop"]
MACRO_KINDS = [("fill_buffer.", "F"), ("victim_buffer.", "V")]


def read_names(path):
    # the list is written in one piece, so a last line without its newline means it was cut short
    require_file(path)
    with open(path) as text:
        content = text.read()
    if not content.endswith("\n"):
        raise InputError(f"{path} does not end with a newline, so it is truncated")
    names = content.split()
    if not names:
        raise InputError(f"{path} names no cell")
    return set(names)


def unescaped(name):
    return name.replace("\\", "")


def placed_cells(layout):
    # the finishing stage places fillers anew, so fillers and taps are left out
    return {unescaped(name): component for name, component in layout.components.items()
            if component.master.kind.startswith("CORE")
            and component.master.kind not in ("CORE SPACER", "CORE WELLTAP")}


def main():
    parser = layout_parser("draw the cells that an ECO added to a released layout, and those it removed")
    parser.set_defaults(settings="eco/eco1_settings.tcl")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--released-run", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["cell_lefs", "macro_lef", "design", "eco_prefix"],
                             ["*gate_master"])
    masters = read_lef(settings["cell_lefs"].split() + [settings["macro_lef"]])
    placed_names = {unescaped(name) for name in read_names(arguments.cells)}
    layout = Layout(arguments.def_path, masters)
    released = Layout(arguments.released_def, masters)
    if layout.die != released.die:
        raise InputError(f"{layout.path} and {released.path} have different die areas")

    # cells by kind
    cells = placed_cells(layout)
    released_cells = placed_cells(released)
    missing = sorted(placed_names - set(cells))
    if missing:
        raise InputError(f"{layout.path} lacks {len(missing)} cells of {arguments.cells}, {missing[0]} among them, "
                         f"so the two come from different runs")
    prefix = settings["eco_prefix"] + "_"
    unlisted = sorted(name for name in cells if name.startswith(prefix) and name not in placed_names)
    if unlisted:
        raise InputError(f"{arguments.cells} lacks {len(unlisted)} cells of {layout.path}, {unlisted[0]} among "
                         f"them, so it is truncated or from another run")
    clock_gates = {value for name, value in settings.items() if name.endswith("gate_master")}
    marked = {kind: [] for kind, _, _ in KINDS}
    for name, component in cells.items():
        master = component.master
        if name in placed_names:
            if name.startswith(prefix + "load_"):
                kind = "load"
            elif master.name not in clock_gates and any(use == "CLOCK" for _, use in master.pins.values()):
                kind = "flop"
            else:
                kind = "logic"
        elif name not in released_cells:
            kind = "hold" if name.startswith("hold") else "repair"
        else:
            continue
        marked[kind].append(component)
    marked["removed"] = [component for name, component in released_cells.items() if name not in cells]
    if not any(marked[kind] for kind in ("logic", "flop")):
        raise InputError(f"{layout.path} holds no patch cell")

    die_x1, die_y1, die_x2, die_y2 = layout.die
    picture = Picture(die_x1 - 5, die_y1 - 10, die_x2 + 5, die_y2 + 8, arguments.width)
    die = picture.style(0xf7f7f7, frame=0x404040)
    cell_style = picture.style(0xdde0e4)
    macro_style = picture.style(0xeeeeee, frame=0x505050, line=2)
    label_style = picture.style(0x808080)
    colours = {kind: colour for kind, _, colour in KINDS}
    kind_styles = {}
    for kind in DRAW_ORDER:
        colour = colours[kind]
        if kind == "removed":
            kind_styles[kind] = picture.style(blend(colour, 0.15), frame=colour, line=2)
        else:
            kind_styles[kind] = picture.style(colour, frame=blend(colour, 0.6, 0x000000))

    # die, released cells and macros
    picture.rect(die, die_x1, die_y1, die_x2, die_y2)
    for component in cells.values():
        picture.rect(cell_style, component.x1, component.y1, component.x2, component.y2)
    macros = layout.macros()
    if not macros:
        raise InputError(f"{layout.path} places no macro")
    for component in macros:
        picture.rect(macro_style, component.x1, component.y1, component.x2, component.y2)
        tag = next((tag for prefix, tag in MACRO_KINDS if component.name.startswith(prefix)), None)
        lane = re.search(r"\[(\d+)\\?\]", component.name)
        if tag and lane:
            picture.text((component.x1 + component.x2) / 2, (component.y1 + component.y2) / 2 - 0.9,
                         tag + lane.group(1), 1.8, "center", label_style)

    # changed cells, each at least a few pixels across
    pixel = (picture.box.right - picture.box.left) / picture.width
    half = 2.5 * pixel
    for kind in DRAW_ORDER:
        for component in marked[kind]:
            centre_x, centre_y = (component.x1 + component.x2) / 2, (component.y1 + component.y2) / 2
            half_x = max(half, (component.x2 - component.x1) / 2)
            half_y = max(half, (component.y2 - component.y1) / 2)
            picture.rect(kind_styles[kind], centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)

    # title and legend
    added = sum(len(marked[kind]) for kind, _, _ in KINDS if kind != "removed")
    picture.text(die_x1, die_y2 + 3.0,
                 f"{settings['design']} ECO, layout {arguments.run} on released layout {arguments.released_run}", 3.2)
    picture.text(die_x2, die_y2 + 3.0, f"{added:,} cells added and {len(marked['removed']):,} removed, "
                 f"{len(cells):,} cells besides fillers and taps", 2.2, "right")
    entries = [(kind_styles[kind], f"{label} ({len(marked[kind])})") for kind, label, _ in KINDS]
    entries += [(cell_style, "other cell"), (macro_style, "macro")]
    picture.legend(entries, die_x1, die_y1 - 6.5, 2.2)
    picture.save(arguments.output)


if __name__ == "__main__":
    run(main)
