# =============================================================================
# icarus_sim.py  Icarus runs of the project's own simulation checks
# =============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

FLOP = re.compile(r"^(?:DFF|SDF)\w*_ASAP7_75t_R$")
HEADER = re.compile(r"module\s+(\w+)\s*\(([^)]*)\);\s*output\s+([^;]*);\s*input\s+([^;]*);")


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------

def model_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    return Path(flow_home) / "platforms/asap7/verilog/stdcell"


def kit_model_files():
    files = [model_folder() / name for name in KIT_MODELS]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"missing kit model {path}")
    return files


def flop_wrappers(used, out):
    # The kit's flops update their outputs in the same time step as the clock
    # edge, so with a zero-delay clock tree a flop deeper in the tree could
    # capture its neighbour's new value. Each flop used is wrapped with a
    # 1 ps output delay, which lets every clock edge settle first.
    text = (model_folder() / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
    lines = ["`timescale 1ns/1ps", ""]
    found = set()
    for match in HEADER.finditer(text):
        name, ports, outputs, inputs = match.groups()
        if name not in used:
            continue
        found.add(name)
        outputs = [port.strip() for port in outputs.split(",")]
        inputs = [port.strip() for port in inputs.split(",")]
        connections = [f".{port}({port}_cell)" for port in outputs] + [f".{port}({port})" for port in inputs]
        lines.append(f"module {name}_delayed ({ports});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(port + '_cell' for port in outputs)};")
        lines.append(f"  {name} u_cell ({', '.join(connections)});")
        for port in outputs:
            lines.append(f"  assign #0.001 {port} = {port}_cell;")
        lines.append("endmodule")
        lines.append("")
    missing = sorted(used - found)
    if missing:
        raise CannotRun(f"no kit model for {' '.join(missing)}")
    path = out / "flop_wrappers.v"
    path.write_text("\n".join(lines))
    return path


def prepare_netlist(netlist, out):
    """Returns the files that simulate the netlist: a renamed copy, flop wrappers and kit models."""
    if not netlist.is_file():
        raise CannotRun(f"no netlist {netlist}")
    text = netlist.read_text()

    # The kit ships models for RVT cells only. LVT and SLVT cells have the
    # same function, so the copy is renamed to RVT cells.
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)

    masters = re.compile(r"^(\s*)(\w+_ASAP7_75t_R)(\s)", re.MULTILINE)
    used = {match.group(2) for match in masters.finditer(text) if FLOP.match(match.group(2))}
    text = masters.sub(lambda match: match.group(1) + match.group(2)
                       + ("_delayed" if match.group(2) in used else "") + match.group(3), text)

    copy = out / (netlist.stem + ".sim.v")
    copy.write_text(text)
    return [copy, flop_wrappers(used, out)] + kit_model_files()


# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

def simulate(top, sources, out, verdict, includes=(), timeout=3600):
    """Returns the lines that start with the verdict word, the last one being
    '<verdict> PASS' or '<verdict> FAIL ...'."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} not found")
    for path in sources:
        if not Path(path).is_file():
            raise CannotRun(f"missing source {path}")

    # Concurrent assertions are parsed but not elaborated, since Icarus
    # supports only part of the property syntax. The bench checks them.
    binary = out / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", top, "-o", str(binary)]
    command += [f"-I{folder}" for folder in includes]
    command += [str(path) for path in sources]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not binary.is_file():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        sys.stdout.write("".join(line + "\n" for line in errors[:20]))
        raise CannotRun(f"iverilog failed, see {out / 'compile.log'}")

    try:
        simulated = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                   timeout=timeout, cwd=out)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation exceeded {timeout} s")
    log = simulated.stdout + simulated.stderr
    (out / "sim.log").write_text(log)

    lines = [line for line in log.splitlines() if line.startswith(verdict)]
    if not lines or not (lines[-1] == f"{verdict} PASS" or lines[-1].startswith(f"{verdict} FAIL")):
        raise CannotRun(f"no verdict in {out / 'sim.log'}")
    if simulated.returncode != 0:
        raise CannotRun(f"vvp exited with {simulated.returncode}")
    return lines
