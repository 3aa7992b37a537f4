#!/usr/bin/env python3
"""Switching activity of one scope of a VCD over a time window, written as SAIF."""

import argparse
import re
import sys

FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
TIME_UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class Signal:
    """One bit: its value, when it last changed, and its time at 0, 1 and X inside the window."""

    __slots__ = ("value", "since", "time_zero", "time_one", "time_unknown", "toggles")

    def __init__(self):
        self.value = "x"
        self.since = 0
        self.time_zero = 0
        self.time_one = 0
        self.time_unknown = 0
        self.toggles = 0


def read_window(log_path, name):
    """The window FIGURE lines NAME_from_ns and NAME_to_ns of a simulation log."""
    figures = {}
    with open(log_path) as log:
        for line in log:
            match = FIGURE_LINE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
    bounds = []
    for edge in ("from", "to"):
        key = f"{name}_{edge}_ns"
        if key not in figures:
            sys.exit(f"vcd_window: {log_path} has no line FIGURE {key}")
        bounds.append(float(figures[key]))
    return bounds


def escape_net(name):
    """A net's name: every character outside letters, digits and _ gets a backslash."""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def escape_instance(name):
    """An instance's name is looked up as written, so only bus brackets are escaped, as the timer
    stores them."""
    return re.sub(r"([\[\]])", r"\\\1", name)


class VcdWindow:
    def __init__(self, scope, window_ps):
        self.scope = scope.split(".")
        self.window_ps = window_ps
        # VCD time steps
        self.tick_ps = None
        self.first_tick = None
        self.last_tick = None
        # instance name ("" for the scope itself) -> list of (bit name, Signal)
        self.instances = {}
        # VCD code -> list of Signals, one for each bit, most significant first
        self.codes = {}
        self.pending = {}
        self.now = 0

    def parse_header(self, lines):
        path = []
        timescale_text = ""
        in_timescale = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if in_timescale:
                timescale_text += " " + " ".join(w for w in words if w != "$end")
                if "$end" in words:
                    in_timescale = False
                    self.set_timescale(timescale_text)
                continue
            keyword = words[0]
            if keyword == "$timescale":
                timescale_text = " ".join(w for w in words[1:] if w != "$end")
                if "$end" in words:
                    self.set_timescale(timescale_text)
                else:
                    in_timescale = True
            elif keyword == "$scope":
                path.append(words[2])
            elif keyword == "$upscope":
                path.pop()
            elif keyword == "$var":
                self.add_variable(path, words)
            elif keyword == "$enddefinitions":
                break
        if self.tick_ps is None:
            sys.exit("vcd_window: the VCD has no $timescale")
        if not self.codes:
            sys.exit(f"vcd_window: the VCD has no signal in scope {'.'.join(self.scope)}")
        self.first_tick = round(self.window_ps[0] / self.tick_ps)
        self.last_tick = round(self.window_ps[1] / self.tick_ps)
        if self.last_tick <= self.first_tick:
            sys.exit("vcd_window: the window is empty")

    def set_timescale(self, text):
        match = re.fullmatch(r"\s*(\d+)\s*([a-z]+)\s*", text)
        if not match or match.group(2) not in TIME_UNITS_PS:
            sys.exit(f"vcd_window: timescale '{text}' not understood")
        self.tick_ps = int(match.group(1)) * TIME_UNITS_PS[match.group(2)]

    def add_variable(self, path, words):
        # The scope's own nets and the pins of the cells directly below it are kept.
        depth = len(self.scope)
        if path[:depth] != self.scope or len(path) > depth + 1:
            return
        kind, width, code, name = words[1], int(words[2]), words[3], words[4].lstrip("\\")
        if kind not in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
            return
        instance = path[depth] if len(path) > depth else ""
        bits = []
        if width == 1:
            bits.append(name)
        else:
            match = re.fullmatch(r"\[(-?\d+):(-?\d+)\]", words[5]) if len(words) > 6 else None
            if not match:
                sys.exit(f"vcd_window: no range for vector {name}")
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        signals = self.codes.setdefault(code, [Signal() for _ in range(width)])
        if len(signals) != width:
            sys.exit(f"vcd_window: code {code} has two widths")
        pins = self.instances.setdefault(instance, [])
        pins.extend(zip(bits, signals))

    # Only the value at the end of each time step counts, so a pulse that
    # comes and goes within one step of the zero-delay simulation adds no toggle.
    def settle(self, tick):
        """Apply the changes of the time step that just ended; tick is the next time step."""
        for code, value in self.pending.items():
            signals = self.codes[code]
            if len(value) < len(signals):
                pad = "0" if value[0] == "1" else value[0]
                value = pad * (len(signals) - len(value)) + value
            for signal, bit in zip(signals, value[-len(signals):]):
                bit = bit if bit in "01" else "x"
                if bit != signal.value:
                    self.account(signal, self.now)
                    if self.first_tick < self.now <= self.last_tick and signal.value + bit in ("01", "10"):
                        signal.toggles += 1
                    signal.value = bit
                    signal.since = self.now
        self.pending.clear()
        self.now = tick

    def account(self, signal, tick):
        start = max(signal.since, self.first_tick)
        end = min(tick, self.last_tick)
        if end <= start:
            return
        if signal.value == "0":
            signal.time_zero += end - start
        elif signal.value == "1":
            signal.time_one += end - start
        else:
            signal.time_unknown += end - start

    def parse_changes(self, lines):
        codes = self.codes
        pending = self.pending
        for line in lines:
            first = line[:1]
            if first == "#":
                tick = int(line[1:])
                self.settle(tick)
                if tick > self.last_tick:
                    break
            elif first == "b" or first == "B":
                value, code = line[1:].split()
                if code in codes:
                    pending[code] = value.lower()
            elif first and first in "01xXzZ":
                code = line[1:].rstrip()
                if code in codes:
                    pending[code] = first.lower()
        else:
            self.settle(self.now)
        if self.now < self.last_tick:
            sys.exit("vcd_window: the VCD ends before the window does")
        for signals in self.codes.values():
            for signal in signals:
                self.account(signal, self.last_tick)

    def unknown_share(self):
        """Share of bits that are unknown for some time inside the window."""
        total = 0
        unknown = 0
        for signals in self.codes.values():
            for signal in signals:
                total += 1
                unknown += signal.time_unknown > 0
        return unknown / total if total else 1.0

    def write_saif(self, out, program):
        duration = self.last_tick - self.first_tick
        tick_text = f"{self.tick_ps:g} ps" if self.tick_ps >= 1 else f"{self.tick_ps * 1000:g} fs"
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        out.write(f"(DESIGN \"{self.scope[-1]}\")\n(PROGRAM_NAME \"{program}\")\n")
        out.write(f"(DIVIDER / )\n(TIMESCALE {tick_text})\n(DURATION {duration})\n")
        for level in self.scope:
            out.write(f"(INSTANCE {escape_instance(level)}\n")
        for instance in sorted(self.instances):
            pins = self.instances[instance]
            if instance:
                out.write(f"(INSTANCE {escape_instance(instance)}\n")
            out.write("(NET\n")
            for name, signal in pins:
                out.write(f"({escape_net(name)} (T0 {signal.time_zero}) (T1 {signal.time_one}) "
                          f"(TX {signal.time_unknown}) (TC {signal.toggles}) (IG 0))\n")
            out.write(")\n")
            if instance:
                out.write(")\n")
        out.write(")\n" * len(self.scope))
        out.write(")\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name, dot-separated, e.g. jura_tb.dut")
    parser.add_argument("--out", required=True, help="SAIF file")
    parser.add_argument("--log", help="simulation log with the window's FIGURE lines")
    parser.add_argument("--window", help="NAME of the FIGURE lines NAME_from_ns and NAME_to_ns")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--max-unknown", type=float, default=0.0,
                        help="largest share of bits allowed to be unknown inside the window")
    args = parser.parse_args()

    if args.log and args.window:
        from_ns, to_ns = read_window(args.log, args.window)
    elif args.from_ns is not None and args.to_ns is not None:
        from_ns, to_ns = args.from_ns, args.to_ns
    else:
        parser.error("give --log and --window, or --from-ns and --to-ns")

    window = VcdWindow(args.scope, (from_ns * 1000.0, to_ns * 1000.0))
    with open(args.vcd, errors="replace") as vcd:
        window.parse_header(vcd)
        window.parse_changes(vcd)
    with open(args.out, "w") as out:
        window.write_saif(out, "vcd_window.py")

    bits = sum(len(signals) for signals in window.codes.values())
    unknown = window.unknown_share()
    print(f"window {from_ns:.3f} to {to_ns:.3f} ns, {bits} bits, {unknown:.4f} of them unknown at some time")
    if unknown > args.max_unknown:
        sys.exit(f"vcd_window: {unknown:.4f} of the bits are unknown inside the window, "
                 f"more than {args.max_unknown}")


if __name__ == "__main__":
    main()
