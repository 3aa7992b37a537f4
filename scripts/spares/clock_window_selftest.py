#!/usr/bin/env python3
"""Self-test of the clock-window report (scripts/spares/clock_window.tcl) on a skewed branch.

Runs the report session given after '--' with CLOCK_WINDOW_SKEW_ISLAND set, so that the session puts a
delay cell in front of that island's clock gate, and passes only if the session fails as it should: a
non-zero exit, a report that ends in FAIL, and every one of its problems a flop of that island outside
the window, with each of the island's flops among them. A session that passes, crashes, writes no
report or fails for another reason fails the self-test.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

OUTSIDE = re.compile(r"^  - clock (\S+), region (\S+): (spare_(\w+?)_ff\d+) \(island (\w+)\) arrives at "
                     r"[-\d.]+ ns, outside the window [-\d.]+ to [-\d.]+ ns$")


def judge(report_text, status, island):
    """Problems of the self-test (an empty list when the skewed branch failed the check as it should)."""
    problems = []
    if status == 0:
        problems.append("the session exited 0 on the skewed branch")
    if report_text is None:
        return problems + ["the session wrote no report"]
    lines = report_text.splitlines()
    if f"Self-test: sg13g2_dlygate4sd3_1 in front of spare_{island}_cg0/CLK" not in lines:
        problems.append(f"the report does not name the delay cell in front of spare_{island}_cg0")
    verdicts = [i for i, line in enumerate(lines) if line.startswith("clock window: ")]
    if not verdicts or not lines[verdicts[-1]].startswith("clock window: FAIL"):
        return problems + ["the report does not end in 'clock window: FAIL'"]
    listed = [line for line in lines[verdicts[-1] + 1:] if line.startswith("  - ")]
    flops = set()
    for line in listed:
        match = OUTSIDE.match(line)
        if not match or match.group(5) != island or match.group(4) != island:
            problems.append(f"a problem other than a flop of island {island} outside the window: {line.strip()}")
        else:
            flops.add(match.group(3))
    expected = {m.group(1) for m in re.finditer(rf"^  self-test flop (spare_{island}_ff\d+) at ", report_text, re.M)}
    if not expected:
        problems.append(f"the report lists no flop of island {island}")
    if not flops:
        problems.append(f"no flop of island {island} is outside the window")
    if expected and expected - flops:
        problems.append("flops of the island within the window: " + ", ".join(sorted(expected - flops)))
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--island", required=True, help="island whose clock gate gets the delay cell, such as s05")
    parser.add_argument("--report", required=True, help="report file that the session writes")
    parser.add_argument("--log", required=True, help="file for the session's output")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the report session's command")
    args = parser.parse_args(argv)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no session command after --")
    report = Path(args.report)
    if report.exists():
        report.unlink()
    environment = dict(os.environ, CLOCK_WINDOW_SKEW_ISLAND=args.island, CLOCK_WINDOW_REPORT=str(report))
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"clock window self-test: FAIL (the session did not run: {error})")
        return 1
    problems = judge(report.read_text() if report.exists() else None, status, args.island)
    if problems:
        print(f"clock window self-test: FAIL (island {args.island}, session exit {status}, log {args.log})")
        for problem in problems:
            print(f"  - {problem}")
        return 1
    outside = [line for line in report.read_text().splitlines() if OUTSIDE.match(line)]
    print(f"clock window self-test: PASS (a delay cell in front of spare_{args.island}_cg0 puts "
          f"{len(outside)} flops outside the window and the check fails)")
    for line in outside:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
