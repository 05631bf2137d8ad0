import re
import sys

# a copy of a netlist in which one flop of one chain is bypassed, so the chain
# is one flop shorter than its report states and the scan shift run must fail
netlist, report, chain_text, result = sys.argv[1:5]
chain = int(chain_text)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


members = []
current = None
for line in open(report):
    match = re.match(r"chain (\d+) length", line)
    if match:
        current = int(match.group(1))
    elif line.startswith("  ") and current == chain:
        members.append(unescape(line.strip()))
if len(members) < 3:
    sys.exit(f"bypass_scan_flop: chain {chain} of {report} has {len(members)} flops")

position = len(members) // 2
skipped = members[position - 1]
follower = members[position]
text = open(netlist).read()


def instance_span(name):
    escaped = "\\" + name + " " if re.search(r"[^\w$]", name) else name
    match = re.search(r"^\s*sky130_fd_sc_hd__\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.MULTILINE)
    if match is None:
        sys.exit(f"bypass_scan_flop: no instance {name} in {netlist}")
    return match.start(), text.index(");", match.end()) + 2


def scan_input(span):
    match = re.search(r"\.SCD\(([^()]*)\)", text[span[0]:span[1]])
    if match is None:
        sys.exit(f"bypass_scan_flop: no SCD pin in {text[span[0]:span[1]][:80]}")
    return match


skipped_input = scan_input(instance_span(skipped)).group(1)
span = instance_span(follower)
follower_input = scan_input(span)
start = span[0] + follower_input.start(1)
end = span[0] + follower_input.end(1)
open(result, "w").write(text[:start] + skipped_input + text[end:])
print(f"bypass_scan_flop: chain {chain} flop {position + 1} ({follower}) takes {skipped_input.strip()}, "
      f"so {skipped} is left out and the chain is {len(members) - 1} flops long")
