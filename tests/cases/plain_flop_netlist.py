import re
import sys

# A netlist with one spare flop that the chain check must not take for a
# spare: "named" puts its data pin on a scan flop's output, "tied" renames it.
source, result, mode = sys.argv[1:4]
text = open(source).read()
spare = re.search(r"sky130_fd_sc_hd__dfrtp_\d+\s+(spare_\w+)\s*\((.*?)\);", text, re.DOTALL)
if spare is None:
    sys.exit(f"plain_flop_netlist: {source} holds no spare flop")
if mode == "named":
    logic = re.search(r"sky130_fd_sc_hd__s\w*df\w*\s+\S+\s*\(.*?\.Q\(([^()]+?)\)", text, re.DOTALL)
    net = logic.group(1).strip()
    pins = re.sub(r"\.D\([^()]*\)", lambda _: f".D({net})", spare.group(2))
    replacement = spare.group(0).replace(spare.group(2), pins)
elif mode == "tied":
    replacement = spare.group(0).replace(spare.group(1), "plain_tied_flop", 1)
else:
    sys.exit(f"plain_flop_netlist: unknown mode {mode}")
open(result, "w").write(text.replace(spare.group(0), replacement, 1))
print(f"plain_flop_netlist: {spare.group(1)} changed ({mode}) in {result}")
