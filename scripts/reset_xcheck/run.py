#!/usr/bin/env python3
# =============================================================================
# run.py  Icarus four-state reset check, RTL or netlist
# =============================================================================
"""Exit status 0 on XCHECK PASS, 1 on a failed check, 2 when the check cannot run."""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "scripts"))

from icarus_sim import CannotRun, prepare_netlist, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist in place of the RTL")
    parser.add_argument("--design", nargs="+", type=Path, help="design files in place of design.json's")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        # RTL runs with the project's models of the two kit cells that it
        # instantiates, a netlist with the kit's own models.
        if args.netlist:
            design = prepare_netlist(args.netlist.resolve(), out)
        elif args.design:
            design = [path.resolve() for path in args.design] + [ROOT / "sim/asap7_cells.sv"]
        else:
            files = json.loads((ROOT / "design.json").read_text())["files"]
            design = [ROOT / name for name in files] + [ROOT / "sim/asap7_cells.sv"]
        sources = [HERE / "reset_xcheck_tb.sv"] + design + [ROOT / "sim/fakeregfile_128x64.sv"]
        lines = simulate("reset_xcheck_tb", sources, out, "XCHECK", timeout=args.timeout)
    except CannotRun as error:
        print(f"XCHECK FAIL cannot run: {error}")
        return 2

    print("\n".join(lines))
    return 0 if lines[-1] == "XCHECK PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
