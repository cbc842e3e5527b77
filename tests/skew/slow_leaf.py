"""Copies a SPEF with the resistance of one group-0 leaf clock net raised a
thousandfold: slow_leaf.py GOOD BAD."""
import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
leaf = next(index for index, name in names.items() if re.match(r"clknet_leaf_\d+_u_clocking\.gen_group\[0\]", name.replace("\\", "")))

out = []
inside = False
section = None
for line in text.split("\n"):
    if line.startswith("*D_NET"):
        inside = line.split()[1] == leaf
    if inside and line.startswith("*RES"):
        section = "res"
    elif line.startswith("*") and not line.startswith("*RES"):
        section = None
    if inside and section == "res" and re.match(r"^\d+ ", line):
        fields = line.split()
        fields[3] = "%g" % (float(fields[3]) * 1000)
        line = " ".join(fields)
    out.append(line)

print("slowed", names[leaf])
open(bad, "w").write("\n".join(out))
