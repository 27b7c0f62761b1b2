#!/usr/bin/env python3
# =============================================================================
# run.py  Scan chain flush on a stitched netlist
# =============================================================================
"""Exit status 0 on SCAN FLUSH PASS, 1 on a failed chain, 2 when the test cannot run."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts"))

from icarus_sim import CannotRun, prepare_netlist, simulate  # noqa: E402

CHAINS = 9
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def cannot_run(text):
    print(f"SCAN FLUSH FAIL cannot run: {text}")
    sys.exit(2)


def plain(name):
    return name.replace("\\", "").strip()


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

# Each line names one scan flop: chain index, position counted from scan_in
# (0 first) and instance name. Blank lines and lines starting with # are skipped.
def read_chains(path):
    chains = defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            cannot_run(f"{path}:{number}: expected chain, position and instance")
        chain, position = int(words[0]), int(words[1])
        if position in chains[chain]:
            cannot_run(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = plain(words[2])
    if sorted(chains) != list(range(CHAINS)):
        cannot_run(f"{path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        if sorted(flops) != list(range(len(flops))):
            cannot_run(f"{path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
    return {chain: [flops[position] for position in sorted(flops)] for chain, flops in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path, help="chain file written by the flow")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not path.is_file():
            cannot_run(f"no file {path}")
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Chains against the netlist
    chains = read_chains(args.chains)
    text = args.netlist.read_text()
    masters = {plain(match.group(2)): match.group(1) for match in INSTANCE.finditer(text)}
    for chain, flops in chains.items():
        for flop in flops:
            if flop not in masters:
                cannot_run(f"chain {chain} flop {flop} is not in {args.netlist}")
            if not masters[flop].startswith("SDF"):
                cannot_run(f"chain {chain} flop {flop} is a {masters[flop]}, not a scan flop")

    # Icarus takes no unpacked array parameter, so the lengths are a function
    cases = "".join(f"    {chain}: return {len(chains[chain])};\n" for chain in range(CHAINS))
    (args.out / "chains.svh").write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int MAX_LENGTH = {max(len(flops) for flops in chains.values())};\n\n"
        "function automatic int chain_length(input int chain);\n"
        "  case (chain)\n"
        f"{cases}"
        "    default: return 0;\n"
        "  endcase\n"
        "endfunction\n")

    # Shift
    try:
        sources = [HERE / "scan_flush_tb.sv"] + prepare_netlist(args.netlist.resolve(), args.out)
        sources.append(ROOT / "sim/fakeregfile_128x64.sv")
        lines = simulate("scan_flush_tb", sources, args.out, "SCAN FLUSH", includes=[args.out], timeout=args.timeout)
    except CannotRun as error:
        cannot_run(str(error))

    print("\n".join(lines))
    return 0 if lines[-1] == "SCAN FLUSH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
