#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import netlist

FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", re.S | re.M)


class ChainError(Exception):
    pass


# CELL MODELS
# The kit models RVT cells only. An LVT or SLVT cell gets a copy of its RVT twin under its own name,
# since the flavors differ in timing alone.
def cell_models(kit_folder, used, given):
    blocks, primitives = {}, {}
    for path in sorted(pathlib.Path(kit_folder).glob("*.v")):
        for found in BLOCK.finditer(path.read_text()):
            kind, name = found.group(1), found.group(2)
            (primitives if kind == "primitive" else blocks).setdefault(name, found.group(0))
    text = ["`timescale 1ns/10ps"] + list(primitives.values())
    for cell in sorted(used - given):
        match = FLAVOR.match(cell)
        twin = f"{match.group(1)}_ASAP7_75t_R" if match else cell
        if twin not in blocks:
            raise ChainError(f"no model of {cell}")
        model = re.sub(rf"\bmodule\s+{twin}\b", f"module {cell}", blocks[twin], count=1)
        text += ["`celldefine", model, "`endcelldefine"]
    return "\n".join(text) + "\n"


# CHAINS
class Tracer:
    def __init__(self, flat, directions):
        self.flat = flat
        self.driver = {}
        for cell, name, pins in flat.leaves:
            model = directions.get(cell)
            if model is None:
                match = FLAVOR.match(cell)
                model = directions.get(f"{match.group(1)}_ASAP7_75t_R") if match else None
            if model is None:
                raise ChainError(f"no pin directions for {cell}")
            for pin, bits in pins.items():
                if model.get(pin) == "output":
                    for bit in bits:
                        if bit in ("0", "1"):
                            continue
                        net = flat.find(bit)
                        if net in self.driver:
                            raise ChainError(f"{net} has two drivers, {self.driver[net][0][1]} and {name}")
                        self.driver[net] = ((cell, name, pins), pin)

    def source(self, bit):
        net = self.flat.find(bit)
        if net in ("0", "1"):
            return net, None
        return net, self.driver.get(net)

    def through_buffers(self, bit):
        """The net behind buffers and inverters, and whether it arrives inverted."""
        inverted = False
        while True:
            net, driven = self.source(bit)
            if driven is None:
                return net, inverted
            (cell, _, pins), _ = driven
            if not re.match(r"^(BUF|HB|INV)", cell):
                return net, inverted
            inverted ^= cell.startswith("INV")
            bit = pins["A"][0]

    def chain(self, index, enable):
        """Flops from scan_in to scan_out, and whether scan_out is the complement of what was shifted in."""
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        flops, inverted, seen = [], False, set()
        bit = end
        while True:
            net, driven = self.source(bit)
            if net == self.flat.find(start):
                break
            if net in ("0", "1"):
                raise ChainError(f"{end} is tied to {net} after {len(flops)} flops, so the chain is not stitched")
            if driven is None:
                raise ChainError(f"{end}: {net} has no driver after {len(flops)} flops")
            (cell, name, pins), pin = driven
            if name in seen:
                raise ChainError(f"{end}: the chain loops at {name}")
            seen.add(name)
            if cell.startswith("TIE"):
                raise ChainError(f"{end} is tied by {name}, so the chain is not stitched")
            if re.match(r"^(BUF|HB)", cell):
                bit = pins["A"][0]
            elif cell.startswith("INV"):
                inverted = not inverted
                bit = pins["A"][0]
            elif cell.startswith("SDF"):
                if pin == "QN":
                    inverted = not inverted
                scan_enable, flipped = self.through_buffers(pins["SE"][0])
                if scan_enable != self.flat.find(enable) or flipped:
                    raise ChainError(f"{name}: SE is not scan_en but {scan_enable}")
                flops.append(name)
                bit = pins["SI"][0]
            else:
                raise ChainError(f"{end}: the chain passes {cell} {name}")
        flops.reverse()
        return flops, inverted


# CHAINS
# Every chain from its scan_in bit to its scan_out bit, and every scan flop on exactly one of them.
def trace_chains(netlists, top_name, kit_models, models):
    modules = netlist.read(netlists)
    flat = netlist.Flat(modules, top_name)
    top = modules[top_name]
    kit = sorted(pathlib.Path(kit_models).glob("*.v"))
    if not kit:
        raise ChainError(f"no cell models in {kit_models}")
    directions = netlist.cell_pins(kit + [pathlib.Path(path) for path in models])
    if "scan_in" not in top.width or "scan_en" not in top.direction:
        raise ChainError(f"{top_name} has no scan_in bus or scan_en port")
    tracer = Tracer(flat, directions)
    chains = [tracer.chain(index, "scan_en") for index in range(len(top.bits("scan_in")))]
    on_chains = {flop for flops, _ in chains for flop in flops}
    scan_flops = {name for cell, name, _ in flat.leaves if cell.startswith("SDF")}
    if len(on_chains) != sum(len(flops) for flops, _ in chains):
        raise ChainError("a flop stands on two chains")
    if scan_flops - on_chains:
        loose = sorted(scan_flops - on_chains)
        raise ChainError(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    return flat, top, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        flat, top, chains = trace_chains(arguments.netlist, arguments.top, arguments.kit_models, arguments.model)
        given = set(netlist.cell_pins(arguments.model))
        used = {cell for cell, _, _ in flat.leaves}
        models = cell_models(arguments.kit_models, used, given)
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    count = len(chains)
    flop_count = sum(len(flops) for flops, _ in chains)

    # OUTPUTS
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(models)
    with open(out / "chains.txt", "w") as report:
        report.write(f"{'chain':<6} {'flops':>6} {'inverted':>9}  first / last\n")
        for index, (flops, inverted) in enumerate(chains):
            report.write(f"{index:<6} {len(flops):>6} {'yes' if inverted else 'no':>9}  {flops[0]} / {flops[-1]}\n")

    ports = [port for port in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in", "scan_out") if port in top.direction]
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverted = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    connections = ", ".join(f".{port}({port})" for port in ports)
    (out / "scan_chains.svh").write_text(
        f"`define SCAN_CHAINS {count}\n"
        f"`define SCAN_LENGTHS '{{{lengths}}}\n"
        f"`define SCAN_INVERTED '{{{inverted}}}\n"
        f"`define SCAN_DUT {arguments.top} dut ({connections});\n")
    files = [out / "cells.v", *arguments.model, *arguments.netlist, arguments.testbench]
    (out / "files.f").write_text(f"+incdir+{out}\n" + "\n".join(str(path) for path in files) + "\n")
    print(f"scan chains of {arguments.top}: {count} chains, {flop_count} flops, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
