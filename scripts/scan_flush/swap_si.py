#!/usr/bin/env python3
# =============================================================================
# swap_si.py  Netlist copy with two scan inputs swapped
# =============================================================================
"""Writes a copy of a stitched netlist in which two flops of one chain have
their SI connections swapped, as the damaged input of the scan flush."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from run import plain, read_chains  # noqa: E402


def statement(text, name):
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE):
        if plain(match.group(2)) == name:
            end = text.index(");", match.end())
            return match.start(), end
    sys.exit(f"no instance {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--positions", type=int, nargs=2, default=[1, 3])
    args = parser.parse_args()

    flops = read_chains(args.chains)[args.chain]
    names = [flops[position] for position in args.positions]
    text = args.netlist.read_text()

    # Swap from the later statement backwards so that offsets stay valid
    spans = sorted((statement(text, name) for name in names), reverse=True)
    pins = []
    for start, end in spans:
        found = re.search(r"\.SI\s*\(([^()]*)\)", text[start:end])
        if found is None:
            sys.exit(f"no SI connection in {text[start:end].split('(')[0].strip()}")
        pins.append((start + found.start(1), start + found.end(1), found.group(1)))
    (later_start, later_end, later_net), (earlier_start, earlier_end, earlier_net) = pins
    text = text[:later_start] + earlier_net + text[later_end:]
    text = text[:earlier_start] + later_net + text[earlier_end:]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"SI of {names[0]} and {names[1]} swapped in {args.out}")


if __name__ == "__main__":
    main()
