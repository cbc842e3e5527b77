"""Capture check inputs: netlist.py probes NETLIST CHAINS OUT.vh | bypass NETLIST OUT.v"""
import re
import sys

OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")

# named flops whose captured value the bench works out from its own stimulus
NAMED = {
    "CORE_STAGE": "u_clocking.u_core_reset.stage$_DFF_PN0_",
    "CORE_SYNCED": "u_clocking.u_core_reset.synced$_DFF_PN0_",
    "REG_STAGE": "u_clocking.u_reg_reset.stage$_DFF_PN0_",
    "REG_SYNCED": "u_clocking.u_reg_reset.synced$_DFF_PN0_",
    "SETTINGS_STAGE": "u_regfile/u_settings_reset.stage$_DFF_P_",
    "SETTINGS_Q": "u_regfile/u_settings_reset.q$_DFF_P_",
    "IN_RESET_STAGE": "u_regfile/u_core_reset_sync.stage$_DFF_PN0_",
    "IN_RESET_Q": "u_regfile/u_core_reset_sync.q$_DFF_PN0_",
    "SELECT_STAGE": "u_mbist.u_select_sync.stage$_DFF_P_",
    "SELECT_Q": "u_mbist.u_select_sync.q$_DFF_P_",
    "AWREADY": "u_regfile/s_axi_awready$_DFF_PN0_",
    "ARREADY": "u_regfile/s_axi_arready$_DFF_PN0_",
    "BVALID": "u_regfile/s_axi_bvalid$_DFFE_PN0P_",
    "RVALID": "u_regfile/s_axi_rvalid$_DFFE_PN0P_",
}


def fail(message):
    print("CAPTURE ERROR: " + message)
    sys.exit(2)


def read_cells(path):
    text = open(path).read()
    cells = {}
    spans = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^(){}]*?)\s*\)", body):
            pins[pin] = net.strip()
        cells[name] = (kind, pins)
        spans[name] = match.span()
    if not cells:
        fail("no cells read from " + path)
    return text, cells, spans


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def probes(netlist, chains, out):
    _, cells, _ = read_cells(netlist)
    order = []
    declared = []
    for line in open(chains):
        words = line.split()
        if not words or words[0] in ("#", "exclude"):
            continue
        if words[0] == "chain":
            if len(words) != 10 or not words[1].isdigit() or not words[9].isdigit() or int(words[1]) != len(order):
                fail("unread chain line: " + line.strip())
            order.append([])
            declared.append(int(words[9]))
        elif words[0] == "flop" and len(words) == 2 and order:
            order[-1].append(re.sub(r"\\(.)", r"\1", words[1]))
        else:
            fail("unread line in the chain file: " + line.strip())
    if len(order) != 16:
        fail("%d chains in %s" % (len(order), chains))
    for index, flops in enumerate(order):
        if len(flops) != declared[index]:
            fail("chain %d lists %d flops for length %d" % (index, len(flops), declared[index]))

    first = []
    lines = []
    index = {}
    count = 0
    for flops in order:
        first.append(count)
        for name in flops:
            cell = verilog_name(name)
            if cell.strip() not in cells:
                fail("chain flop not in the netlist: " + name)
            kind = cells[cell.strip()][0]
            if kind not in SCAN_FLOPS:
                fail("chain flop %s is a %s" % (name, kind))
            lines.append("    flop_q[%d] = dut.%s.Q;" % (count, cell))
            lines.append("    flop_d[%d] = dut.%s.D;" % (count, cell))
            index[name] = count
            count += 1

    with open(out, "w") as handle:
        handle.write("localparam integer FLOPS = %d;\n" % count)
        packed = ", ".join("32'd%d" % first[k] for k in reversed(range(16)))
        handle.write("localparam [16*32-1:0] FIRST = {%s};\n" % packed)
        for label, name in NAMED.items():
            if name not in index:
                fail("named flop not on a chain: " + name)
            handle.write("localparam integer %s = %d;\n" % (label, index[name]))
        handle.write("reg flop_q [0:FLOPS-1];\nreg flop_d [0:FLOPS-1];\n\ntask probe;\n  begin\n")
        handle.write("\n".join(lines) + "\n  end\nendtask\n")
    print("probes: %d chain flops, %d named" % (count, len(NAMED)))


def bypass(netlist, out):
    text, cells, spans = read_cells(netlist)
    drivers = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # walk every scan enable back through the buffer tree to its root
    roots = {}
    enables = 0
    for name, (kind, pins) in cells.items():
        if kind not in SCAN_FLOPS:
            continue
        enables += 1
        net = pins["SCE"]
        below = None
        while net in drivers and cells[drivers[net]][0].startswith(BUFFERS):
            below = drivers[net]
            net = cells[below][1]["A"]
        if below is None:
            fail("scan enable of %s is not buffered" % name)
        roots.setdefault(net, set()).add(below)
    if len(roots) != 1:
        fail("scan enables come from %d roots: %s" % (len(roots), ", ".join(sorted(roots))))
    root, tops = next(iter(roots.items()))
    source = cells.get(drivers.get(root, ""), ("", {}))[0]
    if not drivers.get(root, "").startswith("\\u_clocking.shift_enable") or not source.startswith("sg13g2_dfrbpq"):
        fail("scan enable root %s is not the shift enable register" % root)

    # the rewired buffers may feed scan enables only
    stack = [cells[top][1]["X"] for top in tops]
    while stack:
        for name, pin in loads.get(stack.pop(), []):
            kind = cells[name][0]
            if kind.startswith(BUFFERS) and pin == "A":
                stack.append(cells[name][1]["X"])
            elif not (kind in SCAN_FLOPS and pin == "SCE") and kind != "sg13g2_antennanp":
                fail("the scan enable tree also drives %s pin %s" % (name, pin))

    pieces = []
    last = 0
    for top in sorted(tops, key=lambda name: spans[name][0]):
        start, end = spans[top]
        body = text[start:end]
        edited = re.sub(r"\.A\(\s*" + re.escape(root.strip()) + r"\s*\)", ".A(scan_en)", body)
        if edited.count(".A(scan_en)") != 1:
            fail("could not rewire " + top)
        pieces += [text[last:start], edited]
        last = end
    pieces.append(text[last:])
    open(out, "w").write("".join(pieces))
    print("bypass: %s rewired from %s to scan_en, %d scan enables below"
          % (", ".join(sorted(tops)), root.strip(), enables))


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "probes":
        probes(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "bypass":
        bypass(*sys.argv[2:])
    else:
        fail("usage: netlist.py probes NETLIST CHAINS OUT | bypass NETLIST OUT")
