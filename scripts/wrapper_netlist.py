import re
import sys


def ports_of(level, netlist):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(level), line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
    return ports


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: wrapper_netlist.py LEVEL NETLIST OUT")
    level, netlist, out = sys.argv[1:]
    ports = ports_of(level, netlist)
    if not ports:
        sys.exit("wrapper_netlist: no port of module %s in %s" % (level, netlist))

    lines = ["module %s_wrapper (%s);" % (level, ", ".join(name for _, _, name in ports))]
    for direction, width, name in ports:
        lines.append("  %s %s;" % (direction, " ".join(filter(None, [width, name]))))
    lines.append("")
    lines.append("  %s u_%s (" % (level, level))
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrapper_netlist: %s_wrapper with %d ports" % (level, len(ports)))


if __name__ == "__main__":
    main()
