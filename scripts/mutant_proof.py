#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import signal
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
REGISTER_FILES = ["crx_clock_gate", "crx_sync", "crx_reset_sync", "crx_ahb", "crx_regs", "crx_capture"]
LANE_PATH_FILES = ["crx_reset_sync", "crx_distribution", "crx_tap_update"] + LANE_FILES
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "rtl/models/fakeram_256x64.v"]
PORT_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "tests/cases/mutants/sram_port.v"]

# Registers that differ in reachable states of a mutant: they start equal but are not compared
REGISTER_DIFFERENCES = ["u_regs.read_error"]
GRADIENT_DIFFERENCES = ["u_lane0.u_gradient.valid_[2345]", "u_lane0.u_gradient.grad_valid", "u_tap_update.gradient_valid",
                        "u_tap_update.update_enable", "u_tap_update.tap_valid", "u_lane[0-3].u_taps.valid_q"]
USABLE_DIFFERENCES = GRADIENT_DIFFERENCES + ["u_lane0.u_gradient.*", "u_tap_update.gradient", "u_tap_update.step"]
SAMPLE_DIFFERENCES = ["u_lane1.request_enable_q", "u_lane1.u_capture.rpl_data",
                      "u_lane1.u_smem[01].u_macro.rd_out", "u_distribution.return_data"]
LANE0_DIFFERENCES = ["u_lane0.request_enable_q", "u_lane0.u_capture.read_pending", "u_lane0.u_capture.rpl_*",
                     "u_lane0.u_smem[01].u_macro.rd_out", "u_distribution.return_*"]

# Request toggle of the AHB slave around both synchronizers, from the request to the synchronized acknowledge
HANDSHAKE = {
    "core_reset": ["core_reset"],
    "chain": ["request", "u_regs.u_request_sync.capture", "u_regs.u_request_sync.stable",
             "acknowledge", "u_ahb.u_acknowledge_sync.capture", "u_ahb.u_acknowledge_sync.stable"],
}

CMA_ERRORS = ["u_lane{}.u_cma.error".format(lane) for lane in range(4)]

# Counters and flags of the distribution that feed back on themselves. The
# merge joins only registers whose inputs are already joined, so these are
# cut, and the distribution's windows and requests then come out shared.
DISTRIBUTION_STATE = ["u_distribution." + name for name in (
    "arm_count", "return_word", "capture_busy", "capture_done", "capture_count", "replay_busy",
    "replay_running", "read_count", "passes_left", "drain_count")]

# Registers of the tap update that feed back on themselves. Where the tap
# loop is outside the mutant's reach, these and the lane tap registers are
# cut, so that the loop is merged.
TAP_UPDATE_STATE = ["u_tap_update.g_arm[{}].accumulator".format(arm) for arm in range(4)] + [
    "u_tap_update." + name for name in ("save_running", "load_running", "sequence_arm", "sequence_tap", "sequence_set")]

# Lane tap registers, which feed only the filter of their lane
LANE_TAPS = ["u_lane{0}.u_taps.arm_taps[{1}].taps_q".format(lane, arm) for lane in range(4) for arm in range(4)]
TAP_COPY = {
    "core_reset": ["core_reset"],
    "lane_reset_n": ["u_lane{}.reset_n_q".format(lane) for lane in (3, 2, 1, 0)],
    "save_running": ["u_tap_update.save_running"],
    "load_running": ["u_tap_update.load_running"],
    "sequence_tap": ["u_tap_update.sequence_tap"],
    "load_tap1": ["u_tap_update.load_tap1"],
    "load_valid2": ["u_tap_update.load_valid2"],
    "load_tap2": ["u_tap_update.load_tap2"],
    "arm_select": ["u_tap_update.arm_select"],
    "tap_valid": ["u_tap_update.tap_valid"],
    "tap_arm": ["u_tap_update.tap_arm"],
    "tap_data": ["u_tap_update.tap_data"],
    "accumulators": ["u_tap_update.g_arm[{}].accumulator".format(arm) for arm in (3, 2, 1, 0)],
    "lane_valid": ["u_lane{}.u_taps.valid_q".format(lane) for lane in (3, 2, 1, 0)],
    "lane_arm": ["u_lane{}.u_taps.arm_q".format(lane) for lane in (3, 2, 1, 0)],
    "lane_data": ["u_lane{}.u_taps.data_q".format(lane) for lane in (3, 2, 1, 0)],
    "lane_taps": list(reversed(LANE_TAPS)),
}

# MUTANTS
# Keys of a case:
# - level: module whose ports are compared, or a harness that holds the
#   logic masking the mutant, connected as crx_top connects it
# - files: RTL sources in read order; harness: files of tests/cases/mutants
# - drawn: instance path of the one instance that the mutant goes into
# - models: cell and macro models
# - start: "zeros" for a first state of all zeros, as in sign-off's own
#   proof, else any state that both copies share
# - reset: port, active level and minimum length in edges of later resets
# - asynchronous_reset: the reset pin clears flops without the clock, so
#   it changes only with a rising clk
# - clocks: further clock inputs and the longest level of each in proof
#   steps (half clk cycles)
# - first_resets: other resets, asserted during the first reset
# - held: inputs held at a value, as sign-off holds the scan enable
# - exclusive: input pairs that crx_regs never raises in one cycle
# - registers: the registers that must also agree, which strengthens the
#   induction; differences: registers among them that only start equal
# - inputs: wires that become inputs shared by both copies
# - compare: further wires that are compared
# - cut: registers whose readers take a shared input instead, while the
#   register itself is compared
# - invariant: a checker module of tests/cases/mutants and the wires of the
#   gold copy that it reads
# - depth: induction length in clk cycles
# - engine: sby engine, k-induction by smtbmc unless given; abc pdr finds
#   its own invariant where the state that k-induction starts from need not
#   be reachable, and is then run on the case's self-test mutant too
# - expect: the verdict that the run must give
REGISTER_PATH = {
    "level": "register_path",
    "files": REGISTER_FILES,
    "harness": ["register_path.v"],
    "start": "zeros",
    # Later resets of 16 clk cycles, the least that the specification's
    # minimum allows at any hclk. test_mode is held at 0, as the functional
    # mode requires: with it free, a release of one clk cycle between two
    # resets passes the synchronizer's bypass. The refusal flag has no
    # reset, so a difference in it lasts, and k-induction starts from states
    # that no reset reaches (undecided at 24, 32 and 40 cycles); property
    # directed reachability proves the case.
    "reset": ("rst_n", "low", 16),
    "asynchronous_reset": True,
    "clocks": {"hclk": 3},
    "held": {"test_mode": 0},
    "engine": "abc pdr",
    "first_resets": {"hresetn": "low"},
    "registers": "w:* w:*enable_latch %d",
    "differences": REGISTER_DIFFERENCES,
    "invariant": ("handshake_check.sv", "handshake_check", HANDSHAKE),
}
LANE_PATH = {
    "level": "lane_path",
    "files": LANE_PATH_FILES,
    "harness": ["lane_path.v"],
    "models": PORT_MODELS,
    "start": "zeros",
    "reset": ("rst_n", "low", 2),
    "asynchronous_reset": True,
    "held": {"scan_en": 0},
    "registers": "w:* w:*enable_latch %d",
    "inputs": ["*.u_macro.stored"],
    "compare": ["*.u_macro.access"],
}
TAP_LOOP = dict(LANE_PATH, **{
    "drawn": "u_lane0.u_gradient",
    "cut": LANE_TAPS + CMA_ERRORS + DISTRIBUTION_STATE + ["u_distribution.win_data"],
    "exclusive": [("save_start", "load_start")],
    "invariant": ("tap_copy_check.sv", "tap_copy_check", TAP_COPY),
})
SAMPLE_PATH = dict(LANE_PATH, **{
    "cut": DISTRIBUTION_STATE + TAP_UPDATE_STATE + LANE_TAPS + ["u_distribution.win_data"],
})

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
    "regs_refused_start": dict(REGISTER_PATH, expect="equivalent"),
    "regs_refused_always": dict(REGISTER_PATH, expect="different", selftest=True),
    "gradient_valid_high": dict(TAP_LOOP, differences=GRADIENT_DIFFERENCES, depth=8, expect="equivalent"),
    "gradient_usable_high": dict(TAP_LOOP, differences=USABLE_DIFFERENCES, depth=20, expect="different",
                                 selftest=True),
    "lane_request_reset": dict(SAMPLE_PATH, drawn="u_lane1", differences=SAMPLE_DIFFERENCES, depth=8,
                               expect="equivalent"),
    "lane0_request_reset": dict(SAMPLE_PATH, drawn="u_lane0", differences=LANE0_DIFFERENCES, depth=12,
                                expect="different", selftest=True),
}

DEPTH = 24
# gradient_valid_high took 859 and 921 s alone (runs 021 and 027) and did
# not end within 1,200 s beside the flow of make signoff (runs 028 and 029),
# where the proofs run under nice from the start. An hour leaves room for
# that; a proof that still does not end is undecided and fails.
TIMEOUT = 3600

# One thread for each tool, so that a proof runs on two cores: the two
# elaborations, then the base case and the induction.
ENVIRONMENT = dict(os.environ, TMPDIR="/tmp", YOSYS_MAX_THREADS=os.environ.get("YOSYS_MAX_THREADS", "1"))


def descendants(pid):
    children = {}
    for entry in os.listdir("/proc"):
        if entry.isdigit():
            try:
                parent = int(open(f"/proc/{entry}/stat").read().rsplit(")", 1)[1].split()[1])
            except (OSError, IndexError, ValueError):
                continue
            children.setdefault(parent, []).append(int(entry))
    found = []
    pending = [pid]
    while pending:
        for child in children.get(pending.pop(), []):
            found.append(child)
            pending.append(child)
    return found


def run(command, log, cwd):
    # sby starts each solver in a session of its own, so a time-out ends the
    # whole tree of the tool by process id.
    with open(log, "w") as handle:
        job = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=ENVIRONMENT)
        try:
            return job.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            for pid in [job.pid] + descendants(job.pid):
                try:
                    os.kill(pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
            job.wait()
            raise


def draw_instance(name, case, source):
    # Each module on the path to the drawn instance is copied as NAME_drawn,
    # and its parent instantiates the copy, so that the other instances keep
    # the module as written.
    top = case["level"]
    parent = os.path.join(source, top + ".v")
    drawn = []
    for instance in case["drawn"].split("."):
        text = open(parent).read()
        pattern = re.compile(rf"^(\s*)(\w+)(\s+{instance}\s*\()", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            raise SystemExit(f"{name}: instance {instance} found {len(found)} times in {parent}")
        module = found[0][1]
        open(parent, "w").write(pattern.sub(rf"\g<1>{module}_drawn\g<3>", text))
        body = open(os.path.join(source, module + ".v")).read()
        copy, count = re.subn(rf"^module {module}\b", f"module {module}_drawn", body, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"{name}: no module {module} in {source}/{module}.v")
        parent = os.path.join(source, module + "_drawn.v")
        open(parent, "w").write(copy)
        drawn.append(module + "_drawn")
    return drawn


def prepared_sources(name, case, work, side):
    source = os.path.join(work, side)
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), source)
    for harness in case.get("harness", []):
        shutil.copy(os.path.join(CASES, harness), source)
    drawn = draw_instance(name, case, source) if "drawn" in case else []

    edits = [entry for entry in sorted(os.listdir(CASES)) if entry.startswith(name + ".") and entry.endswith(".sed")]
    if not edits:
        raise SystemExit(f"{name}: no sed file in {CASES}")
    if side == "gate":
        for edit in edits:
            module = edit[len(name) + 1:-4]
            if drawn and drawn[-1] == module + "_drawn":
                module = drawn[-1]
            target = os.path.join(source, module + ".v")
            before = open(target).read()
            subprocess.run(["sed", "-i", "-f", os.path.join(CASES, edit), target], check=True)
            if open(target).read() == before:
                raise SystemExit(f"{name}: {edit} changes nothing in {target}")

    files = [os.path.join(source, f + ".v") for f in case["files"] + drawn]
    files += [os.path.join(source, f) for f in case.get("harness", [])]
    return source, files


def watched(case):
    return [wire for wires in case["invariant"][2].values() for wire in wires] if "invariant" in case else []


def selection(wire):
    # Brackets in a selection are a character class, so they are matched as any character.
    return "w:" + re.sub(r"[\[\]]", "?", wire)


def elaborate(case, side, source, files, work):
    models = " ".join(os.path.join(ROOT, model) for model in case.get("models", MODELS))
    script = os.path.join(work, side + ".ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv {models}\n")
        handle.write(f"read_slang -j 1 --top {case['level']} -I{source} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {case['level']}\n")
        handle.write("proc\nflatten\nmemory -nomap\nmemory_map\nopt_clean\n")
        handle.write(f"select -write {side}_outputs.txt o:*\n")
        for wire in case.get("inputs", []):
            handle.write(f"select -assert-min 1 {selection(wire)}\n")
            handle.write(f"expose -input {selection(wire)}\n")
        for wire in case.get("compare", []):
            handle.write(f"select -assert-min 1 {selection(wire)}\n")
            handle.write(f"expose {selection(wire)}\n")
        for wire in case.get("cut", []):
            handle.write(f"select -assert-count 1 {selection(wire)}\n")
            handle.write(f"expose -cut {selection(wire)}\n")
        if "registers" in case:
            handle.write(f"expose -dff {case['registers']}\n")
        for wire in watched(case):
            handle.write(f"select -assert-count 1 {selection(wire)}\n")
            handle.write(f"expose {selection(wire)}\n")
        handle.write(f"rename {case['level']} {side}\n")
        handle.write(f"write_rtlil {side}.il\n")
    return ["yosys", "-q", "-l", side + ".log", script]


def check_cuts(case, work):
    # A cut on a wire that is only an alias of its register connects the new
    # output to the new input, and the comparison then proves nothing.
    design = open(os.path.join(work, "gold.il")).read()
    for wire in case.get("cut", []):
        if re.search(r"^\s*connect \\" + re.escape(wire) + r" \\" + re.escape(wire) + r"\.i\b", design, re.M):
            raise RuntimeError(f"cut {wire} is an alias, its output is its own input")


def build_miter(case, work):
    # Identical logic of the two copies is merged, so that only the cone of
    # the mutation is left. Merged registers start from one shared state.
    routed = " -make_outputs" if "invariant" in case else ""

    # A register that the mutant leaves without a reader is gone from one
    # copy, and its port is dropped from the other.
    ports = {}
    for side in ("gold", "gate"):
        text = open(os.path.join(work, side + ".il")).read()
        ports[side] = set(re.findall(r"^\s*wire (?:width \d+ )?(?:output|input) \d+ \\(\S+)$", text, re.M))
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write("read_rtlil gold.il\nread_rtlil gate.il\n")
        outputs = {line.split("/", 1)[-1].strip().lstrip("\\") for line in open(os.path.join(work, "gold_outputs.txt"))}
        for side, other in (("gold", "gate"), ("gate", "gold")):
            for port in sorted(ports[side] - ports[other]):
                if port in outputs:
                    raise RuntimeError(f"output {port} is missing in the {other} copy")
                handle.write(f"delete -port {side}/{selection(port)}\n")
        handle.write(f"miter -equiv -flatten -make_outcmp{routed} gold gate miter\n")
        if routed:
            # Only the wires that the invariant reads stay routed out of the gold copy.
            kept = "".join(f" miter/{selection('gold_' + wire)} %d" for wire in watched(case))
            handle.write(f"delete -port miter/w:gold_* miter/w:gate_* %u{kept}\n")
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
    others = list(case.get("clocks", {})) + list(case.get("first_resets", {})) + list(case.get("held", {}))
    for name in ["in_clk", f"in_{reset}"] + [f"in_{port}" for port in others]:
        declared.setdefault(name, 1)

    # With clock gates the model steps on a global clock, and the clock
    # toggles at every step so that a cycle is two steps.
    if multiclock:
        del declared["in_clk"]
    lines.append(",\n".join(f"  input wire [{width - 1}:0] {identifier(name)}" for name, width in declared.items()))
    lines.append(");")
    if multiclock:
        lines.append("  reg in_clk = 1'b0;")
        lines.append("  always @($global_clock) in_clk <= !in_clk;")
    for clock, longest in case.get("clocks", {}).items():
        lines.append(f"  mutant_clock_env #(.LONGEST({longest})) u_{clock} (.clock(in_{clock}));")

    # Command pulses that their register file never raises together
    for first, second in case.get("exclusive", []):
        lines.append(f"  always @(*) assume(!(in_{first} && in_{second}));")

    # Inputs that sign-off's own mutant runs hold as well
    for port, value in case.get("held", {}).items():
        lines.append(f"  always @(*) assume(in_{port} == 1'b{value});")

    # Other resets are asserted with the first reset, as at power-up, and are free after it.
    for other, level in case.get("first_resets", {}).items():
        lines.append(f"  always @(*) if (!compare) assume(in_{other} == 1'b{0 if level == 'low' else 1});")

    # Both copies start from one state: exposed registers agree at the first step.
    outputs = {line.split("/", 1)[-1].strip().lstrip("\\") for line in open(os.path.join(work, "gold_outputs.txt"))}
    exposed = [name for name in compared if name[4:] not in outputs]
    connections = [f".{identifier(name)}({identifier(name)})" for name in inputs] + [".trigger(outputs_differ)"]
    connections += [f".{identifier(name)}({identifier(name)})" for name in exposed]
    lines.append("  wire trigger;")
    lines.append("  wire compare;")
    lines.append("  wire outputs_differ;")
    lines += [f"  wire {identifier(name)};" for name in exposed]
    # A start of zeros is already shared, and the mutated register may be a constant in the mutant.
    start_equal = " & ".join(map(identifier, exposed)) if exposed and case.get("start") != "zeros" else "1'b1"
    lines.append(f"  wire start_equal = {start_equal};")

    # Registers that the mutant may set apart are left out of the comparison.
    differences = []
    for pattern in case.get("differences", []):
        matched = [name for name in exposed if fnmatch.fnmatchcase(name[4:], pattern)]
        if not matched:
            raise RuntimeError(f"no compared register matches {pattern}")
        differences += matched
    if differences:
        kept = [name for name in compared if name not in differences]
        lines += [f"  wire {identifier(name)};" for name in compared if name not in exposed]
        connections += [f".{identifier(name)}({identifier(name)})" for name in compared if name not in exposed]
        lines.append(f"  assign trigger = ~({' & '.join(map(identifier, kept))});")
    else:
        lines.append("  assign trigger = outputs_differ;")

    # The invariant reads the gold copy's wires, which the miter routes out.
    if "invariant" in case:
        _, module, signals = case["invariant"]
        for wire in ["gold_" + wire for wires in signals.values() for wire in wires]:
            if wire not in ports:
                raise RuntimeError(f"{wire} is not an output of the miter")
            lines.append(f"  wire [{len(ports[wire]['bits']) - 1}:0] {identifier(wire)};")
            connections.append(f".{identifier(wire)}({identifier(wire)})")
        pins = [f".{name}({{{', '.join(identifier('gold_' + wire) for wire in wires)}}})" for name, wires in signals.items()]
        # A checker sized by the taps gets the RTL's own figure.
        parameters = ""
        if "parameter integer TAPS" in open(os.path.join(CASES, case["invariant"][0])).read():
            taps = re.search(r"TAPS = (\d+);", open(os.path.join(ROOT, "rtl", "crx_params.vh")).read()).group(1)
            parameters = f" #(.TAPS({taps}))"
        lines.append(f"  {module}{parameters} u_invariant (.enable(compare), {', '.join(pins)});")

    lines.append(f"  miter u_miter ({', '.join(connections)});")
    aligned = 1 if multiclock and case.get("asynchronous_reset") else 0
    # From a start of zeros the first reset needs only the length of any
    # later one, which admits every longer first reset as well.
    compare_from = f", .FIRST({length}), .COMPARE_FROM(0)" if case.get("start") == "zeros" else ""
    lines.append(f"  mutant_reset_env #(.ACTIVE_LOW({1 if active == 'low' else 0}), .LENGTH({length}), .ALIGNED({aligned}){compare_from}) "
                 f"u_env (.clk(in_clk), .reset_pin({identifier('in_' + reset)}), .trigger(trigger), "
                 f".start_equal(start_equal), .compare(compare));")
    lines.append("endmodule")
    with open(os.path.join(work, "proof.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_sby(case, work, multiclock):
    environment = [os.path.join(CASES, "reset_env.sv")]
    if "clocks" in case:
        environment.append(os.path.join(CASES, "clock_env.sv"))
    if "invariant" in case:
        environment.append(os.path.join(CASES, case["invariant"][0]))
    depth = case.get("depth", DEPTH)
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("[options]\nmode prove\n")
        handle.write(f"depth {depth * 2 if multiclock else depth}\n")
        handle.write(f"multiclock {'on' if multiclock else 'off'}\n\n")
        handle.write(f"[engines]\n{case.get('engine', 'smtbmc yices')}\n\n")
        handle.write("[script]\nread_rtlil miter.il\n")
        if case.get("start") == "zeros":
            handle.write("setundef -zero -init miter\n")
        handle.write(f"read -formal {' '.join(os.path.basename(path) for path in environment)} proof.sv\n")
        handle.write("prep -top proof\n\n")
        handle.write("[files]\nmiter.il\n" + "\n".join(environment) + "\nproof.sv\n")


def prove(name, case):
    work = os.path.join(BUILD, name)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    jobs = []
    for side in ("gold", "gate"):
        source, files = prepared_sources(name, case, work, side)
        jobs.append(subprocess.Popen(elaborate(case, side, source, files, work), cwd=work, env=ENVIRONMENT,
                                     stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT))
    try:
        codes = [job.wait(timeout=TIMEOUT) for job in jobs]
    except subprocess.TimeoutExpired:
        for job in jobs:
            job.kill()
        raise
    if any(codes):
        raise RuntimeError(f"{name}: elaboration failed, see {work}/gold.log and gate.log")
    check_cuts(case, work)

    build_miter(case, work)
    statistics = open(os.path.join(work, "miter.log")).read()
    multiclock = bool(re.search(r"\$dlatch|\$adff", statistics)) or "clocks" in case
    write_wrapper(case, work, multiclock)
    write_sby(case, work, multiclock)

    shutil.rmtree(os.path.join(work, "proof"), ignore_errors=True)
    status = run(["sby", "-f", "proof.sby"], os.path.join(work, "sby.log"), work)
    log = open(os.path.join(work, "sby.log")).read()
    model = os.path.join(work, "proof", "model", "design.log")
    if os.path.exists(model) and re.search(r"implicitly declared|has no driver", open(model).read()):
        raise RuntimeError(f"{name}: the proof wrapper leaves a wire undriven, see {model}")
    seconds = time.time() - start

    # A base case that breaks the invariant shows a wrong invariant, not a difference.
    if re.search(r"DONE \(PASS", log) and status == 0:
        verdict = "equivalent"
    elif re.search(r"failed assertion proof\.u_invariant\.\S+ at \S+ step", log):
        verdict = "invariant broken"
    elif re.search(r"DONE \(FAIL", log):
        verdict = "different"
    else:
        verdict = "undecided"
    cells = re.search(r"(\d+) cells\n", statistics)
    print(f"{name}: {verdict} at the ports of {case['level']} in {seconds:.0f} s "
          f"({cells.group(1) if cells else '?'} cells left in the miter, multiclock {'on' if multiclock else 'off'}, "
          f"{'engine ' + case['engine'] if 'engine' in case else 'depth %d cycles' % case.get('depth', DEPTH)}), "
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
