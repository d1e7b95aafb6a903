import re

from draw_common import InputError, Layout, Picture, blend, layout_parser, read_lef, read_settings, run

MACRO_KINDS = [("fill_buffer.", "fill macro", 0x2f6db5), ("victim_buffer.", "victim macro", 0xd9791f)]
PIN_GROUPS = [("slc_", "slice pins", 0x17928a), ("axi_", "AXI pins", 0x7a3fb0),
              ("ring_", "ring and scan pins", 0x3b9a2d), ("scan_", "ring and scan pins", 0x3b9a2d),
              ("clk", "clock pin", 0xd62020)]
STRAP_LAYERS = ("M8", "M9")


def main():
    parser = layout_parser("draw the floorplan of a placed or routed layout")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["cell_lefs", "macro_lef", "design"], ["*gate_master"])
    masters = read_lef(settings["cell_lefs"].split() + [settings["macro_lef"]])
    layout = Layout(arguments.def_path, masters)
    die_x1, die_y1, die_x2, die_y2 = layout.die

    picture = Picture(die_x1 - 5, die_y1 - 13, die_x2 + 5, die_y2 + 10, arguments.width)
    die = picture.style(0xf6f6f6, frame=0x404040)
    cell_style = picture.style(0xcfd3d8)
    flop_style = picture.style(0x9aa3b0)
    strap_style = picture.style(blend(0xc08a20, 0.6))
    macro_styles = {prefix: picture.style(blend(colour, 0.8), frame=colour, line=2)
                    for prefix, _, colour in MACRO_KINDS}
    other_macro = picture.style(0x909090, frame=0x404040)
    other_pin = picture.style(0x606060)
    group_styles = {}
    for _, label, colour in PIN_GROUPS:
        if label not in group_styles:
            group_styles[label] = picture.style(colour)
    pin_styles = {prefix: group_styles[label] for prefix, label, _ in PIN_GROUPS}
    label_style = picture.style(0xffffff, above=True)

    # die, cells and straps
    picture.rect(die, die_x1, die_y1, die_x2, die_y2)
    clock_gates = {value for name, value in settings.items() if name.endswith("gate_master")}
    for component in layout.components.values():
        master = component.master
        if not master.kind.startswith("CORE") or master.kind == "CORE SPACER":
            continue
        is_flop = master.name not in clock_gates and any(use == "CLOCK" for _, use in master.pins.values())
        picture.rect(flop_style if is_flop else cell_style,
                     component.x1, component.y1, component.x2, component.y2)
    for stripe in layout.stripes:
        # a strap is drawn as a thin line along its centre so that the cells under it stay visible
        if stripe.layer in STRAP_LAYERS:
            centre_x, centre_y = (stripe.x1 + stripe.x2) / 2, (stripe.y1 + stripe.y2) / 2
            if stripe.x2 - stripe.x1 < stripe.y2 - stripe.y1:
                picture.rect(strap_style, centre_x - 0.2, stripe.y1, centre_x + 0.2, stripe.y2)
            else:
                picture.rect(strap_style, stripe.x1, centre_y - 0.2, stripe.x2, centre_y + 0.2)

    # macros
    macros = layout.macros()
    if not macros:
        raise InputError(f"{layout.path} places no macro")
    kinds_seen = set()
    for component in macros:
        prefix = next((prefix for prefix, _, _ in MACRO_KINDS if component.name.startswith(prefix)), None)
        kinds_seen.add(prefix)
        picture.rect(macro_styles.get(prefix, other_macro), component.x1, component.y1, component.x2, component.y2)
        lane = re.search(r"\[(\d+)\\?\]", component.name)
        if lane and prefix:
            tag = ("F" if prefix.startswith("fill") else "V") + lane.group(1)
            picture.text((component.x1 + component.x2) / 2, (component.y1 + component.y2) / 2 - 0.9,
                         tag, 1.8, "center", label_style)

    # pins, drawn outward from their die edge
    reach = 2.0
    groups_seen = set()
    for pin in layout.pins:
        if pin.net in ("VDD", "VSS"):
            continue
        prefix = next((prefix for prefix, _, _ in PIN_GROUPS if pin.name.startswith(prefix)), None)
        style = pin_styles.get(prefix, other_pin)
        groups_seen.add(prefix)
        x1, y1, x2, y2 = pin.x1, pin.y1, pin.x2, pin.y2
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        half, length = (0.07, reach) if prefix != "clk" else (0.6, reach + 1.2)
        if y1 <= die_y1 + 0.01:
            picture.rect(style, centre_x - half, die_y1 - length, centre_x + half, die_y1)
        elif y2 >= die_y2 - 0.01:
            picture.rect(style, centre_x - half, die_y2, centre_x + half, die_y2 + length)
        elif x1 <= die_x1 + 0.01:
            picture.rect(style, die_x1 - length, centre_y - half, die_x1, centre_y + half)
        elif x2 >= die_x2 - 0.01:
            picture.rect(style, die_x2, centre_y - half, die_x2 + length, centre_y + half)
        else:
            raise InputError(f"pin {pin.name} is not on the die edge")
        if prefix == "clk":
            picture.text(centre_x, die_y1 - length - 2.0, "clk", 1.6, "center", style)

    # title and legend
    picture.text(die_x1, die_y2 + reach + 2.5, f"{settings['design']} floorplan, layout {arguments.run}", 3.2)
    picture.text(die_x2, die_y2 + reach + 2.5, f"die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um", 2.4,
                 "right")
    entries = [(macro_styles[prefix], label) for prefix, label, _ in MACRO_KINDS if prefix in kinds_seen]
    if None in kinds_seen:
        entries.append((other_macro, "other macro"))
    entries += [(cell_style, "logic cell"), (flop_style, "flip-flop"), (strap_style, "M8 and M9 power straps")]
    labels = []
    for prefix, label, _ in PIN_GROUPS:
        if prefix in groups_seen and label not in labels:
            labels.append(label)
            entries.append((group_styles[label], label))
    if None in groups_seen:
        entries.append((other_pin, "other pins"))
    picture.legend(entries, die_x1, die_y1 - reach - 8.5, 2.4)
    picture.save(arguments.output)


if __name__ == "__main__":
    run(main)
