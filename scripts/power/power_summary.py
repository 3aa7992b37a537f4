#!/usr/bin/env python3
"""Standard-cell power of the three workloads, and the idle and partial ratios against full load."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# the specification's limits (Jura-DSP partition specification, Power)
RATIO_LIMITS = {"idle": 0.15, "partial": 0.60}
FULL_LOAD = "workload"
RUNS = ("workload", "idle", "partial")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
NUMBER = r"[-+0-9.eE]+"
GROUP_LINE = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%\s*$")


class ReportError(Exception):
    pass


def read_power_report(path):
    """Group totals in watts, the annotation counts and the parasitics line of one power run."""
    text = Path(path).read_text()
    groups = {}
    for line in text.splitlines():
        match = GROUP_LINE.match(line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = float(match.group(5))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no power row for {', '.join(missing)}")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.MULTILINE)
    parasitics = re.search(r"^parasitics: (.+)$", text, re.MULTILINE)
    if not (annotated and unannotated and parasitics):
        raise ReportError(f"{path}: no activity annotation or parasitics line")
    return {
        "groups": groups,
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)),
        "parasitics": parasitics.group(1),
    }


def read_simulation_log(path, run):
    text = Path(path).read_text()
    figures = {}
    for line in text.splitlines():
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    window = (figures.get(f"{run}_from_ns"), figures.get(f"{run}_to_ns"))
    if None in window:
        raise ReportError(f"{path}: no window FIGURE lines for {run}")
    lines = text.splitlines()
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return {"window": tuple(float(edge) for edge in window), "passed": passed}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with RUN.log and RUN.power.rpt for each run")
    parser.add_argument("--netlist", required=True, help="netlist as named in the flow")
    parser.add_argument("--netlist-copy", help="the copy that was simulated, for its hash")
    parser.add_argument("--commit", help="commit of the checkout that made the netlist")
    parser.add_argument("--spef", help="the parasitics as named in the flow, with the copy that was read")
    parser.add_argument("--spef-copy", help="the copy of the parasitics that was read, for its hash")
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("--idle-limit", type=float,
                        help="idle against full load where a release's specification sets its own, such as 0.075")
    args = parser.parse_args()
    if args.idle_limit is not None:
        RATIO_LIMITS["idle"] = args.idle_limit

    folder = Path(args.dir)
    failures = []
    results = {}
    for run in RUNS:
        try:
            power = read_power_report(folder / f"{run}.power.rpt")
            simulation = read_simulation_log(folder / f"{run}.log", run)
        except (OSError, ReportError) as error:
            failures.append(str(error))
            continue
        groups = power["groups"]
        results[run] = {
            "standard_cell_w": groups["Total"] - groups["Macro"],
            "macro_w": groups["Macro"],
            **power,
            **simulation,
        }
        if not simulation["passed"]:
            failures.append(f"{run}: the testbench did not pass on this netlist")
        if power["unannotated"] > 0:
            failures.append(f"{run}: {power['unannotated']} pins have no activity from the simulation")

    lines = [f"netlist {args.netlist}"]
    if args.netlist_copy:
        digest = hashlib.sha256(Path(args.netlist_copy).read_bytes()).hexdigest()
        lines.append(f"netlist_sha256 {digest[:16]}")
    if args.commit:
        lines.append(f"commit {args.commit}")
    if args.spef and args.spef_copy:
        digest = hashlib.sha256(Path(args.spef_copy).read_bytes()).hexdigest()
        lines.append(f"spef {args.spef} sha256 {digest[:16]}")
    if results:
        lines.append(f"parasitics {next(iter(results.values()))['parasitics']}")
    lines.append("run       window_ns              bench  standard_cells_mw  macros_mw  ratio   limit")
    full = results.get(FULL_LOAD)
    for run in RUNS:
        if run not in results:
            lines.append(f"{run:<9} not measured")
            continue
        result = results[run]
        ratio_text = ""
        limit_text = ""
        if run in RATIO_LIMITS and full and full["standard_cell_w"] > 0:
            ratio = result["standard_cell_w"] / full["standard_cell_w"]
            ratio_text = f"{100 * ratio:.1f}%"
            limit_text = f"{round(100 * RATIO_LIMITS[run], 3):g}%"
            if ratio > RATIO_LIMITS[run]:
                failures.append(f"{run}: {ratio_text} of full load, above the limit of {limit_text}")
        elif run in RATIO_LIMITS:
            failures.append(f"{run}: no full-load figure to compare with")
        window = f"{result['window'][0]:.1f}-{result['window'][1]:.1f}"
        lines.append(f"{run:<9} {window:<22} {'PASS' if result['passed'] else 'FAIL':<6} "
                     f"{1000 * result['standard_cell_w']:>17.3f}  {1000 * result['macro_w']:>9.3f}  "
                     f"{ratio_text:<6}  {limit_text}")
    for failure in failures:
        lines.append(f"miss: {failure}")
    lines.append(f"power {'FAIL' if failures else 'PASS'}")

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
