#!/usr/bin/env python3
# =============================================================================
# run.py  Equivalence proofs of two surviving mutants
# =============================================================================
"""Exit status 0 when every proof passes, 1 when one fails, 2 when one cannot run."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

RTL_FILES = ["ivory_pkg.sv", "clock_gate.sv", "sync_2ff.sv", "reset_sync.sv", "ffs32.sv",
             "elig_bitmap.sv", "pick_tree.sv", "tenant_ram.sv", "bank_pipe.sv", "enq_ingress.sv",
             "grant_queue.sv", "replenish.sv", "reg_bridge.sv", "reg_block.sv", "ivory_sch.sv"]
TENANTS = 512
ICG = "ICGx1_ASAP7_75t_R"
TIMEOUT = 1200

# Kit cells and the SRAM as empty boxes. The proofs read their outputs as free.
BOXES = f"""
module {ICG} (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN,
                                input wire SETN);
endmodule
module fakeregfile_128x64 (output logic [63:0] rdata_out, input logic [63:0] wdata_in,
                           input logic [63:0] wmask_in, input logic [6:0] raddr_in,
                           input logic [6:0] waddr_in, input logic wen_in, input logic ren_in,
                           input logic wclk, input logic rclk);
endmodule
"""


class CannotRun(Exception):
    pass


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise CannotRun(f"{what}: the text to change is found {text.count(old)} times")
    return text.replace(old, new)


def yosys(script, log, timeout=TIMEOUT):
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=timeout)
    except FileNotFoundError as error:
        raise CannotRun(f"yosys not found: {error}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"yosys ran past {timeout} s, see {log}")
    return result.returncode, log.read_text() if log.exists() else ""


def read_rtl(rtl, top, extra=(), parameters=""):
    files = " ".join(str(rtl / name) for name in RTL_FILES + list(extra))
    return (f"read_verilog -sv -lib {rtl / 'boxes.v'}\n"
            f"read_slang --top {top} {parameters} -I {rtl} {files}\n"
            f"hierarchy -top {top}\n"
            "proc\n"
            "flatten\n"
            "chformal -remove\n"
            "opt_clean\n")

# -----------------------------------------------------------------------------
# Counter clock gate
# -----------------------------------------------------------------------------

# An ICG passes a clock edge when ENA or SE was high before it, so a register
# behind it is a register with that enable on the ungated clock. Each gated
# $dff is rewritten so, and the gate itself is taken out.
def gates_to_enables(path, top):
    design = json.loads(path.read_text())
    design["modules"] = {top: design["modules"][top]}
    for module in design["modules"].values():
        cells = module["cells"]
        gates = {}
        for name, cell in list(cells.items()):
            if cell["type"] == ICG:
                pins = cell["connections"]
                gates[pins["GCLK"][0]] = (pins["CLK"], pins["ENA"], pins["SE"])
                del cells[name]
        used = [bit for net in module["netnames"].values() for bit in net["bits"]]
        used += [bit for cell in cells.values() for pins in cell["connections"].values()
                 for bit in pins]
        bits = max([bit for bit in used if isinstance(bit, int)], default=1)
        for name, cell in list(cells.items()):
            if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in gates:
                continue
            clock, enable, scan = gates[cell["connections"]["CLK"][0]]
            bits += 1
            cells[f"{name}_enable"] = {
                "hide_name": 1, "type": "$or",
                "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1,
                               "Y_WIDTH": 1},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": enable, "B": scan, "Y": [bits]},
            }
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = clock
            cell["connections"]["EN"] = [bits]
    path.write_text(json.dumps(design))


def counter_gate(rtl, out):
    """SE of the clock gate of counter 4 in reg_block inverted (survivor 16)."""
    mutated = rtl / "reg_block_mutated.sv"
    text = (rtl / "reg_block.sv").read_text()
    text = replace_once(text, "      .scan_en (scan_en),\n      .gclk    (count_clk)",
                        "      .scan_en ((i == 4) ? ~scan_en : scan_en),\n"
                        "      .gclk    (count_clk)", "reg_block counter gate")
    mutated.write_text(text)

    for side, source in (("gold", "reg_block.sv"), ("gate", "reg_block_mutated.sv")):
        files = ["ivory_pkg.sv", "clock_gate.sv", "sync_2ff.sv", source]
        script = out / f"counter_gate_{side}.ys"
        script.write_text(
            f"read_verilog -sv -lib {rtl / 'boxes.v'}\n"
            f"read_slang --top reg_block -G TENANTS={TENANTS} -I {rtl} "
            + " ".join(str(rtl / name) for name in files) + "\n"
            "hierarchy -top reg_block\n"
            "proc\n"
            "flatten\n"
            "opt_clean\n"
            f"rename reg_block {side}\n"
            f"write_json {out / f'counter_gate_{side}.json'}\n")
        status, _ = yosys(script, out / f"counter_gate_{side}.log")
        if status != 0:
            raise CannotRun(f"reading the {side} reg_block failed, see {out}")
        gates_to_enables(out / f"counter_gate_{side}.json", side)

    # The changed pin itself is the one signal left unmatched
    blacklist = out / "counter_gate.blacklist"
    blacklist.write_text("g_counter[4].u_gate.scan_en\n")
    script = out / "counter_gate.ys"
    script.write_text(
        f"read_json {out / 'counter_gate_gold.json'}\n"
        f"read_json {out / 'counter_gate_gate.json'}\n"
        f"equiv_make -blacklist {blacklist} gold gate equiv\n"
        "hierarchy -top equiv\n"
        "equiv_simple -seq 2\n"
        "equiv_induct -seq 2\n"
        "equiv_status -assert\n")
    status, log = yosys(script, out / "counter_gate.log")
    if "Executing EQUIV_STATUS pass" not in log:
        raise CannotRun(f"the equivalence check did not run, see {out / 'counter_gate.log'}")
    return status == 0 and "Equivalence successfully proven!" in log

# -----------------------------------------------------------------------------
# Init guard of the bank arbitration
# -----------------------------------------------------------------------------

ARBITRATION_INPUTS = ["init_active", "pick_valid", "pick_tenant", "head_valid", "head_tenant",
                      "reg_tn_valid", "reg_tn_tenant", "reg_tn_urgent", "sweep_valid",
                      "sweep_urgent"]
TAKES = ["take_grant", "take_enq", "take_reg", "take_sweep"]


def guard_wrapper():
    lines = ["module guard_top (",
             "  input  logic        clk_core, clk_reg, rst_core_n, rst_reg_n, test_mode, scan_en,",
             "  input  logic [8:0]  scan_in,",
             "  input  logic        enq_valid, grant_ready, reg_req, reg_write,",
             "  input  logic [9:0]  enq_tenant,",
             "  input  logic [13:0] enq_bytes,",
             "  input  logic [15:0] reg_addr,",
             "  input  logic [31:0] reg_wdata,",
             "  output logic        ok",
             ");",
             "  logic [8:0] scan_out;",
             "  logic [31:0] reg_rdata;",
             "  logic enq_ready, grant_valid, reg_ack;",
             "  logic [9:0] grant_tenant;",
             "  logic [12:0] grant_bytes;",
             "  logic [7:0] same;",
             "",
             "  ivory_sch dut (.*);",
             "",
             "  // No requester reaches a bank during the init sweep",
             "  logic quiet;",
             "  assign quiet = dut.u_replenish.init_finished",
             "               | ~(dut.u_pick.pick_valid | dut.u_enq.head_full | dut.u_enq.tail_full",
             "                   | dut.u_reg_block.reg_tn_valid);",
             ""]
    for bank in range(8):
        path = f"dut.g_bank[{bank}].u_bank"
        ports = ", ".join(f".{name}({path}.{name})" for name in ARBITRATION_INPUTS)
        lines.append(f"  bank_pipe_unguarded #(.TENANTS({TENANTS}), .BANK({bank})) "
                     f"u_shadow_{bank} (.clk(clk_core), .rst_n(1'b1), {ports});")
        equal = " & ".join(f"({path}.{take} == u_shadow_{bank}.{take})" for take in TAKES)
        lines.append(f"  assign same[{bank}] = {equal};")
    lines += ["", "  assign ok = quiet & (&same);", "endmodule", ""]
    return "\n".join(lines)


# The guard is tied to 1 in every use and every bank, which covers the mutant
# that ties it in one use. Kit cells and the SRAM are boxes whose outputs the
# solver leaves free, and every register that the property reads at the next
# step runs on the ungated clock, so the induction holds for the real cells.
def init_guard(rtl, out):
    """Bank arbitration with its init-sweep guard tied to 1 (survivor 111)."""
    text = (rtl / "bank_pipe.sv").read_text()
    text = replace_once(text, "module bank_pipe #(", "module bank_pipe_unguarded #(",
                        "bank_pipe module name")
    text = replace_once(text, "    if (!init_active) begin", "    if (1'b1) begin",
                        "bank_pipe init guard")
    (rtl / "bank_pipe_unguarded.sv").write_text(text)
    (rtl / "guard_top.sv").write_text(guard_wrapper())

    script = out / "init_guard.ys"
    script.write_text(read_rtl(rtl, "guard_top", ["bank_pipe_unguarded.sv", "guard_top.sv"])
                      + "sat -tempinduct -prove ok 1 -set-init-zero -maxsteps 4 "
                        "-ignore_unknown_cells\n")
    status, log = yosys(script, out / "init_guard.log")
    if "Setting up time step" not in log:
        raise CannotRun(f"the induction did not start, see {out / 'init_guard.log'}")
    return status == 0 and "Induction step proven: SUCCESS!" in log

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

PROOFS = {"counter_gate": counter_gate, "init_guard": init_guard}


def main():
    parser = argparse.ArgumentParser(description="Prove two surviving mutants equivalent.")
    parser.add_argument("--out", type=Path, default=ROOT / "build/proofs")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of rtl/ first")
    parser.add_argument("--only", choices=sorted(PROOFS), nargs="+", default=sorted(PROOFS))
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    rtl = out / "rtl"
    shutil.rmtree(out, ignore_errors=True)
    rtl.mkdir(parents=True)
    for name in RTL_FILES:
        shutil.copy(ROOT / "rtl" / name, rtl / name)
    (rtl / "boxes.v").write_text(BOXES)
    if arguments.patch:
        result = subprocess.run(["patch", "-p2", "-s", "-d", str(rtl), "-i",
                                 str(arguments.patch.resolve())])
        if result.returncode != 0:
            print(f"PROOF ERROR patch {arguments.patch} does not apply")
            return 2

    failed = False
    for name in arguments.only:
        try:
            proven = PROOFS[name](rtl, out)
        except CannotRun as error:
            print(f"PROOF ERROR {name}: {error}")
            return 2
        print(f"PROOF {'PASS' if proven else 'FAIL'} {name}, logs in {out}")
        failed |= not proven
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
