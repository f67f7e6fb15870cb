#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
LIMIT_PS = 5.0
AGREEMENT_PS = 0.5
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
EDGE_PATTERNS = (("in", "win_*"), ("in", "tap_*"), ("in", "cfg_*"), ("in", "rst_n"),
                 ("out", "eq_*"), ("out", "grad_*"), ("out", "rpl_*"))
SCRIPT = Path(__file__).resolve().parent / "view_timing.tcl"
NUMBER = r"-?\d+(?:\.\d+)?"


class CheckError(Exception):
    pass


def number(text):
    return None if text == "no path" else float(text)


def shown(value):
    return "no path" if value is None else f"{value:.1f}"


# SESSIONS
def run_session(out, name, environment):
    log = out / "logs" / f"{name}.log"
    tsv = out / "sessions" / f"{name}.tsv"
    log.parent.mkdir(parents=True, exist_ok=True)
    tsv.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as file:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "2", str(SCRIPT)],
                                env={"FLOW_HOME": "/opt/orfs/flow", **os.environ, **environment, "OUT": str(tsv)},
                                stdout=file, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    print(f"session {name}: status {status} in {seconds:.0f} s, log in {log}", flush=True)
    if status != 0 or not tsv.is_file():
        errors = [line.strip() for line in log.read_text().splitlines() if "VIEW ERROR" in line or line.startswith("Error")]
        raise CheckError(f"session {name} failed (status {status}): {'; '.join(errors[:3]) or 'see its log'}")
    return read_session(tsv)


def read_session(tsv):
    result = {"reference": [], "worst": {}, "groups": {}, "edges": []}
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "reference" and len(fields) == 5:
            result["reference"].append(fields[1:])
        elif kind == "worst" and len(fields) == 3:
            result["worst"][fields[1]] = float(fields[2])
        elif kind == "group" and len(fields) == 5:
            result["groups"][fields[1]] = {"direction": fields[2], "setup": number(fields[3]), "hold": number(fields[4])}
        elif kind == "edge" and len(fields) == 6:
            result["edges"].append({"lane": fields[1], "direction": fields[2], "pattern": fields[3],
                                    "setup": number(fields[4]), "hold": number(fields[5])})
        else:
            raise CheckError(f"{tsv}: line not understood: {line!r}")
    if not result["groups"]:
        raise CheckError(f"{tsv}: no port groups")
    return result


def need(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    return str(path)


def lane_view_of(config):
    settings = tomllib.loads(Path(need(f"signoff/{config}.toml")).read_text())
    for macro in settings.get("macro", []):
        if macro.get("name") == "crx_lane":
            return macro["lib"]
    raise CheckError(f"signoff/{config}.toml has no crx_lane macro")


def signoff_figures(config):
    figures = json.loads(Path(need(f"build/signoff/{config}/report.json")).read_text())["figures"]
    found = {}
    for corner in CORNERS:
        for mode in MODES:
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                found[corner, mode, check] = figures[key] * 1000 if key in figures else None
    return found


def level_chain(out, level, config, view_dir, corner, mode):
    stem = f"{level}_{corner}_{mode}"
    signoff = {
        "SESSION": "signoff", "LEVEL": level, "CORNER": corner, "MODE": mode,
        "NETLIST": need(f"build/signoff/{config}/layout/final.v"),
        "SPEF": need(f"build/signoff/{config}/parasitics/{corner}.spef"),
        "EFFECTIVE_SDC": need(f"build/signoff/{config}/timing/{mode}/{corner}/effective.sdc"),
    }
    if level == "crx_top":
        side = "slow" if corner == "SS" else "fast"
        lane_view = lane_view_of(config).get(side)
        if not lane_view:
            raise CheckError(f"signoff/{config}.toml gives no {side} view of crx_lane")
        signoff["LANE_VIEW"] = need(lane_view)
    view = {
        "SESSION": "view", "LEVEL": level, "CORNER": corner, "MODE": mode,
        "VIEW": need(f"{view_dir}/{level}_{corner.lower()}.lib"),
        "REFERENCE": str(out / "sessions" / f"{stem}_signoff.tsv"),
    }
    return run_session(out, f"{stem}_signoff", signoff), run_session(out, f"{stem}_view", view)


# FLAT REPORT
def flat_edges(flat_dir, corner, mode):
    report = Path(need(f"{flat_dir}/flat_{corner}_{mode}.rpt"))
    lines = report.read_text().splitlines()
    try:
        start = lines.index("=== LANE EDGES BY PORT GROUP ===")
    except ValueError:
        raise CheckError(f"{report} has no section LANE EDGES BY PORT GROUP")
    rows = []
    for line in lines[start + 1:]:
        if line.startswith("==="):
            break
        if not line.strip() or line.startswith("lane  direction  ports"):
            continue
        match = re.fullmatch(rf"(u_lane\d)  (in|out)  (\S+)  ({NUMBER}|no path)  ({NUMBER}|no path)", line.strip())
        if not match:
            raise CheckError(f"{report}: line not understood in lane edges: {line!r}")
        lane, direction, pattern, setup, hold = match.groups()
        rows.append({"lane": lane, "direction": direction, "pattern": pattern, "setup": number(setup), "hold": number(hold)})
    return rows


def worst_over_lanes(rows, source):
    found = {}
    for direction, pattern in EDGE_PATTERNS:
        for check in CHECKS:
            picked = [row for row in rows if row["direction"] == direction and row["pattern"] == pattern]
            if sorted(row["lane"] for row in picked) != list(LANES):
                raise CheckError(f"{source}: {direction} {pattern} is not given once for each of the four lanes")
            values = [(row[check], row["lane"]) for row in picked if row[check] is not None]
            found[direction, pattern, check] = min(values) if values else (None, "-")
    return found


# COMPARISON
def judge(view, reference):
    if view is None and reference is None:
        return None, "no path"
    if view is None:
        return None, "FAIL, no path through the view"
    if reference is None:
        return None, "view only"
    optimism = view - reference
    return optimism, "FAIL" if optimism > LIMIT_PS else "ok"


def compare_level(level, sessions, figures):
    rows, fails, summary = [], [], []
    for (corner, mode), (signoff, view) in sessions.items():
        names = sorted(set(signoff["groups"]) | set(view["groups"]))
        for name in names:
            if name not in view["groups"] or name not in signoff["groups"]:
                fails.append(f"FAIL {level} {name} {corner} {mode}: port group on one side only")
                continue
            for check in CHECKS:
                value = view["groups"][name][check]
                reference = signoff["groups"][name][check]
                optimism, verdict = judge(value, reference)
                rows.append([level, corner, mode, name, signoff["groups"][name]["direction"], check,
                             shown(value), shown(reference), shown(optimism), verdict])
                if verdict.startswith("FAIL"):
                    fails.append(f"FAIL {level} {name} {check} {corner} {mode}: view {shown(value)} ps, "
                                 f"sign-off {shown(reference)} ps" +
                                 (f", optimistic by {optimism:.1f} ps" if optimism is not None else ", no path through the view"))
        if not figures:
            continue
        for check in CHECKS:
            figure = figures.get((corner, mode, check))
            worst = signoff["worst"].get(check)
            agrees = figure is not None and worst is not None and abs(worst - figure) <= AGREEMENT_PS
            summary.append([level, corner, mode, check, shown(worst), shown(figure), "ok" if agrees else "FAIL"])
            if not agrees:
                fails.append(f"FAIL {level} {check} {corner} {mode}: the session on sign-off's inputs gives "
                             f"{shown(worst)} ps against sign-off's {shown(figure)} ps")
    return rows, fails, summary


def compare_edges(sessions, flat_dir):
    rows, fails = [], []
    for corner in CORNERS:
        for mode in MODES:
            views = worst_over_lanes(sessions[corner, mode][0]["edges"], f"crx_top {corner} {mode} session")
            flat = worst_over_lanes(flat_edges(flat_dir, corner, mode), f"{flat_dir}/flat_{corner}_{mode}.rpt")
            for direction, pattern in EDGE_PATTERNS:
                for check in CHECKS:
                    value, value_lane = views[direction, pattern, check]
                    reference, reference_lane = flat[direction, pattern, check]
                    optimism, verdict = judge(value, reference)
                    rows.append([corner, mode, pattern, direction, check, shown(value), value_lane,
                                 shown(reference), reference_lane, shown(optimism), verdict])
                    if verdict.startswith("FAIL"):
                        fails.append(f"FAIL lane edge {pattern} {check} {corner} {mode}: lane views {shown(value)} ps "
                                     f"({value_lane}), flat {shown(reference)} ps ({reference_lane})" +
                                     (f", optimistic by {optimism:.1f} ps" if optimism is not None else ""))
    return rows, fails


# TABLES
def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def write_tables(out, level_rows, summary_rows, edge_rows, reference_rows):
    level_header = ["level", "corner", "mode", "group", "direction", "check", "view (ps)", "sign-off (ps)",
                    "optimism (ps)", "verdict"]
    summary_header = ["level", "corner", "mode", "check", "worst on sign-off's inputs (ps)", "sign-off report (ps)", "verdict"]
    edge_header = ["corner", "mode", "ports", "direction", "check", "lane views (ps)", "lane", "flat (ps)", "lane",
                   "optimism (ps)", "verdict"]
    for name, header, rows in (("view_table.tsv", level_header, level_rows),
                               ("level_worst.tsv", summary_header, summary_rows),
                               ("lane_edges.tsv", edge_header, edge_rows)):
        (out / name).write_text("\n".join("\t".join(map(str, row)) for row in [header] + rows) + "\n")
    reference_header = ["level", "corner", "mode", "clock", "reference pin of the budgets", "early (ps)", "late (ps)"]
    text = ["WHOLE LEVEL ON SIGN-OFF'S INPUTS", "", text_table(summary_header, summary_rows), "",
            "REFERENCE OF THE PORT BUDGETS", "", text_table(reference_header, reference_rows), ""]
    for level in sorted({row[0] for row in level_rows}, reverse=True):
        for corner in CORNERS:
            for mode in MODES:
                rows = [row[3:] for row in level_rows if row[0] == level and row[1] == corner and row[2] == mode]
                text += [f"{level.upper()} PORT GROUPS, {corner} {mode.upper()}", "", text_table(level_header[3:], rows), ""]
    if edge_rows:
        text += ["LANE EDGES AT THE TOP, WORST OF FOUR LANES", "", text_table(edge_header, edge_rows), ""]
    (out / "view_table.txt").write_text("\n".join(text))


def run_levels(out, levels, jobs):
    results, errors = {}, []
    chains = [(level, config, view_dir, corner, mode)
              for level, config, view_dir in levels for corner in CORNERS for mode in MODES]
    chains.sort(key=lambda chain: chain[0] != "crx_top")

    def attempt(chain):
        try:
            results[chain[0], chain[3], chain[4]] = level_chain(out, *chain)
        except CheckError as error:
            errors.append(str(error))

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(attempt, chains))
    return results, errors


def sessions_of(results, level):
    missing = [f"{corner} {mode}" for corner in CORNERS for mode in MODES if (level, corner, mode) not in results]
    if missing:
        raise CheckError(f"no results at {', '.join(missing)}")
    return {(corner, mode): results[level, corner, mode] for corner in CORNERS for mode in MODES}


# MAIN CHECK
def check(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    levels = [("crx_lane", *arguments.lane.split(":", 1)), ("crx_top", *arguments.top.split(":", 1))]
    start = time.time()
    results, errors = run_levels(out, levels, arguments.jobs)
    level_rows, summary_rows, reference_rows, fails, verdicts = [], [], [], [], []
    for level, config, _ in levels:
        try:
            sessions = sessions_of(results, level)
            rows, level_fails, summary = compare_level(level, sessions, signoff_figures(config))
        except CheckError as error:
            errors.append(f"{level}: {error}")
            verdicts.append(f"FAIL {level}: could not be checked")
            continue
        level_rows += rows
        summary_rows += summary
        reference_rows += [[level, corner, mode, *reference] for (corner, mode), (signoff, _) in sessions.items()
                           for reference in signoff["reference"]]
        fails += level_fails
        failed = sum(row[-1].startswith("FAIL") for row in rows)
        apart = sum(row[-1] == "FAIL" for row in summary)
        verdicts.append(f"{'FAIL' if level_fails else 'PASS'} {level}: {failed} of {len(rows)} group checks optimistic "
                        f"by more than {LIMIT_PS:g} ps or without a path through the view, "
                        f"{apart} of {len(summary)} worst slacks apart from sign-off's report")
    edge_rows = []
    try:
        sessions = sessions_of(results, "crx_top")
        edge_rows, edge_fails = compare_edges(sessions, arguments.flat)
        fails += edge_fails
        verdicts.append(f"{'FAIL' if edge_fails else 'PASS'} lane edges: {len(edge_fails)} of {len(edge_rows)} checks "
                        f"optimistic by more than {LIMIT_PS:g} ps against flat timing")
    except CheckError as error:
        errors.append(f"lane edges: {error}")
        verdicts.append("FAIL lane edges: could not be checked")
    write_tables(out, level_rows, summary_rows, edge_rows, reference_rows)
    for line in errors + fails + verdicts:
        print(line)
    passed = not errors and not fails
    print(f"view_table: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s, tables in {out}/view_table.txt")
    return 0 if passed else 1


# SELF-TEST
# A copy of the lane's SS view with the setup arcs of one input group moved
# so that its slack ends 10 ps over sign-off's must fail, naming that group.
def loosen_setup(text, group, delta):
    edits = 0
    pieces = []
    position = 0
    for match in re.finditer(r'pin\("' + re.escape(group) + r'(\[\d+\])?"\)\s*\{', text):
        if match.start() < position:
            continue
        end = block_end(text, match.end() - 1)
        block = text[match.start():end]
        pieces.append(text[position:match.start()])
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            stop = block_end(block, timing.end() - 1)
            if re.search(r"timing_type\s*:\s*setup_", block[timing.start():stop]):
                inner = re.sub(r"values\(([^)]*)\)",
                               lambda values: re.sub(r"-?\d+\.\d+", lambda figure: f"{float(figure.group()) - delta:.5f}",
                                                     values.group()),
                               block[timing.start():stop])
                block = block[:timing.start()] + inner + block[stop:]
                edits += 1
        pieces.append(block)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), edits


def block_end(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced braces in the view")


def selftest(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    config, view_dir = arguments.lane.split(":", 1)
    corner, mode = "SS", "func"
    signoff, clean = level_chain(out, "crx_lane", config, view_dir, corner, mode)
    candidates = [(clean["groups"][name]["setup"] - group["setup"], name)
                  for name, group in signoff["groups"].items()
                  if group["direction"] == "input" and group["setup"] is not None
                  and clean["groups"].get(name, {}).get("setup") is not None]
    if not candidates:
        raise CheckError("no input group with a setup path on both sides")
    optimism, group = min(candidates)
    delta = 10.0 - optimism
    original = Path(need(f"{view_dir}/crx_lane_{corner.lower()}.lib"))
    text, edits = loosen_setup(original.read_text(), group, delta)
    if not edits:
        raise CheckError(f"no setup arcs of {group} found in {original}")
    faulty = out / f"crx_lane_{corner.lower()}_{group}_loose.lib"
    faulty.write_text(text)
    print(f"self-test: {edits} setup arcs of {group} loosened by {delta:.1f} ps in {faulty} "
          f"(the clean view is {optimism:+.1f} ps against sign-off)")
    bad = run_session(out, f"crx_lane_{corner}_{mode}_loose_view", {
        "SESSION": "view", "LEVEL": "crx_lane", "CORNER": corner, "MODE": mode, "VIEW": str(faulty),
        "REFERENCE": str(out / "sessions" / f"crx_lane_{corner}_{mode}_signoff.tsv")})
    _, clean_fails, _ = compare_level("crx_lane", {(corner, mode): (signoff, clean)}, {})
    _, bad_fails, _ = compare_level("crx_lane", {(corner, mode): (signoff, bad)}, {})
    new_fails = [line for line in bad_fails if line not in clean_fails]
    for line in new_fails:
        print(line)
    named = [line for line in new_fails if line.startswith(f"FAIL crx_lane {group} setup ")]
    if named:
        print(f"view_table self-test: PASS, the loosened copy failed naming {group} setup")
        return 0
    print(f"view_table self-test: FAIL, the loosened copy gave no FAIL naming {group} setup")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="crx_lane:build/crx_lane", help="sign-off configuration and view folder of the lane")
    parser.add_argument("--top", default="crx_top:build/crx_top", help="sign-off configuration and view folder of the top")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing reports")
    parser.add_argument("--out", default="build/view")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        return selftest(arguments) if arguments.selftest else check(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("view_table: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
