#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import netlist
from scan_chains import ChainError, trace_chains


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
        _, _, chains = trace_chains(arguments.netlist, arguments.top, arguments.kit_models, arguments.model)
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"SCAN LIST FAIL: {error}")
        return 1
    flop_count = sum(len(flops) for flops, _ in chains)

    # LIST
    # Flops are listed in shift order, the one next to scan_in first. An inverted chain shifts out the
    # complement of what was shifted in.
    lines = [f"# {arguments.top}: {len(chains)} chains, {flop_count} flops",
             "# chain  flops  inverted  from         to"]
    for index, (flops, inverted) in enumerate(chains):
        lines.append(f"# {index:<5}  {len(flops):>5}  {'yes' if inverted else 'no':<8}  "
                     f"{f'scan_in[{index}]':<11}  scan_out[{index}]")
    for index, (flops, _) in enumerate(chains):
        lines += [f"{index} {position} {flop}" for position, flop in enumerate(flops)]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"scan list of {arguments.top}: {len(chains)} chains, {flop_count} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
