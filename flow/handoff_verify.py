#!/usr/bin/env python3
import hashlib
import re
import sys
from pathlib import Path

MANIFEST = "SHA256SUMS"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_verify.py FOLDER NAME...")
    folder = Path(sys.argv[1])
    names = sys.argv[2:]
    problems = []

    # manifest entries
    manifest = folder / MANIFEST
    if not manifest.is_file():
        print(f"FAIL: no {manifest}")
        return 1
    listed = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            problems.append(f"{MANIFEST} line {number} is not a hash and a name: {line!r}")
        elif match.group(2) in listed:
            problems.append(f"{MANIFEST} lists {match.group(2)} twice")
        else:
            listed[match.group(2)] = match.group(1)

    # the hand-off list against the manifest and the folder
    if len(set(names)) != len(names):
        problems.append("the hand-off list names a file twice")
    for name in names:
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif name not in listed:
            problems.append(f"{name} has no entry in {MANIFEST}")
        elif sha256(path) != listed[name]:
            problems.append(f"{name} differs from its {MANIFEST} entry")
    for name in sorted(set(listed) - set(names)):
        problems.append(f"{MANIFEST} lists {name}, which is not in the hand-off list")
    for path in sorted(folder.iterdir()):
        if path.name != MANIFEST and path.name not in names:
            problems.append(f"{path.name} is in the folder but not in the hand-off list")

    for problem in problems:
        print(f"FAIL: {folder}: {problem}")
    if problems:
        return 1
    print(f"handoff: {len(names)} files in {folder} match {MANIFEST}, and the folder holds no other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
