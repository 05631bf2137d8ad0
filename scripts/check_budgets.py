#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from pathlib import Path

SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
STATES = {"constant", "unloaded", "untimed"}


class Unreadable(Exception):
    pass


def read_session(path):
    """One session's table of scripts/port_budgets.tcl: its mode, side, period and port rows."""
    if not path.is_file():
        raise Unreadable(f"no measurement {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is cut short")
    header = re.fullmatch(r"mode (\S+) corner (\S+) side (max|min) period ([\d.]+)", lines[0])
    if not header:
        raise Unreadable(f"{path}:1: unparsed line {lines[0]}")
    session = {"mode": header[1], "corner": header[2], "side": header[3], "period": header[4], "ports": []}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split() or [""]
        if words[0] in ("clock", "group"):
            continue
        if words[0] != "port" or len(words) != 5 or words[2] not in ("input", "output"):
            raise Unreadable(f"{path}:{number}: unparsed line {line}")
        _, group, direction, pin, value = words
        if value not in STATES:
            try:
                value = float(value)
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line {line}")
        session["ports"].append((group, direction, pin, value))
    if not session["ports"]:
        raise Unreadable(f"{path} has no port rows")
    return session


def read_budgets(path, period):
    """The budget file's delays for the mode of this clock period, in file order.

    The file is run in a plain Tcl interpreter that knows only the commands a
    budget needs, so any other command stops the check."""
    if not path.is_file():
        raise Unreadable(f"no budget file {path}")
    budgets = []
    multicycles = []
    tcl = tkinter.Tcl()

    def source(name):
        if name != SIGNOFF_HELPER:
            raise ValueError(f"sources {name}")

    def get_property(obj, name):
        if (obj, name) != ("clk", "period"):
            raise ValueError(f"get_property {obj} {name}")
        return period

    def delay(direction):
        def record(*words):
            words = list(words)
            sides, value = [], None
            while words:
                word = words.pop(0)
                if word in ("-clock", "-reference_pin"):
                    words.pop(0)
                elif word in ("-max", "-min"):
                    sides.append(word[1:])
                elif value is None:
                    value = float(word)
                elif not words:
                    budgets.append((direction, sides or ["max", "min"], value, tcl.splitlist(word)))
                else:
                    raise ValueError(f"unexpected word {word}")
        return record

    def multicycle(*words):
        # a setup multicycle from ports, with hold kept on the launch edge,
        # is the only form read; the budget itself is still compared
        words = list(words)
        if len(words) != 4 or words[0] not in ("-setup", "-hold") or words[2] != "-from":
            raise ValueError(f"set_multicycle_path {' '.join(words)} is not read")
        cycles = {"-setup": "2", "-hold": "1"}[words[0]]
        if words[1] != cycles:
            raise ValueError(f"set_multicycle_path {words[0]} {words[1]} is not read")
        multicycles.append((words[0][1:], tcl.splitlist(words[3])))

    commands = {
        "source": source,
        "set_multicycle_path": multicycle,
        "at_mean_arrival": lambda clock: f"-clock {clock} -reference_pin mean",
        "get_clocks": lambda name: name,
        "get_property": get_property,
        "get_ports": lambda patterns: patterns,
        "set_input_delay": delay("input"),
        "set_output_delay": delay("output"),
    }
    for name, command in commands.items():
        tcl.createcommand(name, command)
    try:
        tcl.eval(path.read_text())
    except (tkinter.TclError, ValueError, IndexError) as error:
        raise Unreadable(f"{path}: {error}")
    return budgets, multicycles


def port_pattern(pattern):
    """An SDC port pattern, in which only * and ? are wild."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def compare(session, budgets):
    """Rows of (group, direction, budget, worst, margin, pin) for one session, and its failures."""
    side, failures = session["side"], []
    where = f"{session['mode']} {side}"
    lines = [(direction, value, [port_pattern(p) for p in patterns], " ".join(patterns))
             for direction, sides, value, patterns in budgets if side in sides]

    # the last line that names a port binds, as in the SDC
    bound = {}
    for index, (direction, _, patterns, text) in enumerate(lines):
        groups = set()
        for group, port_direction, pin, _ in session["ports"]:
            port = pin.split("/", 1)[1]
            if port_direction == direction and any(p.fullmatch(port) for p in patterns):
                bound[pin] = index
                groups.add(group)
        if not groups:
            failures.append(f"{where}: {direction} budget on {text} names no port")
        elif len(groups) > 1:
            failures.append(f"{where}: {direction} budget on {text} names ports of {len(groups)} groups")

    worst = {}
    for group, direction, pin, value in session["ports"]:
        if value in ("constant", "unloaded"):
            continue
        if value == "untimed":
            failures.append(f"{where}: {pin} is not timed at the top")
        elif pin not in bound:
            failures.append(f"{where}: {pin} has no budget")
        else:
            index = bound[pin]
            if index not in worst or (value > worst[index][1] if side == "max" else value < worst[index][1]):
                worst[index] = (group, value, pin)

    rows = []
    for index, (direction, budget, _, text) in enumerate(lines):
        if index not in worst:
            failures.append(f"{where}: {direction} budget on {text} binds no timed port")
            continue
        group, value, pin = worst[index]
        margin = budget - value if side == "max" else value - budget
        rows.append((group, direction, budget, value, margin, pin))
        if margin < 0:
            failures.append(f"{where}: {group} {direction} measured {value:.3f} ns on {pin}, "
                            f"beyond its budget of {budget:.3f} ns")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="The partition's port budgets against the top's measured outside delays.")
    parser.add_argument("budgets", type=Path, help="the budget SDC")
    parser.add_argument("sessions", type=Path, nargs="+", help="tables of scripts/port_budgets.tcl, one a mode and corner")
    options = parser.parse_args()

    failures, seen, notes = [], set(), set()
    print(f"{'mode':6} {'group':7} {'direction':9} {'side':4} {'budget':>7} {'measured':>8} {'margin':>7}  port")
    for path in options.sessions:
        try:
            session = read_session(path)
            key = (session["mode"], session["side"])
            if key in seen:
                raise Unreadable(f"{path} repeats {' '.join(key)}")
            seen.add(key)
            budgets, multicycles = read_budgets(options.budgets, session["period"])
            rows, missed = compare(session, budgets)
            for side, patterns in multicycles:
                notes.add(f"note: {session['mode']}: {side} multicycle ({'2 cycles' if side == 'setup' else 'launch edge'}) "
                          f"from {' '.join(patterns)}; its budget is compared all the same")
        except Unreadable as error:
            failures.append(str(error))
            continue
        failures += missed
        for group, direction, budget, value, margin, pin in rows:
            print(f"{session['mode']:6} {group:7} {direction:9} {session['side']:4} {budget:7.3f} {value:8.3f} "
                  f"{margin:7.3f}  {pin} ({session['corner']})")
    for mode in sorted({mode for mode, _ in seen}):
        for side in ("max", "min"):
            if (mode, side) not in seen:
                failures.append(f"{mode} {side}: no measurement")
    for note in sorted(notes):
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print("BUDGETS FAIL" if failures else "BUDGETS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
