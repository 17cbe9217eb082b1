#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import netlist
from scan_chains import ChainError, Tracer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    # CHAINS
    try:
        modules = netlist.read(arguments.netlist)
        flat = netlist.Flat(modules, arguments.top)
        top = modules[arguments.top]
        kit = sorted(pathlib.Path(arguments.kit_models).glob("*.v"))
        if not kit:
            raise ChainError(f"no cell models in {arguments.kit_models}")
        directions = netlist.cell_pins(kit + [pathlib.Path(path) for path in arguments.model])
        if "scan_in" not in top.width or "scan_en" not in top.direction:
            raise ChainError(f"{arguments.top} has no scan_in bus or scan_en port")
        tracer = Tracer(flat, directions)
        chains = [tracer.chain(index, "scan_en") for index in range(len(top.bits("scan_in")))]
        on_chains = [flop for flops, _ in chains for flop in flops]
        scan_flops = {name for cell, name, _ in flat.leaves if cell.startswith("SDF")}
        if len(set(on_chains)) != len(on_chains):
            raise ChainError("a flop stands on two chains")
        if scan_flops - set(on_chains):
            loose = sorted(scan_flops - set(on_chains))
            raise ChainError(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"SCAN LIST FAIL: {error}")
        return 1

    # LIST
    # Flops are listed in shift order, the one next to scan_in first. An inverted chain shifts out the
    # complement of what was shifted in.
    lines = [f"# {arguments.top}: {len(chains)} chains, {len(on_chains)} flops",
             "# chain  flops  inverted  from         to"]
    for index, (flops, inverted) in enumerate(chains):
        lines.append(f"# {index:<5}  {len(flops):>5}  {'yes' if inverted else 'no':<8}  "
                     f"{f'scan_in[{index}]':<11}  scan_out[{index}]")
    for index, (flops, _) in enumerate(chains):
        lines += [f"{index} {position} {flop}" for position, flop in enumerate(flops)]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"scan list of {arguments.top}: {len(chains)} chains, {len(on_chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
