import json
import re
import sys

description_file, traced_file = sys.argv[1:3]

with open(description_file) as handle:
    chains = json.load(handle)["chains"]

# +lengthN=FLOPS lines from tests/scan/chains.tcl
traced = {}
with open(traced_file) as handle:
    for line in handle:
        match = re.fullmatch(r"\+length(\d+)=(\d+)", line.strip())
        if match is None:
            sys.exit(f"scan: {traced_file} has an unread line: {line.strip()}")
        traced[int(match[1])] = int(match[2])

errors = []
if not chains or not traced:
    errors.append("no chain to compare")
described = {chain["index"] for chain in chains}
if described != set(traced):
    errors.append(f"chains {sorted(described)} described, {sorted(traced)} traced")

seen = set()
for chain in chains:
    index = chain["index"]
    flops = chain["flops"]
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        errors.append(f"chain {index}: runs from {chain['scan_in']} to {chain['scan_out']}")
    if chain["length"] != len(flops):
        errors.append(f"chain {index}: length {chain['length']} with {len(flops)} flops named")
    if index in traced and traced[index] != len(flops):
        errors.append(f"chain {index}: {len(flops)} flops described, {traced[index]} traced")
    if seen & set(flops) or len(set(flops)) != len(flops):
        errors.append(f"chain {index}: a flop is named twice")
    seen |= set(flops)
    for latch in chain["lockup_latches"]:
        if not 0 < latch["after_flops"] < len(flops):
            errors.append(f"chain {index}: lockup latch {latch['instance']} after {latch['after_flops']} flops")

for error in errors:
    print(f"scan: {error}")
print(f"scan: {len(chains)} chains, {len(seen)} flops described, {sum(traced.values())} traced, {len(errors)} errors")
sys.exit(1 if errors else 0)
