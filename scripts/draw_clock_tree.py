import re

from draw_common import InputError, Layout, Picture, layout_parser, read_lef, read_settings, run

TRUNK_COLOURS = [0xd62728, 0xff7f0e, 0xc9a600, 0x2ca02c, 0x00a0a0]
LEAF_COLOURS = [0x2050c0, 0x8a5cc0, 0xd080b0, 0xb89470, 0x98b4d4, 0xa8c890, 0xc8c8c8]
RING_COLOUR = 0xe6007e
TRUNK = re.compile(r"clock_(root|branch_\d+|spine_\d+|tap_\d+)$")
MACRO_CHAIN = re.compile(r"_clock(_\d+)?$")
MARKER_SIZES = {"trunk": 1.3, "leaf": 0.55, "chain": 0.65, "gate": 0.9}


def marker(picture, style, kind, x, y, size):
    if kind == "gate":
        picture.polygon(style, [(x - size, y - size), (x + size, y - size), (x, y + size)])
    elif kind == "chain":
        picture.polygon(style, [(x - size, y), (x, y - size), (x + size, y), (x, y + size)])
    else:
        picture.rect(style, x - size, y - size, x + size, y + size)


def kind_of(name, master, clock_gates):
    if TRUNK.match(name):
        return "trunk"
    if master.name in clock_gates:
        return "gate"
    if MACRO_CHAIN.search(name):
        return "chain"
    return "leaf"


def through_pin(master, pin, clock_gates):
    # buffers and inverters pass the clock on, and so does a clock gate from its clock input
    outputs = master.signal_pins("OUTPUT")
    if master.name in clock_gates:
        return outputs[0] if master.pins[pin][1] == "CLOCK" and len(outputs) == 1 else None
    inputs = master.signal_pins("INPUT")
    if len(inputs) == 1 and len(outputs) == 1 and master.kind == "CORE":
        return outputs[0]
    return None


def trace(layout, port, clock_gates):
    driven = {}
    for net, pins in layout.connections.items():
        for instance, pin in pins:
            driven[(instance, pin)] = net
    start = [net for net, pins in layout.connections.items() if ("PIN", port) in pins]
    if len(start) != 1:
        raise InputError(f"{layout.path}: port {port} is on {len(start)} nets")
    levels = {start[0]: 0}
    drivers = {}
    sinks = []
    queue = [start[0]]
    while queue:
        net = queue.pop(0)
        for instance, pin in layout.connections[net]:
            if instance == "PIN":
                continue
            component = layout.components.get(instance)
            if component is None:
                raise InputError(f"{layout.path}: net {net} reaches {instance}, which is not a component")
            if component.master.pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                continue
            output = through_pin(component.master, pin, clock_gates)
            if output is None:
                sinks.append((component, pin))
                continue
            next_net = driven.get((instance, output))
            if next_net is None or next_net in levels:
                continue
            levels[next_net] = levels[net] + 1
            drivers[next_net] = component
            queue.append(next_net)
    return levels, drivers, sinks


def main():
    parser = layout_parser("draw the clock tree of a routed layout")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["cell_lefs", "macro_lef", "clock_gate_master", "design",
                                                  "core_clock_port", "ring_clock_port"], ["*gate_master"])
    clock_gates = {value for name, value in settings.items() if name.endswith("gate_master")}
    masters = read_lef(settings["cell_lefs"].split() + [settings["macro_lef"]])
    for clock_gate in clock_gates:
        if clock_gate not in masters:
            raise InputError(f"the clock gate {clock_gate} is in no LEF")

    # the routed ECO stage may take a gate to another threshold of the same cell
    gate_cells = {re.sub(r"_(R|L|SL)$", "", clock_gate) for clock_gate in clock_gates}
    clock_gates |= {name for name in masters if re.sub(r"_(R|L|SL)$", "", name) in gate_cells}
    layout = Layout(arguments.def_path, masters, nets=True)

    # clock nets by level
    core_levels, core_drivers, core_sinks = trace(layout, settings["core_clock_port"], clock_gates)
    ring_levels, ring_drivers, ring_sinks = trace(layout, settings["ring_clock_port"], clock_gates)
    if len(core_levels) < 2:
        raise InputError(f"{settings['core_clock_port']} drives no clock buffer")
    layout.read_routes(list(core_levels) + list(ring_levels))
    unrouted = [net for net in list(core_levels) + list(ring_levels) if not layout.routes.get(net)]
    if unrouted:
        raise InputError(f"{len(unrouted)} clock nets have no route, {unrouted[0]} among them")

    die_x1, die_y1, die_x2, die_y2 = layout.die
    picture = Picture(die_x1 - 5, die_y1 - 16, die_x2 + 5, die_y2 + 9, arguments.width)
    die = picture.style(0xfafafa, frame=0x606060)
    macro_style = picture.style(0xe4e4e4, frame=0xa0a0a0)
    deepest = max(core_levels.values())
    trunk_levels = 1 + max((level for net, level in core_levels.items()
                            if net in core_drivers and TRUNK.match(core_drivers[net].name)), default=0)
    colours = TRUNK_COLOURS[:trunk_levels] + LEAF_COLOURS
    level_styles = [picture.style(colours[min(level, len(colours) - 1)]) for level in range(deepest + 1)]
    ring_style = picture.style(RING_COLOUR)
    marker_styles = {"leaf": picture.style(0xffffff, frame=0x202020),
                     "chain": picture.style(0x202020),
                     "gate": picture.style(0xffffff, frame=0xb00000, line=2),
                     "trunk": picture.style(0x000000, frame=0x000000)}
    label_backing = picture.style(0xffffff, frame=0x808080, above=True)

    picture.rect(die, die_x1, die_y1, die_x2, die_y2)
    for component in layout.macros():
        picture.rect(macro_style, component.x1, component.y1, component.x2, component.y2)

    # wires, the deepest level below
    for net in sorted(core_levels, key=lambda net: -core_levels[net]):
        level = core_levels[net]
        width = 0.6 if level < trunk_levels else 0.3
        for _, x1, y1, x2, y2 in layout.routes.get(net, ()):
            picture.line(level_styles[level], [(x1, y1), (x2, y2)], width)
    for net in ring_levels:
        for _, x1, y1, x2, y2 in layout.routes.get(net, ()):
            picture.line(ring_style, [(x1, y1), (x2, y2)], 0.3)

    # buffers and gates
    counts = {"trunk": 0, "leaf": 0, "chain": 0, "gate": 0}
    for drivers in (core_drivers, ring_drivers):
        for component in drivers.values():
            kind = kind_of(component.name, component.master, clock_gates)
            counts[kind] += 1
            x = (component.x1 + component.x2) / 2
            y = (component.y1 + component.y2) / 2
            marker(picture, marker_styles[kind], kind, x, y, MARKER_SIZES[kind])
            if kind == "trunk":
                picture.text(x, y + MARKER_SIZES[kind] + 0.8, component.name.replace("clock_", "").replace("_", " "),
                             1.5, "center", backing=label_backing)

    # title and legend
    registers = sum(1 for component, _ in core_sinks if component.master.kind == "CORE")
    macro_pins = sum(1 for component, _ in core_sinks if component.master.kind.startswith("BLOCK"))
    picture.text(die_x1, die_y2 + 3.0, f"{settings['design']} clock tree, layout {arguments.run}", 3.2)
    summary = (f"{settings['core_clock_port']}: {registers:,} register and {macro_pins} SRAM clock pins, "
               f"{settings['ring_clock_port']}: {len(ring_sinks)} register clock pins")
    picture.text(die_x2, die_y2 + 3.0, summary, 2.2, "right")
    entries = []
    for level in range(deepest + 1):
        names = {TRUNK.match(component.name).group(1).split("_")[0]
                 for net, component in core_drivers.items()
                 if core_levels[net] == level and TRUNK.match(component.name)}
        if level == 0:
            label = settings["core_clock_port"]
        elif len(names) == 1:
            label = names.pop()
        else:
            label = f"level {level}"
        entries.append((level_styles[level], label))
    entries.append((ring_style, settings["ring_clock_port"]))
    picture.legend(entries, die_x1, die_y1 - 6.5, 2.2)
    x = die_x1
    y = die_y1 - 12.0
    for kind, label in (("trunk", "trunk buffer"), ("leaf", "leaf buffer"), ("chain", "macro clock buffer"),
                        ("gate", "clock gate")):
        marker(picture, marker_styles[kind], kind, x + 1.0, y + 1.1, 1.0)
        x += 3.2
        x += picture.text(x, y, f"{label} ({counts[kind]})", 2.2) + 4.0
    picture.legend([(macro_style, "macro")], x, y, 2.2)
    picture.save(arguments.output)


if __name__ == "__main__":
    run(main)
