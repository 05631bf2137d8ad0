#!/usr/bin/env python3
"""Proof of the partition's func-mode multicycle from scan_in.

In func mode the SDC holds scan_en at a constant. This check traces every
scan_in port of a gate-level netlist forward through buffers and inverters
to the pins that it reaches, and requires each of them to be a data pin of a
flip-flop whose next state, with the constants that scan_en gives its other
pins (traced forward through buffers and inverters too), does not depend on
that pin. Then no value on scan_in can change any state in func mode, and
the timing of paths from scan_in cannot matter there. Cell functions come
from the kit's Liberty. Anything else that scan_in reaches (a logic gate, a
clock or enable pin, an output port, a cell without a Liberty function) is a
failure, and so is a netlist line that is not read.
"""
import argparse
import itertools
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


# Liberty

def read_liberty(path):
    """Cells with their pins' directions and functions, and their flip-flops' next state.

    Only groups directly in a cell count: a scan cell's test_cell group has
    its own flip-flop, whose next state is the plain D."""
    cells, stack, cell = {}, [], None
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), start=1):
        stripped = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?.*\)\s*\{', stripped)
        if group:
            kind, name = group[1], group[2].split('"')[0]
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "next_state": None, "sequential": None})
            elif kind == "pin" and cell is not None and len(stack) == 3:
                cell["pins"].setdefault(name, {"direction": None, "function": None})
        else:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute and stack and cell is not None:
                key, value = attribute[1], attribute[2].strip()
                kind, name = stack[-1]
                if kind == "pin" and len(stack) == 3 and key in ("direction", "function"):
                    cell["pins"][name][key] = value
                elif kind in ("ff", "latch") and len(stack) == 3 and key in ("next_state", "data_in"):
                    cell["next_state"] = value
                    cell["sequential"] = kind
        opened = max(0, stripped.count("{") - (1 if group else 0))
        closed = stripped.count("}")
        for _ in range(opened):
            stack.append(("", ""))
        for _ in range(closed):
            if not stack:
                raise Unreadable(f"{path}:{number}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
    if not cells:
        raise Unreadable(f"{path}: no cell read")
    return cells


def evaluate(expression, values):
    """A Liberty Boolean expression: ! and ' negate, & * and a space are AND, | + OR, ^ XOR."""
    # juxtaposition is AND: put & between two operands that touch
    raw = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", expression)
    if "".join(raw) != re.sub(r"\s", "", expression):
        raise Unreadable(f"cannot read the function {expression!r}")
    items = []
    for token in raw:
        if items and (token[0].isalnum() or token in ("!", "(")) and (items[-1][0].isalnum() or items[-1] in (")", "'")):
            items.append("&")
        items.append(token)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = not factor()
        elif token == "(":
            value = expr()
            if take() != ")":
                raise Unreadable(f"unbalanced {expression!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in values:
                raise Unreadable(f"{token} in {expression!r} has no value")
            value = values[token]
        else:
            raise Unreadable(f"cannot read {expression!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def level(operand, operators, combine):
        """One precedence level: operands joined by its operators, left to right."""
        def parse():
            value = operand()
            while peek() in operators:
                take()
                value = combine(value, operand())
            return value
        return parse

    conjunction = level(factor, ("&", "*"), lambda a, b: a and b)
    exclusive = level(conjunction, ("^",), lambda a, b: a != b)
    expr = level(exclusive, ("|", "+"), lambda a, b: a or b)

    result = expr()
    if position != len(items):
        raise Unreadable(f"cannot read {expression!r}")
    return result


def names_in(expression):
    return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))


# netlist

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports and instances of the one module of a write_verilog netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports, instances = {}, []
    # statements end at ';' outside escaped names, which end at whitespace
    statements, current, escaped = [], [], False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    tail = "".join(current).strip()
    if tail not in ("endmodule", ""):
        raise Unreadable(f"{path}: text after the last statement: {tail[:60]!r}")
    modules = 0
    for statement in statements:
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            declared = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if not declared:
                raise Unreadable(f"{path}: unread declaration {statement[:80]!r}")
            kind, high, low, names = declared.groups()
            for name in re.findall(r"\\\S+|[^\s,]+", names):
                name = clean(name)
                if kind == "wire":
                    continue
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if words[0] == "assign":
            raise Unreadable(f"{path}: assign statements are not read: {statement[:80]!r}")
        instance = re.fullmatch(r"(\S+)\s+(" + NAME + r")\s*\((.*)\)", statement, re.S)
        if not instance:
            raise Unreadable(f"{path}: unread statement {statement[:80]!r}")
        master, name, body = instance.groups()
        pins = {}
        rest = body
        for match in re.finditer(r"\.(\w+)\s*\(\s*(" + NAME + r"|1'b[01])?\s*\)", body):
            if match[2] is not None:
                pins[match[1]] = clean(match[2])
            rest = rest.replace(match[0], "", 1)
        if rest.replace(",", "").strip():
            raise Unreadable(f"{path}: unread connections of {clean(name)}: {rest.strip()[:80]!r}")
        instances.append((master, clean(name), pins))
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, one expected")
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("sdc", type=Path, help="the func-mode SDC, which holds the enable by case analysis")
    parser.add_argument("--inputs", default="scan_in", help="the bus whose paths are proved")
    parser.add_argument("--enable", default="scan_en")
    options = parser.parse_args()

    failures = []
    try:
        cells = read_liberty(options.liberty)
        ports, instances = read_netlist(options.netlist)
        sdc = options.sdc.read_text()
        case = re.search(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?" + re.escape(options.enable) + r"\}?\]",
                         sdc, re.M)
        if not case:
            raise Unreadable(f"{options.sdc}: no set_case_analysis on {options.enable}")
        enable_value = case[1] == "1"
    except (Unreadable, OSError) as error:
        print(f"FAIL {error}")
        print("SCAN-INPUTS FAIL")
        return 1

    loads = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or pin not in cell["pins"] or cell["pins"][pin]["direction"] != "output":
                loads.setdefault(net, []).append((master, name, pin))

    def follower(master, pin):
        """The output and its polarity for a one-input cell that buffers or inverts, else None."""
        cell = cells.get(master)
        if cell is None or cell["next_state"] is not None:
            return None
        inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
        outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        if inputs != [pin] or len(outputs) != 1 or not cell["pins"][outputs[0]]["function"]:
            return None
        function = cell["pins"][outputs[0]]["function"]
        if names_in(function) != [pin]:
            return None
        low, high = evaluate(function, {pin: False}), evaluate(function, {pin: True})
        if low == high:
            return None
        return outputs[0], high

    def inert(master):
        """A cell with no output, such as an antenna diode."""
        cell = cells.get(master)
        return cell is not None and not any(d["direction"] == "output" for d in cell["pins"].values())

    pins_of = {name: (master, pins) for master, name, pins in instances}

    # constants from the enable, through buffers and inverters
    constant = {}
    frontier = [(options.enable, enable_value)]
    while frontier:
        net, value = frontier.pop()
        if net in constant:
            continue
        constant[net] = value
        for master, name, pin in loads.get(net, []):
            follow = follower(master, pin)
            if follow:
                output, same = follow
                target = pins_of[name][1].get(output)
                if target is not None:
                    frontier.append((target, value if same else not value))

    roots = sorted((p for p, d in ports.items() if d == "input" and re.fullmatch(re.escape(options.inputs) + r"\[\d+\]", p)),
                   key=lambda p: int(p.split("[")[1][:-1]))
    if not roots:
        failures.append(f"no input port {options.inputs}[N] in {options.netlist}")
    endpoints, diodes, stages = 0, 0, 0
    for root in roots:
        reached = 0
        frontier, seen = [root], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in constant:
                failures.append(f"{root}: net {net} is also held by {options.enable}")
            if ports.get(net) == "output":
                failures.append(f"{root} reaches the output port {net}")
            for master, name, pin in loads.get(net, []):
                follow = follower(master, pin)
                if follow:
                    stages += 1
                    target = pins_of[name][1].get(follow[0])
                    if target is not None:
                        frontier.append(target)
                    continue
                if inert(master):
                    diodes += 1
                    continue
                cell = cells.get(master)
                if cell is None:
                    failures.append(f"{root} reaches {name}/{pin}, a {master} without a Liberty cell")
                    continue
                state = cell["next_state"]
                if state is None or cell["sequential"] != "ff":
                    failures.append(f"{root} reaches {name}/{pin} ({master}), which is not a flip-flop's data pin")
                    continue
                variables = names_in(state)
                if pin not in variables:
                    failures.append(f"{root} reaches {name}/{pin} ({master}), which its next state '{state}' does not name")
                    continue
                fixed, free = {}, []
                for variable in variables:
                    if variable == pin:
                        continue
                    net_of = pins_of[name][1].get(variable)
                    if net_of in constant:
                        fixed[variable] = constant[net_of]
                    elif net_of in ("1'b0", "1'b1"):
                        fixed[variable] = net_of == "1'b1"
                    else:
                        free.append(variable)
                assignments = ({**fixed, **dict(zip(free, values))}
                               for values in itertools.product((False, True), repeat=len(free)))
                if any(evaluate(state, {**a, pin: False}) != evaluate(state, {**a, pin: True}) for a in assignments):
                    held = ", ".join(f"{k}={int(v)}" for k, v in sorted(fixed.items())) or "nothing held"
                    failures.append(f"{root} reaches {name}/{pin} ({master}), and its next state '{state}' "
                                    f"depends on it with {held}")
                    continue
                reached += 1
        if reached == 0:
            failures.append(f"{root} reaches no flip-flop")
        endpoints += reached
    print(f"check-scan-inputs: {options.netlist}, {options.enable} held at {int(enable_value)} by {options.sdc}")
    print(f"{len(roots)} ports {options.inputs}[*], {stages} buffer or inverter stages, {diodes} loads without output, "
          f"{endpoints} flip-flop data pins whose next state does not depend on them")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN-INPUTS FAIL" if failures else "SCAN-INPUTS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
