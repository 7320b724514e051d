#!/usr/bin/env python3
import argparse
import json
import re
import sys

KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
SET_ASIDE = re.compile(r"^(BUF|HB|INV|TIEHI|TIELO)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if text.lstrip().startswith("`"):
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    statement = []
    for token in TOKEN.findall(text):
        if token == "endmodule" and not statement:
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ValueError("text after the last statement: %s" % " ".join(statement[:6]))


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    current = None
    for statement in statements(text):
        head = statement[0] if statement else ""
        if head == "module":
            current = modules.setdefault(statement[1].lstrip("\\"), [])
        elif head == "endmodule":
            current = None
        elif current is None:
            raise ValueError("statement outside a module: %s" % " ".join(statement[:6]))
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 3 and re.match(r"^[A-Za-z_\\]", statement[1]) and statement[2] == "(":
            current.append(head)
        elif len(statement) >= 3 and statement[1] == "#":
            current.append(head)
        else:
            raise ValueError("unparsed statement: %s" % " ".join(statement[:8]))
    if not modules:
        raise ValueError("no module")
    return modules


def count(modules, name, macros, totals, stack=()):
    if name in stack:
        raise ValueError("module %s instantiates itself" % name)
    for cell in modules[name]:
        if cell in modules:
            count(modules, cell, macros, totals, stack + (name,))
        elif cell in macros:
            totals["macros"] += 1
        elif KIT_CELL.match(cell):
            kind = "aside" if SET_ASIDE.match(KIT_CELL.match(cell).group(1)) else "counted"
            totals[kind] += 1
        else:
            raise ValueError("%s is neither a kit cell nor a listed macro" % cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("targets", help="the level's targets, with a cells section")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        with open(args.targets) as handle:
            plan = json.load(handle)["cells"]
        planned = int(plan["planned"])
        limit = float(plan["max_ratio"])
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise ValueError("no module %s" % args.top)
        totals = {"counted": 0, "aside": 0, "macros": 0}
        count(modules, args.top, set(plan["macros"]), totals)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print("spec_cells: FAIL %s: %s" % (args.netlist, error))
        return 1

    if totals["counted"] == 0:
        print("spec_cells: FAIL %s: no logic cells" % args.netlist)
        return 1

    ratio = totals["counted"] / planned
    print("spec_cells: %s %d cells, %d buffers, inverters and ties aside, macros counted as none: %d"
          % (args.level, totals["counted"], totals["aside"], totals["macros"]))
    print("FIGURE spec_cells_%s %d" % (args.level, totals["counted"]))
    print("FIGURE spec_cells_ratio_%s %.3f" % (args.level, ratio))
    if ratio > limit:
        print("spec_cells: FAIL %s %d cells are %.2f times the planned %d, above %.2f"
              % (args.level, totals["counted"], ratio, planned, limit))
        return 1
    print("spec_cells: pass %s, %.2f times the planned %d" % (args.level, ratio, planned))
    return 0


if __name__ == "__main__":
    sys.exit(main())
