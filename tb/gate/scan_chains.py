#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


class NetlistError(Exception):
    pass


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for chunk in re.split(r"^\s*endmodule", text, flags=re.M):
            name = CELL_MODULE.search(chunk)
            if not name:
                continue
            pins = set()
            for match in CELL_OUTPUT.finditer(chunk):
                pins.update(pin.strip() for pin in match.group(1).split(","))
            outputs[name.group(1)] = pins
    return outputs


def net_name(tokens, index):
    token = tokens[index]
    name = token[1:] if token.startswith("\\") else token
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return f"{name}[{tokens[index + 2]}]", index + 4
    return name, index + 1


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    if "module" not in tokens:
        raise NetlistError(f"{path}: no module")
    ports = {}
    instances = {}
    index = tokens.index("module")
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    index += 1
    while index < len(tokens) and tokens[index] != "endmodule":
        word = tokens[index]
        if word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            width = None
            names = tokens[index + 1:end]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            if word != "wire":
                for name in names:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = word
                    else:
                        ports[name] = word
            index = end + 1
            continue
        if word == "assign":
            raise NetlistError(f"{path}: assign statements are not expected in a routed netlist")
        cell = word
        name, index = net_name(tokens, index + 1)
        if tokens[index] != "(":
            raise NetlistError(f"{path}: cannot parse instance {name} of {cell}")
        index += 1
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise NetlistError(f"{path}: cannot parse the pins of {name}")
            pin = tokens[index + 1]
            index += 2
            if tokens[index] != "(":
                raise NetlistError(f"{path}: cannot parse pin {pin} of {name}")
            index += 1
            if tokens[index] == ")":
                index += 1
                continue
            if tokens[index] == "{":
                bits = []
                index += 1
                while tokens[index] != "}":
                    if tokens[index] != ",":
                        net, index = net_name(tokens, index)
                        bits.append(net)
                    else:
                        index += 1
                net = bits
                index += 1
            else:
                net, index = net_name(tokens, index)
            if tokens[index] != ")":
                raise NetlistError(f"{path}: cannot parse the net on {name}/{pin}")
            pins[pin] = net
            index += 1
        index += 1
        if tokens[index] != ";":
            raise NetlistError(f"{path}: missing semicolon after {name}")
        index += 1
        instances[name] = (cell, pins)
    if index >= len(tokens):
        raise NetlistError(f"{path}: the module has no end")
    if not instances:
        raise NetlistError(f"{path}: no instances")
    return ports, instances


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


class Netlist:
    def __init__(self, path, model_files):
        self.ports, self.instances = read_netlist(path)
        outputs = cell_outputs(model_files)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
            if model not in outputs:
                raise NetlistError(f"no model for cell {cell} of {name}")
            for pin, nets in pins.items():
                if pin not in outputs[model]:
                    continue
                for net in nets if isinstance(nets, list) else [nets]:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)

    def port_net(self, port):
        if port not in self.ports:
            raise NetlistError(f"no port {port}")
        return port

    def trace(self, net):
        """Follow a net back through buffers and inverters to a flop, a latch or a port."""
        inversions = 0
        buffers = 0
        for _ in range(len(self.instances) + 1):
            if net in self.ports and self.ports[net] == "input":
                return ("port", net), inversions, buffers
            if re.fullmatch(r"\d+'[bB][01xXzZ]+", net):
                raise NetlistError(f"the path is tied to {net}")
            if net not in self.driver:
                raise NetlistError(f"net {net} has no driver")
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            base = base_cell(cell)
            if re.match(r"(BUF|HB)", base):
                net = pins["A"]
                buffers += 1
            elif re.match(r"(CK)?INV", base):
                net = pins["A"]
                inversions += 1
                buffers += 1
            else:
                return (base, name), inversions, buffers
        raise NetlistError(f"net {net} lies on a loop of buffers")


def chains(netlist, count):
    table = []
    member = {}
    for chain in range(count):
        net = netlist.port_net(f"scan_out[{chain}]")
        order = []
        inversions = 0
        buffers = 0
        latches = []
        while True:
            try:
                (kind, name), flips, steps = netlist.trace(net)
            except NetlistError as error:
                place = f" ahead of {order[-1]}" if order else ""
                raise NetlistError(f"chain {chain}{place}: {error}") from None
            inversions += flips
            buffers += steps
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain} starts at {name}")
                break
            cell, pins = netlist.instances[name]
            if kind.startswith("SDF"):
                if name in member:
                    raise NetlistError(f"flop {name} is on chains {member[name]} and {chain}")
                member[name] = chain
                order.append(name)
                inversions += 1
                source, flips, _ = netlist.trace(pins["SE"])
                if source != ("port", "scan_en") or flips % 2:
                    inverted = " inverted" if flips % 2 else ""
                    raise NetlistError(f"flop {name} takes SE from {source[1]}{inverted}, not scan_en")
                net = pins["SI"]
            elif kind.startswith("DLL"):
                latches.append((name, len(order)))
                net = pins["D"]
            else:
                raise NetlistError(f"chain {chain} passes {name} ({cell})")
        order.reverse()
        latches = [(name, len(order) - behind) for name, behind in reversed(latches)]
        table.append({"chain": chain, "flops": order, "inversions": inversions,
                      "buffers": buffers, "latches": latches})
    flops = [name for name, (cell, _) in netlist.instances.items() if base_cell(cell).startswith("SDF")]
    missing = [name for name in flops if name not in member]
    if missing:
        raise NetlistError(f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")
    return table


def write_table(table, path):
    lengths = ", ".join(str(len(row["flops"])) for row in table)
    inverts = ", ".join(str(row["inversions"] % 2) for row in table)
    Path(path).write_text(
        f"localparam int chain_count = {len(table)};\n"
        f"localparam int chain_length [{len(table)}] = '{{{lengths}}};\n"
        f"localparam bit chain_inverts [{len(table)}] = '{{{inverts}}};\n")


def break_chain(source, target, netlist, table, chain):
    flops = table[chain]["flops"]
    flop = flops[len(flops) // 2]
    old = netlist.instances[flop][1]["SI"]
    text = Path(source).read_text()
    written = flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else "\\" + flop
    header = re.search(r"\bSDF\w+\s+" + re.escape(written) + r"\s", text)
    if not header:
        raise NetlistError(f"cannot find flop {flop}")
    start = header.start()
    end = text.index(";", start)
    statement = text[start:end]
    old_pin = re.search(r"\.SI\(\s*\\?" + re.escape(old) + r"\s*\)", statement)
    if not old_pin:
        raise NetlistError(f"cannot find the SI pin of {flop}")
    statement = statement[:old_pin.start()] + ".SI(1'b0)" + statement[old_pin.end():]
    Path(target).write_text(text[:start] + statement + text[end:])
    return flop, len(flops) // 2 + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", help="SystemVerilog include with the chain lengths and parities")
    parser.add_argument("--break-chain", type=int, help="chain whose middle flop gets its SI tied low")
    parser.add_argument("--broken", help="netlist copy with the broken chain")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.models)
        table = chains(netlist, args.chains)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"scan chains: {error}")

    total = 0
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'buffers':>8}  head / tail, latches")
    for row in table:
        flops = row["flops"]
        total += len(flops)
        latch = "".join(f", {name} after flop {position}" for name, position in row["latches"])
        print(f"{row['chain']:5d} {len(flops):6d} {row['inversions']:10d} {row['buffers']:8d}  "
              f"{flops[0]} / {flops[-1]}{latch}")
    print(f"scan flops on chains: {total}")

    if args.table:
        write_table(table, args.table)
    if args.break_chain is not None:
        if not args.broken:
            sys.exit("scan chains: --break-chain needs --broken")
        try:
            flop, position = break_chain(args.netlist, args.broken, netlist, table, args.break_chain)
        except (NetlistError, ValueError, IndexError) as error:
            sys.exit(f"scan chains: {error}")
        print(f"chain {args.break_chain} broken at flop {position} of {len(table[args.break_chain]['flops'])} "
              f"({flop}): SI tied low")


if __name__ == "__main__":
    main()
