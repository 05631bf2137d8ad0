#!/usr/bin/env python3
import csv
import os
import re
import sys
from pathlib import Path

from antenna_rules import least_gate, technology

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
STATED_MAX = 0.06
GATE_AREA = f"ANTENNAGATEAREA {STATED_MAX} ;"
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def fail(message):
    sys.exit(f"kit_views: {message}")


def stated_gate_areas(pins_csv, tech_lef):
    # what lies behind each RAM input pin, measured on the kit's GDS by
    # flow/macro_pin_antenna.py; a wire below the net's top layer inside
    # the macro would join its gates only from above, which this model
    # cannot state, so such a pin is refused
    try:
        rules = technology(tech_lef)
    except (OSError, ValueError) as error:
        fail(str(error))
    bounds = {}
    with open(pins_csv) as channel:
        for row in csv.DictReader(channel):
            pin_layers = row["pin_layer"].split()
            if row["top_layer_inside"] not in pin_layers:
                fail(f"RAM pin {row['pin']} is wired inside above its own layer")
            gate = float(row["gate_um2"])
            diffusion = float(row["diffusion_um2"])
            bound = gate
            for name, rule in rules.items():
                column = f"side_{name}" if rule["side"] else f"cut_{name}"
                if column in row:
                    bound = min(bound, least_gate(rule["points"], gate, diffusion, float(row[column])))
            if bound <= 0:
                fail(f"RAM pin {row['pin']} breaks the antenna rule on its own wire")
            bounds[row["pin"]] = bound
    if not bounds:
        fail(f"{pins_csv} lists no pin")
    return bounds


def antenna_lef(text, stated):
    # the kit's LEF states no antenna values, so the router would protect
    # no net into the macro; every input pin gets the gate area that its
    # own wire and gates allow
    lines = []
    pin = None
    inputs = 0
    for line in text.splitlines():
        lines.append(line)
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            pin = opened.group(1)
        elif pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            if pin not in stated:
                fail(f"RAM input pin {pin} was not measured")
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {stated[pin]:g} ;")
            inputs += 1
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
    if inputs == 0:
        fail("no input pin found in the SRAM LEF")
    if inputs != len(stated):
        fail(f"{inputs} input pins in the SRAM LEF, {len(stated)} measured")
    text = "\n".join(lines) + "\n"
    # antenna keywords need LEF 5.5 or later
    text, count = re.subn(r"^VERSION\s+5\.4\s*;", "VERSION 5.7 ;", text, flags=re.M)
    if count != 1:
        fail("SRAM LEF version line not found")
    text = re.sub(r"^NAMESCASESENSITIVE\s+ON\s*;\n", "", text, flags=re.M)
    return text, inputs


CELLS = "sky130_fd_sc_hd"


def cell_lef(text):
    # The kit's diode_2 states its diffusion as a gate area too, and
    # check_antennas and repair_antennas add every pin's gate area to its
    # net's, so a diode would count as a gate as well as a diffusion. Diodes
    # (CLASS CORE ANTENNACELL) lose their gate area here; any other input
    # pin without one gets the gate area of a macro pin.
    lines = []
    macro = None
    antenna_cell = False
    pin = None
    pin_lines = []
    removed = added = 0
    for line in text.splitlines():
        opened_macro = re.match(r"MACRO\s+(\S+)\s*$", line)
        if opened_macro:
            macro = opened_macro.group(1)
            antenna_cell = False
        elif macro and re.match(r"\s*CLASS\s+CORE\s+ANTENNACELL\s*;", line):
            antenna_cell = True
        if pin is None:
            opened = re.match(r"\s*PIN\s+(\S+)\s*$", line)
            if opened and macro:
                pin = opened.group(1)
                pin_lines = [line]
                continue
            lines.append(line)
            continue
        pin_lines.append(line)
        if not re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            continue
        body = "\n".join(pin_lines)
        is_input = re.search(r"^\s*DIRECTION\s+INPUT\s*;", body, re.M) is not None
        is_signal = re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M) is None
        if antenna_cell:
            kept = [entry for entry in pin_lines if not re.match(r"\s*ANTENNAGATEAREA\b", entry)]
            removed += len(pin_lines) - len(kept)
            pin_lines = kept
        elif is_input and is_signal and "ANTENNAGATEAREA" not in body:
            index = next(i for i, entry in enumerate(pin_lines) if re.match(r"\s*DIRECTION\s+INPUT\s*;", entry))
            indent = pin_lines[index][: len(pin_lines[index]) - len(pin_lines[index].lstrip())]
            pin_lines.insert(index + 1, f"{indent}{GATE_AREA}")
            added += 1
        lines += pin_lines
        pin = None
    if pin is not None:
        fail(f"cell LEF: pin {pin} is not closed")
    if removed == 0:
        fail("cell LEF: no diode gate area found to remove")
    return "\n".join(lines) + "\n", removed, added


def relaxed_liberty(text):
    # drop the 0.04 ns limit on address and mask pins, which no driver
    # meets at the slow corner; the SDC sets the limit the flow works to
    lines = []
    group = None
    removed = 0
    for line in text.splitlines():
        opened = re.match(r"\s*(bus|pin)\s*\(\s*(\w+)", line)
        if opened:
            group = opened.group(2)
        if group and re.match(r"(addr|wmask)\d", group) and re.match(r"\s*max_transition\s*:", line):
            removed += 1
            continue
        lines.append(line)
    if removed == 0:
        fail("no max_transition on address or mask pins found in the SRAM Liberty")
    return "\n".join(lines) + "\n", removed


def write_kept(path, text):
    # an unchanged view keeps its date, so that no stage after it reruns
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def main():
    if len(sys.argv) != 4:
        fail("usage: kit_views.py OUTPUT RAM_PINS_CSV TECH_LEF")
    output = Path(sys.argv[1])
    bounds = stated_gate_areas(sys.argv[2], sys.argv[3])
    stated = {pin: min(STATED_MAX, bound) for pin, bound in bounds.items()}
    root = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_sram_macros"
    lef_source = root / "lef" / f"{MACRO}.lef"
    lib_source = root / "lib" / f"{MACRO}_TT_1p8V_25C.lib"
    for source in (lef_source, lib_source):
        if not source.is_file():
            fail(f"{source} not found")

    output.mkdir(parents=True, exist_ok=True)
    lef, inputs = antenna_lef(lef_source.read_text(), stated)
    lib, removed = relaxed_liberty(lib_source.read_text())
    header_lef = f"# generated by flow/kit_views.py from {lef_source.name}\n"
    header_lib = f"/* generated by flow/kit_views.py from {lib_source.name} */\n"
    write_kept(output / lef_source.name, header_lef + lef)
    write_kept(output / lib_source.name, header_lib + lib)
    least = min(bounds, key=bounds.get)
    lowered = sum(1 for area in stated.values() if area < STATED_MAX)
    print(f"kit_views: {inputs} input pins given gate areas in {output / lef_source.name}, "
          f"{lowered} below {STATED_MAX} um2, least bound {bounds[least]:.4f} um2 ({least})")
    print(f"kit_views: {removed} max_transition lines dropped in {output / lib_source.name}")

    cell_source = Path(os.environ.get("PDK_ROOT", "")) / f"sky130A/libs.ref/{CELLS}/lef/{CELLS}.lef"
    if not cell_source.is_file():
        fail(f"{cell_source} not found")
    cells, diode_lines, gate_lines = cell_lef(cell_source.read_text())
    write_kept(output / cell_source.name, f"# generated by flow/kit_views.py from {cell_source.name}\n" + cells)
    print(f"kit_views: {diode_lines} diode gate areas removed and {gate_lines} input pins given {GATE_AREA} "
          f"in {output / cell_source.name}")


if __name__ == "__main__":
    main()
