import json
import sys

source, target = sys.argv[1:3]

with open(source) as handle:
    description = json.load(handle)

# chain 6 loses its last flop, length and names alike
chain = next(chain for chain in description["chains"] if chain["index"] == 6)
chain["flops"].pop()
chain["length"] -= 1

with open(target, "w") as handle:
    json.dump(description, handle, indent=2)
