#!/usr/bin/env python3
"""Print the next-state cones of named registers in a mapped netlist.

usage: eco_cones.py NETLIST PATTERN... [--depth N]

A pattern takes * as its only wildcard. Each register's D input is traced back through combinational cells until a
register, a port or the depth limit, and printed as an indented tree.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for module, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if module in ("module", "input", "output", "wire", "assign"):
            continue
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
        name = name.lstrip("\\")
        cells[name] = (module, pins)
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name
    return cells, driver


def is_register(module):
    return module.startswith(("SDF", "DFF", "DHL", "DLL", "ICG"))


def trace(cells, driver, net, depth, indent, out):
    name = driver.get(net)
    if name is None:
        out.append("%s%s  (port or constant)" % (indent, net))
        return
    module, pins = cells[name]
    if is_register(module):
        out.append("%s%s  <- register %s" % (indent, net, name))
        return
    inputs = ["%s=%s" % (pin, value) for pin, value in pins if pin not in OUTPUT_PINS]
    out.append("%s%s  <- %s %s (%s)" % (indent, net, module, name, ", ".join(inputs)))
    if depth == 0:
        return
    for pin, value in pins:
        if pin not in OUTPUT_PINS:
            trace(cells, driver, value, depth - 1, indent + "    ", out)


def main(argv):
    depth = 3
    if "--depth" in argv:
        index = argv.index("--depth")
        depth = int(argv[index + 1])
        del argv[index:index + 2]
    if len(argv) < 3:
        sys.exit(__doc__)
    cells, driver = read_netlist(argv[1])
    found = 0
    for pattern in argv[2:]:
        regex = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        names = sorted(name for name in cells if regex.match(name) and is_register(cells[name][0]))
        if not names:
            sys.exit("eco_cones: FAIL no register matches %s in %s" % (pattern, argv[1]))
        for name in names:
            found += 1
            module, pins = cells[name]
            data = dict(pins).get("D")
            out = ["%s (%s)" % (name, module)]
            trace(cells, driver, data, depth, "    ", out)
            print("\n".join(out))
            print()
    print("eco_cones: %d registers from %s" % (found, argv[1]))


if __name__ == "__main__":
    main(sys.argv)
