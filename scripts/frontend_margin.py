#!/usr/bin/env python3
import argparse
import filecmp
import re
import sys
from pathlib import Path

CODE_START = re.compile(r"^u_frontend/(code\[\d+\]|code_valid)$")
SELECT_END = re.compile(r"^u_frontend/(row\[\d+\]|pair\[\d+\]|read|shot|freeze)$")
KINDS = {"max": "setup", "min": "hold"}
GROUPS = [("code", "setup"), ("code", "hold"), ("select", "setup"), ("select", "hold")]
LABELS = {"code": "code window", "select": "select"}


def name(text):
    return text.replace("\\", "")


def signoff_slacks(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in KINDS:
            raise ValueError(f"{path}:{number}: cannot read slack line: {line}")
        side, value, end, start = fields[1], fields[4], name(fields[5]), name(fields[6])
        if CODE_START.match(start):
            group = "code"
        elif SELECT_END.match(end):
            group = "select"
        else:
            continue
        found[(group, KINDS[side], end)] = float(value)
    return found


def flat_slacks(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in KINDS.values() or fields[1] not in LABELS:
            raise ValueError(f"{path}:{number}: cannot read front-end line: {line}")
        found[(fields[1], fields[0], name(fields[2]))] = float(fields[3])
    return found


def compare(session, flat, signoff, tolerance):
    rows = []
    misses = []
    for group, kind in GROUPS:
        keys = [key for key in signoff if key[:2] == (group, kind)]
        if not keys:
            misses.append(f"{session} {LABELS[group]} {kind}: sign-off lists no endpoint")
            continue
        absent = [key[2] for key in keys if key not in flat]
        if absent:
            misses.append(f"{session} {LABELS[group]} {kind}: {len(absent)} of sign-off's endpoints have no "
                          f"front-end path in flat timing, first {absent[0]}")
            continue
        differences = sorted((flat[key] - signoff[key], key[2]) for key in keys)
        largest, where = differences[-1]
        kinder = [item for item in differences if item[0] > tolerance]
        worst_signoff = min(signoff[key] for key in keys)
        worst_flat = min(value for key, value in flat.items() if key[:2] == (group, kind))
        status = "fail" if kinder else "pass"
        rows.append(f"{session} {LABELS[group]} {kind}: sign-off {worst_signoff:+.3f} hand-off {worst_flat:+.3f} "
                    f"over {len(keys)} endpoints, hand-off less sign-off {differences[0][0]:+.4f} to {largest:+.4f} "
                    f"(at {where}) {status}")
        if kinder:
            misses.append(f"{session} {LABELS[group]} {kind}: {len(kinder)} endpoints kinder than sign-off by more "
                          f"than {tolerance:.3f} ns, most {largest:+.3f} ns at {where}")
    return rows, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    signed = arguments.signoff / "layout" / "final.odb"
    for path in (signed, arguments.layout):
        if not path.is_file():
            sys.exit(f"FAIL: no {path}")
    if not filecmp.cmp(signed, arguments.layout, shallow=False):
        sys.exit(f"FAIL: {arguments.signoff} was not run on {arguments.layout}")

    rows = []
    misses = []
    for session in arguments.sessions:
        mode, corner = session.split("-", 1)
        flat_file = arguments.flat / session / "frontend_ends.txt"
        signoff_file = arguments.signoff / "timing" / mode / corner / "sta.tsv"
        for path in (flat_file, signoff_file):
            if not path.is_file():
                sys.exit(f"FAIL: no {path}")
        try:
            flat = flat_slacks(flat_file)
            signoff = signoff_slacks(signoff_file)
        except ValueError as error:
            sys.exit(f"FAIL: {error}")
        found, missed = compare(session, flat, signoff, arguments.tolerance)
        rows += found
        misses += missed

    print("\n".join(rows))
    for miss in misses:
        print(f"FAIL: {miss}")
    print(f"{len(rows) - sum(row.endswith(' fail') for row in rows)} passed, {len(misses)} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
