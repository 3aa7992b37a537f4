#!/usr/bin/env python3
"""Worst paths, clock-gate enables, exception endpoints and clock arrival of one sign-off run."""

import argparse
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSION_SCRIPT = HERE / "paths.tcl"

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TYPICAL = "typ_1p20V_25C"
SESSIONS = [("func", SLOW), ("func", FAST), ("shift", SLOW)]
CORNERS = [SLOW, TYPICAL, FAST]
PATH_COUNT = 5
# slacks are printed to 0.1 ps in the reports and to 1 fs in sign-off's tables
AGREEMENT_NS = 0.0005

SRAM_CELL = re.compile(r"^RM_IHPSG13_")
GATE_CELL = re.compile(r"^sg13g2_\w*lgcp_\d+$")
RING = re.compile(r"^u_ring\.")
ACCUMULATOR = re.compile(r"^g_mac\[\d+\]\.u_mac\.")
CLASSES = ("port", "clock-gate enable", "ring to accumulator", "SRAM", "crossing bound")


class Failure(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path.read_text()


# report_checks, full_clock_expanded with slew, cap and fanout

POINT_PHRASES = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|clock uncertainty|clock reconvergence pessimism|input external delay|output external delay"
    r"|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|max_delay|min_delay"
    r"|data arrival time|data required time|time (borrowed|given) (from|to) \S+ ?\S*)$")
PIN_POINT = re.compile(r"^([\^v]) (\S+) \(([^()]+)\)$")
SLACK = re.compile(r"^(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
KIND = re.compile(r"^\((rising|falling) edge-triggered flip-flop clocked by (\S+)\)$"
                  r"|^\((input|output) port clocked by (\S+)\)$|^\((input|output) port\)$"
                  r"|^\(internal path (start|end)point\)$"
                  r"|^\((setup|hold|recovery|removal) check against (rising|falling)-edge clock (\S+)\)$"
                  r"|^\((rising|falling) clock gating-check end-point clocked by (\S+)\)$")


def kind_of(line, where):
    match = KIND.match(line)
    if not match:
        raise Failure(f"{where}: unparsed line: {line}")
    return line[1:-1]


def parse_report(text, where):
    """Paths of a report_checks report. Every line must be understood."""
    paths = []
    path = None
    lines = text.split("\n")
    at = 0
    while at < len(lines):
        line = lines[at].strip()
        at += 1
        if not line or re.match(r"^-+$", line) or HEADER.match(line):
            continue
        if line.startswith("[WARNING STA-1010]") or line == "No paths found.":
            continue
        if line.startswith("Startpoint: "):
            path = {"start": line.split(": ", 1)[1].split(" (")[0], "points": [], "slack": None}
            paths.append(path)
            path["start_kind"] = kind_of(line.split(" ", 2)[2] if " (" in line else lines[at].strip(), where)
            if " (" not in line:
                at += 1
            continue
        if path is None:
            raise Failure(f"{where}: unparsed line before any path: {line}")
        if line.startswith("Endpoint: "):
            path["end"] = line.split(": ", 1)[1].split(" (")[0]
            path["end_kind"] = kind_of(line.split(" ", 2)[2] if " (" in line else lines[at].strip(), where)
            if " (" not in line:
                at += 1
            continue
        if line.startswith("Path Group: "):
            path["group"] = line.split(": ", 1)[1]
            continue
        if line.startswith("Path Type: "):
            path["type"] = line.split(": ", 1)[1]
            if path["type"] not in ("max", "min"):
                raise Failure(f"{where}: unparsed path type: {line}")
            continue
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
            continue
        words = line.split()
        numbers = []
        while words and NUMBER.match(words[0]):
            numbers.append(float(words.pop(0)))
        description = " ".join(words)
        pin = PIN_POINT.match(description)
        phrase = re.sub(r"^[\^v] ", "", description)
        if not numbers or not (pin or POINT_PHRASES.match(phrase)):
            raise Failure(f"{where}: unparsed line: {line}")
        point = {"text": description, "time": numbers[-1], "delay": numbers[-2] if len(numbers) >= 2 else None,
                 "driver": len(numbers) == 5}
        if pin:
            point.update(edge=pin.group(1), pin=pin.group(2), cell=pin.group(3))
        path["points"].append(point)
    for path in paths:
        for key in ("end", "group", "type", "slack"):
            if path.get(key) is None:
                raise Failure(f"{where}: the path from {path['start']} has no {key}")
        if not any(point["text"] == "data arrival time" for point in path["points"]):
            raise Failure(f"{where}: the path from {path['start']} has no data arrival time")
    return paths


def data_points(path):
    """The launch and data stages: from the startpoint's clock or port pin to the endpoint."""
    points = path["points"]
    arrival = next(index for index, point in enumerate(points) if point["text"] == "data arrival time")
    first = None
    for index, point in enumerate(points[:arrival]):
        name = point.get("pin", "")
        if name == path["start"] or name.startswith(path["start"] + "/"):
            first = index
            break
    if first is None:
        raise Failure(f"no point of the startpoint {path['start']} in its path")
    # A register's clock pin opens the launch, its output is the first stage.
    if points[first]["pin"] != path["start"] and not points[first]["driver"]:
        first += 1
    return [point for point in points[first:arrival] if "pin" in point]


def end_point(path):
    stages = data_points(path)
    if not stages:
        raise Failure(f"the path from {path['start']} has no data stage")
    return stages[-1]


def largest_stage(path):
    stage = max(data_points(path), key=lambda point: point["delay"] or 0.0)
    if stage["driver"]:
        return f"cell {stage['pin'].rsplit('/', 1)[0]} ({stage['cell']}) {stage['delay']:.3f} ns"
    return f"net into {stage['pin']} {stage['delay']:.3f} ns"


def classes(path):
    end = end_point(path)
    start = data_points(path)[0]
    found = []
    if "port" in path["start_kind"] or "port" in path["end_kind"]:
        found.append("port")
    if end["pin"].endswith("/GATE") and GATE_CELL.match(end["cell"]):
        found.append("clock-gate enable")
    if RING.match(path["start"]) and ACCUMULATOR.match(path["end"]):
        found.append("ring to accumulator")
    if SRAM_CELL.match(start["cell"]) or SRAM_CELL.match(end["cell"]):
        found.append("SRAM")
    # A delay bound between two clocks; a bound from an unclocked input is a port's
    clocks = set()
    for kind in (path["start_kind"], path["end_kind"]):
        clocks.update(re.findall(r"clock(?:ed by)? (\S+)$", kind))
    if len(clocks) > 1 or path["group"] == "path delay" and "clocked by" in path["start_kind"]:
        found.append("crossing bound")
    return ", ".join(found) or "other"


def path_row(path):
    return {"start": path["start"], "end": end_point(path)["pin"], "slack_ns": path["slack"],
            "largest_stage": largest_stage(path), "class": classes(path), "group": path["group"]}


# sign-off's own files

def quoted_list(text, name, where):
    match = re.search(r"^set ::so::" + re.escape(name) + r" \[list((?: \"[^\"]*\")*)\]$", text, re.M)
    if not match:
        raise Failure(f"{where}: no list {name}")
    return re.findall(r"\"([^\"]*)\"", match.group(1))


def quoted(text, name, where):
    match = re.search(r"^set ::so::" + re.escape(name) + r" \"([^\"]*)\"$", text, re.M)
    if not match:
        raise Failure(f"{where}: no setting {name}")
    return match.group(1)


def table_rows(path, kinds):
    """Rows of sign-off's tab-separated tables whose first word is one of kinds."""
    rows = {kind: [] for kind in kinds}
    for line in read_text(path).split("\n"):
        words = line.split("\t")
        if words[0] in rows:
            rows[words[0]].append(words[1:])
    return rows


def signoff_slacks(timing_dir):
    slacks = {}
    for side, role, port, value, pin, start in table_rows(timing_dir / "sta.tsv", ["slack"])["slack"]:
        slacks[(side, pin)] = min(float(value), slacks.get((side, pin), float("inf")))
    if not slacks:
        raise Failure(f"{timing_dir / 'sta.tsv'}: no slack rows")
    return slacks


def slack_item(report, name):
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            match = re.match(r"^(-?[\d.e+-]+) ns \(at least [^)]*\), (\S+) to (\S+)$", item["text"])
            if not match:
                raise Failure(f"report.json: unparsed slack item {name}: {item['text']}")
            return float(match.group(1)), match.group(2), match.group(3)
    raise Failure(f"report.json: no slack item {name}")


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except KeyError:
        raise Failure(f"report.json: no figure {check}.{name}") from None


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# sessions

def session_settings(signoff_dir, root, report, mode, corner):
    timing_dir = signoff_dir / "timing" / mode / corner
    script = read_text(timing_dir / "sta.tcl")
    where = timing_dir / "sta.tcl"
    libraries = quoted_list(script, "libs", where)
    sdc = quoted_list(script, "sdc", where)
    if len(sdc) != 1:
        raise Failure(f"{where}: {len(sdc)} SDC files, the session reads one")
    # The run may have been made in another checkout, so the SDC is taken
    # from this one and held to the run's hash of it.
    run_root = Path(quoted(script, "root", where))
    key = str(Path(sdc[0]).relative_to(run_root)) if Path(sdc[0]).is_absolute() else sdc[0]
    sdc_file = root / key
    if not sdc_file.is_file():
        raise Failure(f"missing file {sdc_file}")
    if report["inputs"].get(key) != sha256(sdc_file):
        raise Failure(f"{key} differs from the one that the sign-off run read")
    export = read_text(signoff_dir / "layout" / "export.tcl")
    lefs = quoted_list(export, "lefs", signoff_dir / "layout" / "export.tcl")
    layout = signoff_dir / "layout" / "final.def"
    spef = signoff_dir / "parasitics" / f"{corner}.spef"
    for file in [*libraries, *lefs, layout, spef]:
        if not Path(file).is_file():
            raise Failure(f"missing file {file}")
    return {"LEF_FILES": " ".join(lefs), "LIB_FILES": " ".join(libraries), "DEF_FILE": str(layout.resolve()),
            "SPEF_FILE": str(Path(spef).resolve()), "SDC_FILE": str(sdc_file.resolve()),
            "PROJECT_ROOT": str(root.resolve()), "PATH_COUNT": str(PATH_COUNT)}


def run_session(timer, threads, settings, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in out_dir.iterdir():
        stale.unlink()
    log = out_dir / "session.log"
    environment = dict(os.environ, OUT_DIR=str(out_dir.resolve()), **settings)
    with open(log, "w") as output:
        status = subprocess.run([timer, "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(SESSION_SCRIPT)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=out_dir).returncode
    text = read_text(log)
    if status != 0 or "SESSION DONE" not in text or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise Failure(f"the timing session in {out_dir} failed (exit {status}), see {log}")


# exceptions

def parse_exceptions(path):
    exceptions, endpoints, timed = [], {}, None
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line:
            continue
        words = line.split("\t")
        if words[0] == "exception" and len(words) == 4:
            exceptions.append({"command": words[1], "site": words[2], "count": int(words[3])})
            endpoints[words[2]] = []
        elif words[0] == "endpoint" and len(words) == 4 and words[1] in endpoints:
            endpoints[words[1]].append((words[2], words[3]))
        elif words[0] == "timed" and len(words) == 2:
            timed = int(words[1])
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    for exception in exceptions:
        exception["endpoints"] = endpoints[exception["site"]]
        if len(exception["endpoints"]) != exception["count"]:
            raise Failure(f"{path}: {exception['site']} lists {len(exception['endpoints'])} of {exception['count']} endpoints")
    if timed is None:
        raise Failure(f"{path}: no count of timed endpoints")
    return exceptions, timed


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def endpoint_groups(endpoints):
    """Endpoints by their pin, and by their name with the indices taken out, with their startpoints."""
    pins, names = {}, {}
    for pin, start in endpoints:
        terminal = pin.rsplit("/", 1)[-1] if "/" in pin else "port"
        pins[terminal] = pins.get(terminal, 0) + 1
        key = f"{pattern(pin)} from {pattern(start)}"
        names[key] = names.get(key, 0) + 1
    return (sorted(pins.items(), key=lambda item: (-item[1], item[0])),
            sorted(names.items(), key=lambda item: (-item[1], item[0])))


def audit_covers(signoff_dir, mode):
    covers = {}
    for command, site, count in table_rows(signoff_dir / "timing" / mode / SLOW / "audit.tsv", ["covers"])["covers"]:
        covers[Path(site.split(":")[0]).name + ":" + site.split(":")[1]] = int(count)
    return covers


# clocks

def clock_rows(report, signoff_dir):
    rows = []
    for corner in CORNERS:
        rows_of = table_rows(signoff_dir / "timing" / "func" / corner / "sta.tsv", ["sink", "register"])
        sinks, clock_of = {}, {}
        for clock, pin, arrival in rows_of["sink"]:
            sinks.setdefault(clock, []).append(float(arrival))
            clock_of[pin] = clock
        slews = {}
        for pin, on_macro, tied, clocked, ideal, rise, fall in rows_of["register"]:
            if pin in clock_of:
                slews.setdefault(clock_of[pin], []).append(max(float(rise), float(fall)))
        if not sinks or set(slews) != set(sinks):
            raise Failure(f"{corner}: sign-off's table has no clock sinks or no clock-pin slews")
        for clock in sorted(sinks):
            mean = statistics.fmean(sinks[clock])
            recorded = figure(report, "clocks", f"clock_arrival_{clock}_func_{corner}_ns")
            if abs(mean - recorded) > AGREEMENT_NS:
                raise Failure(f"{clock} at {corner}: mean arrival {mean:.4f} ns against sign-off's {recorded:.4f} ns")
            skew = next((item["text"] for item in report["checks"]["clocks"]["items"]
                         if item["name"] == f"port_skew/func/{corner}/{clock}"), None)
            if skew is None:
                raise Failure(f"report.json: no item port_skew/func/{corner}/{clock}")
            rows.append({"corner": corner, "clock": clock, "registers": len(sinks[clock]), "mean_ns": mean,
                         "min_ns": min(sinks[clock]), "max_ns": max(sinks[clock]),
                         "port_skew_ns": float(skew.split()[0]), "clock_pin_slew_max_ns": max(slews[clock])})
    return rows


# checks against sign-off

def agree(where, mine, theirs):
    if abs(mine - theirs) > AGREEMENT_NS:
        raise Failure(f"{where}: slack {mine:.4f} ns here against {theirs:.6f} ns in sign-off's run")


def check_paths(rows, slacks, side, where):
    for row in rows:
        key = (side, row["end"])
        if key not in slacks:
            raise Failure(f"{where}: sign-off's table has no {side} slack at {row['end']}")
        agree(f"{where} {row['end']}", row["slack_ns"], slacks[key])


def check_signoff_report(mine, theirs, where):
    """The paths of sign-off's own report that end where one here does, in the same path group, have the
    same slack. An end can be reported in two groups, such as a delay bound and its clock's."""
    by_end = {(end_point(path)["pin"], path["group"]): path["slack"] for path in mine}
    common = 0
    for path in theirs:
        key = (end_point(path)["pin"], path["group"])
        if key in by_end:
            agree(f"{where} {key[0]}", by_end[key], path["slack"])
            common += 1
    return common


def worst(paths, count):
    chosen = sorted(paths, key=lambda path: path["slack"])[:count]
    if len(chosen) < count:
        raise Failure(f"only {len(chosen)} paths where {count} were asked for")
    return [path_row(path) for path in chosen]


def gate_rows(path, report, corner):
    rows = []
    for line in read_text(path).split("\n"):
        if not line:
            continue
        words = line.split("\t")
        if words[0] == "gate" and len(words) == 3 and words[2] == "none":
            continue  # behind a closed spare region: no clock, no timing
        if words[0] != "gate" or len(words) != 8:
            raise Failure(f"{path}: unparsed line: {line}")
        gate, clock, arrival, count, flops, setup, hold = words[1:]
        mean = figure(report, "clocks", f"clock_arrival_{clock}_func_{corner}_ns")
        rows.append({"gate": gate, "clock": clock, "gate_arrival_ns": float(arrival), "registers": int(count),
                     "registers_mean_ns": float(flops), "domain_mean_ns": mean, "setup_slack_ns": float(setup),
                     "hold_slack_ns": float(hold)})
    if not rows:
        raise Failure(f"{path}: no gate")
    return rows


def analyse(signoff_dir, out_dir):
    report = json.loads(read_text(signoff_dir / "report.json"))
    result = {"signoff_dir": str(signoff_dir), "verdict": report.get("verdict")}

    sessions = {}
    for mode, corner in SESSIONS:
        folder = out_dir / f"{mode}_{corner}"
        sessions[(mode, corner)] = {name: parse_report(read_text(folder / f"{name}.rpt"), folder / f"{name}.rpt")
                                    for name in ("setup", "hold", "gate_setup", "gate_hold")}

    # worst paths
    func_slow, func_fast, shift_slow = sessions[("func", SLOW)], sessions[("func", FAST)], sessions[("shift", SLOW)]
    result["setup_func_slow"] = worst(func_slow["setup"], PATH_COUNT)
    result["hold_func_fast"] = worst(func_fast["hold"], PATH_COUNT)
    result["setup_shift_slow"] = worst(shift_slow["setup"], 1)
    result["gate_setup_func_slow"] = worst(func_slow["gate_setup"], 1)
    result["gate_hold_func_fast"] = worst(func_fast["gate_hold"], 1)
    for key, mode, corner, side, count in (("setup_func_slow", "func", SLOW, "max", PATH_COUNT),
                                           ("hold_func_fast", "func", FAST, "min", PATH_COUNT),
                                           ("setup_shift_slow", "shift", SLOW, "max", 1),
                                           ("gate_setup_func_slow", "func", SLOW, "max", 1),
                                           ("gate_hold_func_fast", "func", FAST, "min", 1)):
        if len(result[key]) != count:
            raise Failure(f"{key}: {len(result[key])} paths where {count} were asked for")
        timing_dir = signoff_dir / "timing" / mode / corner
        check_paths(result[key], signoff_slacks(timing_dir), side, key)
    # The worst path of each kind must be in sign-off's own report.
    for key, mode, corner, name in (("setup_func_slow", "func", SLOW, "setup"), ("hold_func_fast", "func", FAST, "hold"),
                                    ("setup_shift_slow", "shift", SLOW, "setup")):
        timing_dir = signoff_dir / "timing" / mode / corner
        theirs = parse_report(read_text(timing_dir / f"{name}.rpt"), timing_dir / f"{name}.rpt")
        mine = sessions[(mode, corner)][name]
        if not check_signoff_report(mine, theirs, f"{mode} {corner} {name}"):
            result.setdefault("notes", []).append(f"{mode} {corner} {name}: sign-off's report holds none of these paths")
    for key, item in (("setup_func_slow", f"setup/func/{SLOW}"), ("hold_func_fast", f"hold/func/{FAST}"),
                      ("setup_shift_slow", f"setup/shift/{SLOW}")):
        slack, start, end = slack_item(report, item)
        row = result[key][0]
        if not start.startswith(row["start"]) or end != row["end"]:
            raise Failure(f"{key}: worst path {row['start']} to {row['end']}, sign-off's {start} to {end}")
        agree(f"{key} worst", row["slack_ns"], slack)

    # clock gates
    gates = gate_rows(out_dir / f"func_{SLOW}" / "gates.tsv", report, SLOW)
    worst_gate = min(gates, key=lambda gate: gate["setup_slack_ns"])
    agree("worst gate", worst_gate["setup_slack_ns"], result["gate_setup_func_slow"][0]["slack_ns"])
    result["gates"] = {"count": len(gates), "worst_setup": worst_gate,
                       "earliest_before_own_registers": max(gates, key=lambda g: g["registers_mean_ns"] - g["gate_arrival_ns"]),
                       "earliest_before_domain_mean": max(gates, key=lambda g: g["domain_mean_ns"] - g["gate_arrival_ns"])}

    # exceptions
    total, counted, timed_total, listed = 0, 0, 0, []
    for mode in ("func", "shift"):
        exceptions, timed = parse_exceptions(out_dir / f"{mode}_{SLOW}" / "exceptions.tsv")
        covers = audit_covers(signoff_dir, mode)
        timed_total += timed
        for exception in exceptions:
            counted += 1
            row = {"mode": mode, "command": exception["command"], "site": exception["site"],
                   "endpoints": exception["count"]}
            row["pins"], row["names"] = endpoint_groups(exception["endpoints"])
            if exception["command"] != "set_case_analysis":
                if covers.get(exception["site"]) != exception["count"]:
                    raise Failure(f"{mode} {exception['site']}: {exception['count']} endpoints here, "
                                  f"{covers.get(exception['site'])} in sign-off's audit")
                total += exception["count"]
            listed.append(row)
        missing = set(covers) - {exception["site"] for exception in exceptions}
        if missing:
            raise Failure(f"{mode}: sign-off's audit counts exceptions not seen here: {sorted(missing)}")
    if counted != figure(report, "exceptions", "exceptions"):
        raise Failure(f"{counted} exceptions here, {figure(report, 'exceptions', 'exceptions')} in sign-off's count")
    if total != figure(report, "exceptions", "excepted_endpoints"):
        raise Failure(f"{total} excepted endpoints here, {figure(report, 'exceptions', 'excepted_endpoints')} in sign-off's")
    if timed_total != figure(report, "constrained", "timed_endpoints"):
        raise Failure(f"{timed_total} timed endpoints here, {figure(report, 'constrained', 'timed_endpoints')} in sign-off's")
    result["exceptions"] = listed
    result["excepted_endpoints"] = total
    result["timed_endpoints"] = timed_total

    result["clocks"] = clock_rows(report, signoff_dir)
    return result


def summary(result):
    lines = [f"sign-off run: {result['signoff_dir']} (verdict {result['verdict']})", ""]
    for key, title in (("setup_func_slow", "setup, func, slow"), ("hold_func_fast", "hold, func, fast"),
                       ("setup_shift_slow", "setup, shift, slow"), ("gate_setup_func_slow", "clock-gate enable setup, func, slow"),
                       ("gate_hold_func_fast", "clock-gate enable hold, func, fast")):
        lines.append(title)
        for row in result[key]:
            lines.append(f"  {row['slack_ns']:8.4f} ns  {row['start']} -> {row['end']}")
            lines.append(f"            class: {row['class']}; largest stage: {row['largest_stage']}")
        lines.append("")
    gates = result["gates"]
    lines.append(f"clock gates: {gates['count']}")
    for key, text in (("worst_setup", "worst enable setup"), ("earliest_before_own_registers", "earliest before its registers"),
                      ("earliest_before_domain_mean", "earliest before the domain's mean")):
        gate = gates[key]
        lines.append(f"  {text}: {gate['gate']} ({gate['clock']}), setup slack {gate['setup_slack_ns']:.4f} ns, "
                     f"clock at {gate['gate_arrival_ns']:.3f} ns, its {gate['registers']} registers at "
                     f"{gate['registers_mean_ns']:.3f} ns, domain mean {gate['domain_mean_ns']:.3f} ns")
    lines.append("")
    lines.append(f"exceptions: {len(result['exceptions'])}, excepted endpoints {result['excepted_endpoints']} "
                 f"(case analysis not counted), timed endpoints {result['timed_endpoints']}")
    for row in result["exceptions"]:
        lines.append(f"  {row['mode']:5} {row['site']:16} {row['command']:18} {row['endpoints']:6}")
        lines.append("        pins: " + ", ".join(f"{pin} {count}" for pin, count in row["pins"]))
        for name, count in row["names"][:6]:
            lines.append(f"        {count:6}  {name}")
        if len(row["names"]) > 6:
            lines.append(f"        ... {len(row['names']) - 6} more names")
    lines.append("")
    lines.append("clock arrival at the registers, func")
    for row in result["clocks"]:
        lines.append(f"  {row['corner']:16} {row['clock']:5} {row['registers']:5} registers  mean {row['mean_ns']:.3f}  "
                     f"min {row['min_ns']:.3f}  max {row['max_ns']:.3f}  port skew {row['port_skew_ns']:.4f}  "
                     f"clock pin slew max {row['clock_pin_slew_max_ns'] * 1000:.1f} ps")
    return "\n".join(lines) + "\n"


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", type=Path, help="folder of one whole sign-off run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="the project's root, from which the SDC is read")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the sessions' files left in --out")
    options = parser.parse_args(arguments)
    try:
        report = json.loads(read_text(options.signoff_dir / "report.json"))
        if not options.reuse:
            settings = {key: session_settings(options.signoff_dir, options.root, report, *key) for key in SESSIONS}
            with ThreadPoolExecutor(len(SESSIONS)) as pool:
                for done in [pool.submit(run_session, options.timer, options.threads, settings[key],
                                         options.out / f"{key[0]}_{key[1]}") for key in SESSIONS]:
                    done.result()
        result = analyse(options.signoff_dir, options.out)
    except (Failure, json.JSONDecodeError, ValueError, OSError) as error:
        print(f"timing paths: FAIL: {error}", file=sys.stderr)
        return 1
    text = summary(result)
    (options.out / "summary.txt").write_text(text)
    (options.out / "summary.json").write_text(json.dumps(result, indent=1) + "\n")
    print(text, end="")
    print("timing paths: PASS, every figure agrees with the sign-off run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
