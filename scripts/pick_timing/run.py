#!/usr/bin/env python3
# =============================================================================
# run.py  Pick stage timing check, RVT at the slow corner
# =============================================================================
"""Exit status 0 on PICK TIMING PASS, 1 on a failed check, 2 when the check cannot run."""

import argparse
import gzip
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

PERIOD_PS = 1250
UNIT_FILES = ["ffs32.sv", "clock_gate.sv", "pick_tree.sv"]
LIBRARIES = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]
STAGES = ["P1", "P2", "pointer"]
KINDS = ["input", "register"]


class CannotRun(Exception):
    pass


def unpack_libraries(flow_home, folder):
    # ABC cannot read packed Liberty files
    source = flow_home / "platforms/asap7/lib/NLDM"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in LIBRARIES:
        packed = source / name
        if not packed.is_file():
            raise CannotRun(f"no Liberty file {packed}")
        target = folder / name.removesuffix(".gz")
        if not target.is_file() or target.stat().st_mtime < packed.stat().st_mtime:
            opener = gzip.open if name.endswith(".gz") else open
            partial = target.with_suffix(".part")
            with opener(packed, "rb") as reader, open(partial, "wb") as writer:
                shutil.copyfileobj(reader, writer)
            partial.replace(target)
        paths.append(str(target))
    return paths


def run_tool(command, env, log, timeout, full_log=None):
    # Own process group, so that a time-out also stops the ABC that Yosys starts
    process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CannotRun(f"{command[0]} timed out after {timeout} s")
    log.write_text(output)
    if process.returncode != 0:
        text = full_log.read_text(errors="replace") if full_log and full_log.is_file() else output
        errors = [line.strip() for line in text.splitlines() if "error" in line.lower()]
        detail = errors[0] if errors else f"exit status {process.returncode}"
        raise CannotRun(f"{command[0]} failed: {detail}")
    return output


def parse_timing(text):
    registers = {}
    paths = {}
    ended = False
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "REGISTERS" and len(fields) == 3 and fields[1] in STAGES:
            registers[fields[1]] = int(fields[2])
        elif fields[0] == "PATH" and len(fields) == 4 and fields[3] == "none":
            paths[(fields[1], fields[2])] = None
        elif fields[0] == "PATH" and len(fields) == 10:
            paths[(fields[1], fields[2])] = {
                "slack": float(fields[3]),
                "arrival": float(fields[4]),
                "required": float(fields[5]),
                "cells": int(fields[6]),
                "buffers": int(fields[7]),
                "start": fields[8],
                "end": fields[9],
            }
        elif fields == ["TIMING", "END"]:
            ended = True
        elif fields == ["NO", "PATHS"]:
            raise CannotRun("no constrained path in the netlist")
        elif fields[0] in ("REGISTERS", "PATH", "TIMING"):
            raise CannotRun(f"unparsed timing line: {line}")
    if not ended:
        raise CannotRun("timing report ends early")
    if registers.get("P2", 0) == 0:
        raise CannotRun("no winner register found in the netlist")
    if paths.get(("worst", "any")) is None:
        raise CannotRun("no worst path in the timing report")
    return registers, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder holding the pick's RTL")
    parser.add_argument("--tenants", type=int, default=1024)
    parser.add_argument("--period", type=float, default=PERIOD_PS, help="clock period in ps, at most 1250")
    parser.add_argument("--out", type=Path, default=Path("build/pick_timing/run"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    try:
        # A failure case may cut the period, never lengthen it
        if not 0 < args.period <= PERIOD_PS:
            raise CannotRun(f"period {args.period} ps is not within the specification's {PERIOD_PS} ps")
        for tool in ("yosys", "sta"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not on PATH")
        if not os.environ.get("FLOW_HOME"):
            raise CannotRun("FLOW_HOME is not set")
        flow_home = Path(os.environ["FLOW_HOME"])
        if not (flow_home / "scripts/abc_speed.script").is_file():
            raise CannotRun(f"no ABC script in {flow_home / 'scripts'}")
        sources = [Path(os.path.abspath(args.rtl)) / name for name in UNIT_FILES]
        for source in sources:
            if not source.is_file():
                raise CannotRun(f"no RTL file {source}")

        out = Path(os.path.abspath(args.out))
        out.mkdir(parents=True, exist_ok=True)
        for stale in ("pick_tree.v", "cells.txt"):
            (out / stale).unlink(missing_ok=True)
        libraries = unpack_libraries(flow_home, out / "lib")

        env = dict(os.environ,
                   PICK_LIBS=" ".join(libraries),
                   PICK_RTL=" ".join(str(source) for source in sources),
                   PICK_TENANTS=str(args.tenants),
                   PICK_PERIOD=f"{args.period:g}",
                   PICK_OUT=str(out))

        # Synthesis
        started = time.monotonic()
        run_tool(["yosys", "-q", "-l", str(out / "yosys.log"), "-c", str(HERE / "synth.tcl")],
                 env, out / "yosys.out", args.timeout, full_log=out / "yosys.log")
        if not (out / "pick_tree.v").is_file():
            raise CannotRun(f"yosys wrote no netlist, see {args.out / 'yosys.log'}")
        synthesis_seconds = time.monotonic() - started

        # Timing
        started = time.monotonic()
        text = run_tool(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "timing.tcl")],
                        env, out / "sta.log", args.timeout)
        timing_seconds = time.monotonic() - started
        registers, paths = parse_timing(text)
    except (CannotRun, OSError, ValueError) as error:
        print(f"PICK TIMING FAIL cannot run: {error}")
        return 2

    # Report
    rtl = os.path.relpath(args.rtl)
    if rtl.startswith(".."):
        rtl = os.path.abspath(args.rtl)
    print(f"pick_tree at TENANTS={args.tenants} from {rtl}, ASAP7 RVT SS, clock {args.period:g} ps")
    print("Logic depth without placement: ideal clock and no wires. Setup uncertainty 81 ps,")
    print("late cell derate 1.11, inputs 125 ps after the clock, outputs 30 ps before it.")
    print()
    print(f"{'Stage':<8} {'From':<9} {'Regs':>5} {'Slack':>8} {'Arrival':>8} {'Cells':>6} {'Buffers':>8}  Path")
    print(f"{'':<8} {'':<9} {'':>5} {'ps':>8} {'ps':>8}")
    for stage in STAGES:
        count = registers.get(stage, 0)
        if count == 0:
            print(f"{stage:<8} {'-':<9} {0:>5}  no registers")
            continue
        for kind in KINDS:
            path = paths.get((stage, kind))
            if path is None:
                print(f"{stage:<8} {kind:<9} {count:>5}  no path")
            else:
                print(f"{stage:<8} {kind:<9} {count:>5} {path['slack']:>8.1f} {path['arrival']:>8.1f} "
                      f"{path['cells']:>6} {path['buffers']:>8}  {path['start']} -> {path['end']}")
    print()
    print(f"Synthesis {synthesis_seconds:.0f} s, timing {timing_seconds:.0f} s")

    worst = paths[("worst", "any")]
    if worst["slack"] < 0:
        print(f"PICK TIMING FAIL worst slack {worst['slack']:.1f} ps from {worst['start']} to {worst['end']}")
        return 1
    print("PICK TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
