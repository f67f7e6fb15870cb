#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "mutants")
BUILD = os.path.abspath(os.environ.get("MUTPROOF_BUILD", "build/mutproof"))

LANE_FILES = [
    "crx_clock_gate", "crx_sram_256x64", "crx_carry_save_adder", "crx_csa_tree",
    "crx_booth_encoder", "crx_booth_selector", "crx_booth_pair_selector", "crx_prefix_adder",
    "crx_lane_filter", "crx_lane_cma", "crx_lane_gradient", "crx_lane_taps", "crx_lane_capture",
    "crx_lane",
]
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "rtl/models/fakeram_256x64.v"]

# MUTANTS
# level: module whose ports are compared; files: its sources in read order;
# reset: port, active level and minimum length in edges; registers: the
# registers that must also agree, which strengthens the induction; expect:
# the verdict that the run must give.
MUTANTS = {
    "filter_valid_reset": {
        "level": "crx_lane",
        "files": LANE_FILES,
        "reset": ("rst_n", "low", 2),
        "expect": "equivalent",
    },
    "tap_arm_gate": {
        "level": "crx_tap_update",
        "files": ["crx_clock_gate", "crx_tap_update"],
        "reset": ("core_reset", "high", 2),
        "registers": "w:* w:*enable_latch %d",
        "expect": "equivalent",
    },
    "tap_write_enable": {
        "level": "crx_tap_update",
        "files": ["crx_clock_gate", "crx_tap_update"],
        "reset": ("core_reset", "high", 2),
        "registers": "w:* w:*enable_latch %d",
        "expect": "different",
        "selftest": True,
    },
}

DEPTH = 24
TIMEOUT = 1800


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"), timeout=TIMEOUT)
    return result.returncode


def mutated_sources(name, work):
    source = os.path.join(work, "rtl")
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), source)
    edits = [entry for entry in sorted(os.listdir(CASES)) if entry.startswith(name + ".") and entry.endswith(".sed")]
    if not edits:
        raise SystemExit(f"{name}: no sed file in {CASES}")
    for edit in edits:
        target = os.path.join(source, edit[len(name) + 1:-4] + ".v")
        before = open(target).read()
        subprocess.run(["sed", "-i", "-f", os.path.join(CASES, edit), target], check=True)
        if open(target).read() == before:
            raise SystemExit(f"{name}: {edit} changes nothing in {target}")
    return source


def elaborate(case, side, source, work):
    files = " ".join(os.path.join(source, f + ".v") for f in case["files"])
    models = " ".join(os.path.join(ROOT, model) for model in MODELS)
    script = os.path.join(work, side + ".ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv {models}\n")
        handle.write(f"read_slang --top {case['level']} -I{source} {files}\n")
        handle.write(f"hierarchy -top {case['level']}\n")
        handle.write("proc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n")
        handle.write(f"select -write {side}_outputs.txt o:*\n")
        if "registers" in case:
            handle.write(f"expose -dff {case['registers']}\n")
        handle.write(f"rename {case['level']} {side}\n")
        handle.write(f"write_rtlil {side}.il\n")
    return ["yosys", "-q", "-l", side + ".log", script]


def build_miter(work):
    # Identical logic of the two copies is merged, so that only the cone of
    # the mutation is left. Merged registers start from one shared state.
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write("read_rtlil gold.il\nread_rtlil gate.il\n")
        handle.write("miter -equiv -flatten -make_outcmp gold gate miter\n")
        handle.write("hierarchy -top miter\n")
        handle.write("opt_merge -share_all\nopt -full\nopt_merge -share_all\nopt_clean -purge\n")
        handle.write("stat\n")
        handle.write("write_rtlil miter.il\nwrite_json miter.json\n")
    if run(["yosys", "-q", "-l", "miter.log", script], os.path.join(work, "miter.log"), work):
        raise RuntimeError("miter build failed, see " + os.path.join(work, "miter.log"))


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def write_wrapper(case, work, multiclock):
    design = json.load(open(os.path.join(work, "miter.json")))
    ports = design["modules"]["miter"]["ports"]
    reset, active, length = case["reset"]
    lines = ["module proof ("]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    compared = [name for name, port in ports.items() if name.startswith("cmp_")]
    widths = {name: len(ports[name]["bits"]) for name in inputs}

    # A clock or reset that the merge removed still drives the environment.
    declared = dict(widths)
    for name in ("in_clk", f"in_{reset}"):
        declared.setdefault(name, 1)

    # With clock gates the model steps on a global clock, and the clock
    # toggles at every step so that a cycle is two steps.
    if multiclock:
        del declared["in_clk"]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {name}" for name, width in declared.items()))
    lines.append(");")
    if multiclock:
        lines.append("  reg in_clk = 1'b0;")
        lines.append("  always @($global_clock) in_clk <= !in_clk;")

    # Both copies start from one state: exposed registers agree at the first step.
    outputs = {line.split("/", 1)[-1].strip().lstrip("\\") for line in open(os.path.join(work, "gold_outputs.txt"))}
    exposed = [name for name in compared if name[4:] not in outputs]
    connections = [f".{name}({name})" for name in inputs] + [".trigger(trigger)"]
    connections += [f".{identifier(name)}({identifier(name)})" for name in exposed]
    lines.append("  wire trigger;")
    lines += [f"  wire {identifier(name)};" for name in exposed]
    start_equal = " & ".join(map(identifier, exposed)) if exposed else "1'b1"
    lines.append(f"  wire start_equal = {start_equal};")
    lines.append(f"  miter u_miter ({', '.join(connections)});")
    lines.append(f"  mutant_reset_env #(.ACTIVE_LOW({1 if active == 'low' else 0}), .LENGTH({length})) "
                 f"u_env (.clk(in_clk), .reset_pin(in_{reset}), .trigger(trigger), .start_equal(start_equal));")
    lines.append("endmodule")
    with open(os.path.join(work, "proof.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_sby(work, multiclock):
    env = os.path.join(CASES, "reset_env.sv")
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("[options]\nmode prove\n")
        handle.write(f"depth {DEPTH * 2 if multiclock else DEPTH}\n")
        handle.write(f"multiclock {'on' if multiclock else 'off'}\n\n")
        handle.write("[engines]\nsmtbmc yices\n\n")
        handle.write("[script]\nread_rtlil miter.il\nread -formal reset_env.sv proof.sv\nprep -top proof\n\n")
        handle.write(f"[files]\nmiter.il\n{env}\nproof.sv\n")


def prove(name, case):
    work = os.path.join(BUILD, name)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    source = mutated_sources(name, work)
    jobs = [subprocess.Popen(elaborate(case, side, path, work), cwd=work, env=dict(os.environ, TMPDIR="/tmp"),
                             stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
            for side, path in (("gold", os.path.join(ROOT, "rtl")), ("gate", source))]
    for job in jobs:
        if job.wait(timeout=TIMEOUT):
            raise RuntimeError(f"{name}: elaboration failed, see {work}/gold.log and gate.log")

    build_miter(work)
    statistics = open(os.path.join(work, "miter.log")).read()
    multiclock = bool(re.search(r"\$dlatch|\$adff", statistics))
    write_wrapper(case, work, multiclock)
    write_sby(work, multiclock)

    shutil.rmtree(os.path.join(work, "proof"), ignore_errors=True)
    status = run(["sby", "-f", "proof.sby"], os.path.join(work, "sby.log"), work)
    log = open(os.path.join(work, "sby.log")).read()
    seconds = time.time() - start

    if re.search(r"DONE \(PASS", log) and status == 0:
        verdict = "equivalent"
    elif re.search(r"DONE \(FAIL", log):
        verdict = "different"
    else:
        verdict = "undecided"
    cells = re.search(r"(\d+) cells\n", statistics)
    print(f"{name}: {verdict} at the ports of {case['level']} in {seconds:.0f} s "
          f"({cells.group(1) if cells else '?'} cells left in the miter, multiclock {'on' if multiclock else 'off'}), "
          f"log in {work}/sby.log")
    for line in log.splitlines():
        if re.search(r"summary:|Assert failed|Temporal induction|DONE", line):
            print("  " + line.split("] ", 1)[-1] if "] " in line else "  " + line)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true", help="run only the mutants that must be found different")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    names = arguments.names or [name for name, case in MUTANTS.items()
                                if bool(case.get("selftest")) == arguments.selftest]
    failed = []
    for name in names:
        case = MUTANTS[name]
        try:
            verdict = prove(name, case)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"{name}: undecided, {error}")
            verdict = "undecided"
        if verdict != case["expect"]:
            failed.append(name)
    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS: " + ", ".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
