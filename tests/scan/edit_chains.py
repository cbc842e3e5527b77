"""Writes a damaged copy of the chain file: edit_chains.py CASE GOOD BAD."""
import sys

case, good, bad = sys.argv[1:4]
lines = open(good).read().split("\n")

if case == "sync_end":
    # the first synchronizer stage on a chain goes to the end of that chain
    index = next(i for i, line in enumerate(lines) if line.startswith("flop") and "sync" in line and "stage" in line)
    flop = lines.pop(index)
    end = next((i for i in range(index, len(lines)) if lines[i].startswith("chain")), len(lines))
    while not lines[end - 1].startswith("flop"):
        end -= 1
    lines.insert(end, flop)
elif case == "excluded":
    # an excluded flop appended to the last chain
    name = next(line.split()[1] for line in lines if line.startswith("exclude"))
    end = len(lines)
    while not lines[end - 1].startswith("flop"):
        end -= 1
    lines.insert(end, "flop " + name)
elif case == "unparsed":
    lines.append("chain 16 from nowhere")
else:
    sys.exit("unknown case " + case)

open(bad, "w").write("\n".join(lines))
