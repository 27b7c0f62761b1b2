#!/usr/bin/env python3
# =============================================================================
# tied_gates.py  Gates whose inputs are all tied in a netlist
# =============================================================================

import argparse
import glob
import json
import os
import subprocess
import sys
import tempfile


def cannot_run(text):
    print(f"TIED GATES FAIL cannot run: {text}")
    sys.exit(2)


# Logic value of the families whose function follows from the name
def gate_value(cell_type, values):
    family = cell_type.split("_")[0]
    if family.startswith(("BUF", "HB")):
        return values[0]
    if family.startswith("INV"):
        return 1 - values[0]
    if family.startswith("NAND"):
        return 1 - int(all(values))
    if family.startswith("AND"):
        return int(all(values))
    if family.startswith("NOR"):
        return 1 - int(any(values))
    if family.startswith("OR"):
        return int(any(values))
    if family.startswith("XNOR"):
        return 1 - sum(values) % 2
    if family.startswith("XOR"):
        return sum(values) % 2
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ivory_sch")
    parser.add_argument("--placeholder-port", action="append", default=[],
                        help="output port whose tied buffer stands until scan stitching")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        cannot_run(f"no netlist {args.netlist}")
    flow_home = os.environ.get("FLOW_HOME", "")
    libraries = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/*_SS_*.lib*")))
    libraries += glob.glob(os.path.join(flow_home, "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"))
    if len(libraries) < 10:
        cannot_run("ASAP7 Liberty files not found under $FLOW_HOME")

    # Flat view of the netlist, with the kit's cells as black boxes that
    # keep their pin directions
    with tempfile.TemporaryDirectory() as work:
        flat = os.path.join(work, "flat.json")
        script = "".join(f"read_liberty -lib {path}; " for path in libraries)
        script += (f"read_verilog {args.netlist}; hierarchy -top {args.top}; "
                   f"setattr -mod -unset keep_hierarchy; flatten; opt_clean; write_json {flat}")
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(flat):
            cannot_run("yosys: " + (result.stderr.strip().splitlines() or ["no output"])[-1])
        with open(flat) as file:
            design = json.load(file)

    if args.top not in design["modules"]:
        cannot_run(f"no module {args.top}")
    module = design["modules"][args.top]
    port_bits = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            port_bits[bit] = name

    # Tie outputs, then every gate whose inputs are all constant, through
    # chains of such gates
    constant = {}
    for cell in module["cells"].values():
        if cell["type"].startswith("TIELO"):
            constant[cell["connections"]["L"][0]] = 0
        elif cell["type"].startswith("TIEHI"):
            constant[cell["connections"]["H"][0]] = 1

    unread = sorted({cell["type"] for cell in module["cells"].values()
                     if not cell.get("port_directions") and not cell["type"].startswith("$scopeinfo")})
    if unread:
        cannot_run(f"no pin directions for {len(unread)} cell types, such as {unread[0]}")

    tied = {}
    changed = True
    while changed:
        changed = False
        for name, cell in module["cells"].items():
            if name in tied or cell["type"].startswith(("TIE", "$")):
                continue
            directions = cell["port_directions"]
            inputs = [bit for pin, bits in sorted(cell["connections"].items())
                      if directions.get(pin) == "input" for bit in bits]
            outputs = [bit for pin, bits in cell["connections"].items()
                       if directions.get(pin) == "output" for bit in bits]
            if not inputs or not all(bit in constant or isinstance(bit, str) for bit in inputs):
                continue
            values = [constant.get(bit, 0 if bit == "0" else 1) for bit in inputs]
            tied[name] = (cell["type"], outputs)
            value = gate_value(cell["type"], values)
            if value is not None and len(outputs) == 1:
                constant[outputs[0]] = value
                changed = True

    # A buffer that drives only a named output port stands in for a scan
    # chain end until the chains are stitched
    placeholders = []
    misses = []
    for name, (cell_type, outputs) in sorted(tied.items()):
        ports = {port_bits.get(bit) for bit in outputs}
        if cell_type.startswith("BUF") and ports and ports <= set(args.placeholder_port):
            placeholders.append(name)
        else:
            misses.append(f"{name} ({cell_type})")

    print(f"{len(module['cells'])} cells, {len(constant)} constant nets, "
          f"{len(placeholders)} scan placeholder buffers")
    for miss in misses:
        print(f"  tied: {miss}")
    if misses:
        print(f"TIED GATES FAIL {len(misses)} gates have every input tied")
        sys.exit(1)
    print("TIED GATES PASS no gate has every input tied")


if __name__ == "__main__":
    main()
