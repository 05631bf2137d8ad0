#!/usr/bin/env python3
import hashlib
import subprocess
import sys
from pathlib import Path

# tool, command, text that its first line must start with
TOOLS = [
    ("openroad", ["openroad", "-version"], ""),
    ("sta", ["sta", "-version"], ""),
    ("yosys", ["yosys", "-V"], "Yosys "),
    ("signoff", ["signoff", "--version"], "signoff "),
    ("klayout", ["klayout", "-v"], "KLayout "),
    ("klayout python", [sys.executable, "-c", "import importlib.metadata as m; print(m.version('klayout'))"], ""),
    ("python", [sys.executable, "--version"], "Python "),
    ("verilator", ["verilator", "--version"], "Verilator "),
    ("iverilog", ["iverilog", "-V"], "Icarus Verilog version "),
    ("magic", ["magic", "--version"], ""),
    ("netgen", ["netgen", "-batch", "quit"], "Netgen "),
]


def version(command, prefix):
    try:
        result = subprocess.run(command, stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines or not lines[0].startswith(prefix):
        return None, f"exit {result.returncode}: {(lines or result.stderr.splitlines() or [''])[0]}"
    return lines[0], None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: tool_versions.py OUT FILE...")
    output = Path(sys.argv[1])
    inputs = sys.argv[2:]
    problems = []
    lines = ["# tools"]

    for name, command, prefix in TOOLS:
        text, problem = version(command, prefix)
        if problem:
            problems.append(f"{name} reports no version ({' '.join(command)}: {problem})")
        else:
            lines.append(f"{name}: {text}")

    # kit and tool files that the flow, the benches and the hand-off read
    lines.append("# external inputs")
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_absolute():
            problems.append(f"{name} is not an absolute path; its variable is empty")
        elif not path.is_file():
            problems.append(f"{name} not found")
        else:
            lines.append(f"{sha256(path)}  {name}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        output.unlink(missing_ok=True)
        return 1
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"tool-versions: {len(TOOLS)} tools and {len(set(inputs))} external files in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
