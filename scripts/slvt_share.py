#!/usr/bin/env python3
# =============================================================================
# slvt_share.py  SLVT share of standard-cell instances
# =============================================================================
"""Exit status 0 within the limit, 1 above it, 2 when the input cannot be read."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LIMIT_PCT = 35.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Fill, tap and decap cells have no function and are left out of the count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "defparam"}


def cannot_run(text):
    print(f"SLVT FAIL cannot run: {text}")
    sys.exit(2)


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def masters_from_netlist(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)

    # Every statement must be a declaration, an assignment or a cell instance
    modules = {}
    header = r"\bmodule\s+(\S+?)\s*(?:\([^()]*\))?\s*;(.*?)\bendmodule\b"
    for match in re.finditer(header, text, re.DOTALL):
        name, body = match.groups()
        counts = modules.setdefault(name, Counter())
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if instance is None:
                cannot_run(f"{path}: module {name}: unparsed statement '{statement[:60]}'")
            counts[instance.group(1)] += 1
    if top not in modules:
        cannot_run(f"no module {top} in {path}")

    # Flatten the hierarchy below the top
    def flatten(name, depth):
        if depth > 64:
            cannot_run(f"module hierarchy too deep at {name}")
        counts = Counter()
        for master, number in modules[name].items():
            if master in modules:
                for leaf, leaf_number in flatten(master, depth + 1).items():
                    counts[leaf] += leaf_number * number
            else:
                counts[master] += number
        return counts

    return flatten(top, 0)


def masters_from_database(path):
    if shutil.which("openroad") is None:
        cannot_run("openroad not found")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.tcl"
        script.write_text(
            f"read_db {{{path}}}\n"
            "foreach inst [[ord::get_db_block] getInsts] {\n"
            "  set master [$inst getMaster]\n"
            "  puts \"MASTER [$master getName] [$master getType]\"\n"
            "}\n")
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True)
    if result.returncode != 0:
        cannot_run(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")
    counts = Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            _, name, kind = line.split()
            # Macros are blocks in the database
            counts[name if not kind.startswith("BLOCK") else "BLOCK:" + name] += 1
    if not counts:
        cannot_run(f"no instances read from {path}")
    return counts


# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="Verilog netlist or OpenROAD database (.odb)")
    parser.add_argument("--top", help="top module of a netlist; default design.json's")
    args = parser.parse_args()

    if not args.design.is_file():
        cannot_run(f"no file {args.design}")
    design = json.loads((ROOT / "design.json").read_text())
    macros = set(design.get("macros") or [])
    if args.design.suffix == ".odb":
        masters = masters_from_database(args.design.resolve())
    else:
        masters = masters_from_netlist(args.design, args.top or design["top"])

    flavours = Counter()
    excluded = Counter()
    unknown = []
    for master, number in sorted(masters.items()):
        suffix = VT_SUFFIX.search(master)
        if master.startswith("BLOCK:") or master in macros:
            excluded["macro"] += number
        elif PHYSICAL_ONLY.match(master):
            excluded["fill, tap and decap"] += number
        elif suffix:
            flavours[FLAVOURS[suffix.group(1)]] += number
        else:
            unknown.append(master)
    if unknown:
        cannot_run(f"cells of no known threshold voltage: {' '.join(unknown[:10])}")
    total = sum(flavours.values())
    if total == 0:
        cannot_run(f"no standard cells in {args.design}")

    # Report
    print(f"{'Flavour':<30}{'Instances':>10}{'Share':>9}")
    for name in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{name:<30}{flavours[name]:>10}{100.0 * flavours[name] / total:>8.1f}%")
    print(f"{'Standard cells':<30}{total:>10}")
    for name, number in sorted(excluded.items()):
        print(f"{'Excluded ' + name:<30}{number:>10}")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"SLVT {verdict} share {share:.1f}% limit {LIMIT_PCT:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
