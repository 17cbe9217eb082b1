#!/usr/bin/env python3
"""Netlist patch of the degraded notice for grade 1200's routed top."""
import argparse
import re
import sys

FLOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"

# The stage's inputs and outputs on the routed top. A register's output is its QN, so the stage takes the
# inverted values; an old D net is the one on the register's D pin before the stage is put in front of it.
FILE = "u_register_file."
RING = "u_ring_node."
RESET = "u_reset_main.top_stage$_SDFF_PP0_"

# The main reset's stage of the top's units drives a large tree, so the new cells read it through a buffer
# of their own.
RESET_BUFFER = ("degraded_reset_buffer", "BUFx2_ASAP7_75t_R", "degraded_reset_n")


def register(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def stage_connections(flop_names):
    def flop(prefix, field):
        matches = [n for n in flop_names if n.startswith(prefix + field + "$")]
        if len(matches) != 1:
            sys.exit(f"degraded_patch: {len(matches)} registers named {prefix}{field}")
        return matches[0]

    pins = {
        "access_valid_n": ("pin", flop(RING, "access_valid"), "QN"),
        "access_write_n": ("pin", flop(RING, "access_write"), "QN"),
        "irq_degraded_n": ("pin", flop(FILE, "irq_degraded"), "QN"),
        "irq_degraded_enable_n": ("pin", flop(FILE, "irq_degraded_enable"), "QN"),
        "reset_n_n": ("pin", RESET, "QN"),
        "read_data_3_old": ("pin", flop(FILE, "read_data[3]"), "D"),
        "fault_irq_old": ("pin", flop(FILE, "fault_irq"), "D"),
    }
    for bit in range(12):
        pins[f"access_addr_n[{bit}]"] = ("pin", flop(RING, f"access_addr[{bit}]"), "QN")
    for p in range(8):
        pins[f"degraded_n[{p}]"] = ("pin", flop(FILE, f"degraded[{p}]"), "QN")
        pins[f"read_data_degraded_old[{p}]"] = ("pin", flop(FILE, f"read_data[{8 + p}]"), "D")
    outputs = {"read_data_3_new": (flop(FILE, "read_data[3]"), "D"), "fault_irq_new": (flop(FILE, "fault_irq"), "D")}
    for p in range(8):
        outputs[f"read_data_degraded_new[{p}]"] = (flop(FILE, f"read_data[{8 + p}]"), "D")
    return pins, outputs


# NETLIST
def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
    return directions


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            if statement.startswith("assign"):
                sys.exit(f"degraded_patch: {path} has an assign, which the patch can't follow")
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"degraded_patch: can't read '{statement[:80]}' in {path}")
        master, name, ports = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            net = net.strip()
            pins[pin] = net[1:] if net.startswith("\\") else net
        cells[name] = (master, pins)
    return cells


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


# CONES
def new_logic(new, old, directions):
    drivers = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (name, pin)
    added_flops = sorted(n for n, (m, _) in new.items() if is_flop(m) and n not in old)
    if not added_flops:
        sys.exit("degraded_patch: the new netlist adds no register")
    cells = []
    seen = set()
    sources = {}

    def visit(net):
        if net in sources or net in seen:
            return
        if net.startswith(("1'b", "1'h")):
            sys.exit(f"degraded_patch: a cone reaches the constant {net}")
        if net not in drivers:
            sys.exit(f"degraded_patch: a cone reaches {net}, which no cell drives")
        name, pin = drivers[net]
        master, pins = new[name]
        if is_flop(master):
            if name not in old and name not in added_flops:
                sys.exit(f"degraded_patch: {name} is neither old nor added")
            sources[net] = (name, pin)
            return
        if master not in {m for m, _ in old.values()} and not master.endswith(("_R", "_L", "_SL")):
            sys.exit(f"degraded_patch: a cone reaches the macro {name}")
        seen.add(net)
        cells.append(name)
        for in_pin, in_net in pins.items():
            if directions.get((master, in_pin)) == "INPUT":
                visit(in_net)

    for flop in added_flops:
        visit(new[flop][1]["D"])
    return added_flops, cells, sources


# TCL
def net_spec(net, sources, added_flops, nets):
    if net in sources:
        flop, pin = sources[net]
        if flop in added_flops:
            return f"new {nets[(flop, pin)]}"
        if flop == RESET:
            return f"new {RESET_BUFFER[2]}"
        return f"pin {{{register(flop)}}} {pin}"
    return f"new {nets[net]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--stage", required=True, help="structural netlist of the read stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lef)
    new = read_netlist(options.new)
    old = read_netlist(options.old)
    added_flops, cone_cells, sources = new_logic(new, old, directions)

    lines = []
    count = 0
    nets = {}

    def new_net(key):
        nonlocal count
        count += 1
        nets[key] = f"degraded_net_{count}"
        return nets[key]

    # RESET
    name, master, net = RESET_BUFFER
    lines.append(f"eco_cell {name} {master} logic")
    lines.append(f"eco_connect {name} A pin {{{register(RESET)}}} QN")
    lines.append(f"eco_connect {name} Y new {net}")

    # REGISTERS
    for flop in added_flops:
        new_net((flop, "QN"))
        lines.append(f"eco_cell {{{register(flop)}}} {SCAN_FLOP} flop")
        lines.append(f"eco_connect {{{register(flop)}}} QN new {nets[(flop, 'QN')]}")

    # CONES
    for index, name in enumerate(cone_cells):
        master, pins = new[name]
        cell = f"degraded_cone_{index}"
        lines.append(f"eco_cell {cell} {master} logic")
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction == "OUTPUT":
                key = net
                if key not in nets:
                    new_net(key)
                lines.append(f"eco_connect {cell} {pin} new {nets[key]}")
        new[name] = (master, pins, cell)
    for name in cone_cells:
        master, pins, cell = new[name]
        for pin, net in pins.items():
            if directions.get((master, pin)) == "INPUT":
                lines.append(f"eco_connect {cell} {pin} {net_spec(net, sources, added_flops, nets)}")
    for flop in added_flops:
        d_net = new[flop][1]["D"]
        lines.append(f"eco_connect {{{register(flop)}}} D {net_spec(d_net, sources, added_flops, nets)}")

    # READ STAGE
    stage = read_netlist_module(options.stage)
    flop_names = set(new)
    inputs, outputs = stage_connections(flop_names)
    stage_nets = {}
    for name, master, pins in stage:
        cell = f"degraded_read_{name}"
        lines.append(f"eco_cell {cell} {master} logic")
    for name, master, pins in stage:
        cell = f"degraded_read_{name}"
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"degraded_patch: no direction for {master}/{pin}")
            if net in inputs:
                kind, flop, flop_pin = inputs[net]
                if flop == RESET:
                    lines.append(f"eco_connect {cell} {pin} new {RESET_BUFFER[2]}")
                elif flop in added_flops:
                    lines.append(f"eco_connect {cell} {pin} new {nets[(flop, flop_pin)]}")
                else:
                    lines.append(f"eco_connect {cell} {pin} pin {{{register(flop)}}} {flop_pin}")
            elif net in outputs:
                if direction != "OUTPUT":
                    sys.exit(f"degraded_patch: stage output {net} read by {name}")
                stage_nets.setdefault(net, f"degraded_read_net_{len(stage_nets) + 1}")
                lines.append(f"eco_connect {cell} {pin} new {stage_nets[net]}")
            else:
                stage_nets.setdefault(net, f"degraded_read_net_{len(stage_nets) + 1}")
                lines.append(f"eco_connect {cell} {pin} new {stage_nets[net]}")
    missing = set(outputs) - set(stage_nets)
    if missing:
        sys.exit(f"degraded_patch: the stage drives none of {sorted(missing)}")
    for net, (flop, pin) in sorted(outputs.items()):
        lines.append(f"eco_insert {{{register(flop)}}} {pin} {stage_nets[net]}")

    with open(options.out, "w") as handle:
        handle.write("# generated by eco/degraded_patch.py, do not edit\n")
        handle.write("\n".join(lines) + "\n")
    print(f"degraded_patch: {len(added_flops)} registers, {len(cone_cells)} cone cells, "
          f"{len(stage)} read stage cells, {len(sources)} cone sources")


def read_netlist_module(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = []
    generate = re.search(r"for \(genvar p = 0; p < (\d+); p\+\+\) begin : \w+(.*?)\n  end", text, re.S)
    expanded = text
    if generate:
        count, body = int(generate.group(1)), generate.group(2)
        copies = []
        for p in range(count):
            copy = body.replace("[p]", f"[{p}]")
            copy = re.sub(r"\b(u_\w+) \(", lambda m: f"{m.group(1)}_{p} (", copy)
            copies.append(copy)
        expanded = text[:generate.start()] + "\n".join(copies) + text[generate.end():]
    for master, name, ports in re.findall(r"(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\);", expanded, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", ports)}
        cells.append((name, master, pins))
    if not cells:
        sys.exit(f"degraded_patch: no cells in {path}")
    return cells


if __name__ == "__main__":
    main()
