#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

ANONYMOUS = re.compile(r"((^|\.)_\d+_$|^clockgate\$_\d+$)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL", "DECAP")

# units of the synthesized cells by name, first match; the part of a unit follows its colon
PART_UNITS = [
    (r"u_buffer\.g_bank\[\d+\]\.u_bank\.u_(low|high)$", "register files: macros"),
    (r"u_front_end\.g_lane\[\d+\]\.u_lane\.", "front end: lanes"),
    (r"u_front_end\.", "front end: record control"),
    (r"u_buffer\.g_bank\[\d+\]\.u_bank\.", "de-interleaving buffer: bank wrappers"),
    (r"u_buffer\.", "de-interleaving buffer: control and pair registers"),
    (r"u_merge\.g_group\[\d+\]\.g_pair\[\d+\]\.g_engine\[\d+\]\.u_engine\.", "merge engines: engines"),
    (r"u_merge\.g_group\[\d+\]\.", "merge engines: joint metrics and fan-out copies"),
    (r"u_merge\.", "merge engines: load and finish control"),
    (r"u_output\.", "output stage: select, normalize and registers"),
    (r"(u_ring_node\.|ring_node_rst_n\$)", "ring node and crossings: ring node"),
    (r"u_core_link\.", "ring node and crossings: core link"),
    (r"core_rst_n\$", "core reset: register and fan-out"),
]
PART_PORTS = [
    (r"dec_", "output stage: select, normalize and registers"),
    (r"ring_out_", "ring node and crossings: ring node"),
    (r"cfg_ready", "ring node and crossings: core link"),
    (r"scan_out", "scan outputs: tied in the RTL"),
]
TOP_UNITS = [
    (r"u_part\d+$", "partitions: macros"),
    (r"g_group\[\d+\]\.u_group\.(g_entry\[\d+\]\.|line_)", "aligner: delay lines"),
    (r"g_group\[\d+\]\.u_group\.(aligned_|u_aligned_gate\.)", "aligner: tap select and aligned registers"),
    (r"u_aligner\.", "aligner: control and status"),
    (r"g_group\[\d+\]\.u_group\.(in_|u_in_gate\.)", "spine registers: input registers"),
    (r"g_group\[\d+\]\.u_group\.(dec_|u_dec_gate\.)", "spine registers: output registers"),
    (r"(g_group\[\d+\]\.u_group\.ready|part_rst_n|part_ring_rst_n|u_core_reset_sync\.|u_ring_reset_sync\.)",
     "spine registers: resets and ready"),
    (r"u_node\.", "ring nodes: top node"),
    (r"ring_out_", "ring nodes: return register"),
]
TOP_PORTS = [
    (r"dec_", "spine registers: output registers"),
    (r"ring_out_", "ring nodes: return register"),
    (r"scan_out", "scan outputs: tied in the RTL"),
]

# cells that layout adds, by the names that the flow and the router give them
LAYOUT_ADDS = [
    (r"(clkbuf_|clk_spine|clk_tap|clk_trunk|macro_clock_buffer_)", "clock tree"),
    (r"hold\d+$", "hold cells"),
    (r"(input|output)\d+$", "port buffers"),
    (r"scan_out_buffer_", "scan output buffers"),
    (r"(rebuffer|load_slew|max_length|split)\d+$", "repair buffers"),
    (r"remap\d+$", "repair logic"),
]
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_")

LEVELS = {
    "part": {"top": "dmp_part", "netlist": "part/synth/dmp_part.v",
             "def": "part/final/dmp_part.def", "targets": "flow/part/targets.json",
             "units": PART_UNITS, "ports": PART_PORTS, "macro_unit": "register files",
             "reach_as": {"register files": "de-interleaving buffer"},
             "rows": ["front end", "de-interleaving buffer", "merge engines", "output stage",
                      "ring node and crossings", "core reset", "scan outputs"],
             "plan": {"front end": 6000, "de-interleaving buffer": 2500, "merge engines": 10000,
                      "output stage": 5000, "ring node and crossings": 1000, "added by layout": 3000}},
    "top": {"top": "dmp_top", "netlist": "top/synth/dmp_top.v",
            "def": "top/final/dmp_top.def", "targets": "flow/top/targets.json",
            "units": TOP_UNITS, "ports": TOP_PORTS, "macro_unit": "partitions",
            "reach_as": {"partitions": None},
            "rows": ["spine registers", "aligner", "ring nodes", "scan outputs"],
            "plan": {"total": 13000}},
}
LAYOUT_ORDER = [unit for _, unit in LAYOUT_ADDS] + ["tie cells", "spare cells"]


class Failure(Exception):
    pass


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def match(rules, name):
    for pattern, label in rules:
        if re.match(pattern, name):
            return label
    return None


def unit_of(label):
    return label.split(":")[0]


# lef

def read_lefs(patterns):
    cells = {}
    for pattern in patterns:
        paths = sorted(glob.glob(os.path.expandvars(pattern), recursive=True))
        if not paths:
            raise Failure("no LEF for %s" % pattern)
        for path in paths:
            with open(path, errors="replace") as handle:
                text = handle.read()
            for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
                kind = re.search(r"CLASS\s+([^;]+);", body).group(1).split()
                pins = {}
                for pin, direction in re.findall(r"PIN\s+(\S+)\s+.*?DIRECTION\s+(\w+)", body, re.S):
                    pins[re.sub(r"\[\d+\]$", "", pin)] = direction
                cells[name] = {"class": kind[0], "subclass": kind[1] if len(kind) > 1 else "",
                               "pins": pins}
    return cells


def direction(cells, master, pin):
    if master not in cells:
        raise Failure("no LEF for %s" % master)
    found = cells[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin))
    if found is None:
        raise Failure("%s has no pin %s in its LEF" % (master, pin))
    return found


# verilog

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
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
        raise Failure("text after the last statement: %s" % " ".join(statement[:6]))


def connections(tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            raise Failure("unparsed connection at %s" % " ".join(tokens[position:position + 4]))
        pin = tokens[position + 1]
        nets = []
        depth = 0
        position += 2
        while True:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token == "[":
                nets[-1] += "[%s]" % tokens[position + 1]
                position += 2
            elif token not in ("{", "}", ",") and not re.match(r"^\d", token):
                nets.append(unescape(token))
            position += 1
        pins[pin] = nets
        position += 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return pins


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = None
    ports = {}
    instances = {}
    for statement in statements(text):
        head = statement[0] if statement else ""
        if head == "module":
            module = statement[1]
        elif head == "endmodule":
            module = None
        elif module != top:
            continue
        elif head in ("input", "output", "inout"):
            names = [token for token in statement[1:] if re.match(r"^[A-Za-z_\\]", token)]
            ports.update((unescape(name), head) for name in names)
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            instances[unescape(statement[1])] = (head, connections(statement[3:-1]))
        else:
            raise Failure("unparsed statement in %s: %s" % (path, " ".join(statement[:8])))
    if not instances:
        raise Failure("no module %s with instances in %s" % (top, path))
    return ports, instances


# synthesized cells: named ones by rule, the others by the named cells they
# drive through other unnamed cells, else by the named cells that drive them

def attribute(ports, instances, cells, level, name_label=None, port_label=None):
    name_label = name_label or (lambda name: match(level["units"], name))
    port_label = port_label or (lambda port: match(level["ports"], port))
    drivers = {}
    fanout = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if direction(cells, master, pin) == "OUTPUT":
                    drivers[net] = name
                else:
                    loads[net].append(name)
                    inputs[name].add(net)
    for port, kind in ports.items():
        if kind == "output":
            outputs[port] = port_label(port)
            if outputs[port] is None:
                raise Failure("no unit for port %s" % port)
    for net, name in drivers.items():
        fanout[name].update(loads.get(net, ()))
        port = re.sub(r"\[\d+\]$", "", net)
        if port in outputs:
            fanout[name].add("port " + port)

    owner = {}
    for name in instances:
        if not ANONYMOUS.search(name):
            owner[name] = name_label(name)
            if owner[name] is None:
                raise Failure("no unit for %s" % name)

    reached = {}
    for start in sorted(instances):
        if start in owner or start in reached:
            continue
        reached[start] = set()
        stack = [(start, iter(sorted(fanout[start])))]
        while stack:
            current, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                if stack:
                    reached[stack[-1][0]] |= reached[current]
            elif child.startswith("port "):
                reached[current].add(outputs[child[5:]])
            elif child in owner:
                reached[current].add(owner[child])
            elif child in reached:
                reached[current] |= reached[child]
            else:
                reached[child] = set()
                stack.append((child, iter(sorted(fanout[child]))))

    order = [label for _, label in level["units"] + level["ports"]]
    unit_order = level["rows"] + [level["macro_unit"]]

    def first(labels):
        return sorted(labels, key=lambda label: (order.index(label) if label in order else len(order), label))[0]

    shared = 0
    for name in sorted(reached):
        labels = {label for label in reached[name]
                  if level["reach_as"].get(unit_of(label), unit_of(label)) is not None}
        sources = {owner[drivers[net]] for net in inputs[name] if drivers.get(net) in owner}
        units = {level["reach_as"].get(unit_of(label), unit_of(label)) for label in labels}
        source_units = {unit_of(label) for label in sources}
        if len(units) == 1:
            unit = units.pop()
        else:
            shared += 1
            if len(source_units) == 1:
                unit = source_units.pop()
            elif len(units & source_units) == 1:
                unit = (units & source_units).pop()
            elif units or source_units:
                unit = sorted(units or source_units, key=unit_order.index)[0]
            else:
                raise Failure("no unit reaches or drives %s" % name)
        inside = {label for label in labels if unit_of(label) == unit}
        driving = {label for label in sources if unit_of(label) == unit}
        if len(inside) == 1:
            owner[name] = inside.pop()
        elif len(driving) == 1:
            owner[name] = driving.pop()
        elif inside or driving:
            owner[name] = first(inside or driving)
        else:
            owner[name] = first(label for label in order if unit_of(label) == unit)
    return owner, shared


# def

def read_def(path):
    components = {}
    nets = []
    section = None
    pending = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                declared = int(line.split()[1])
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                components[unescape(fields[1])] = fields[2]
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    pending = line
                elif pending:
                    pending += line
                if pending and ("+" in pending or ";" in pending):
                    head = re.split(r"[+;]", pending, 1)[0]
                    nets.append([(unescape(instance), pin) for instance, pin
                                 in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
                    pending = ""
    if not components:
        raise Failure("no COMPONENTS in %s" % path)
    if len(components) != declared:
        raise Failure("%s declares %d components and lists %d" % (path, declared, len(components)))
    return components, nets


def classify_placed(components, owner, cells):
    rows = collections.Counter()
    placed = {}
    physical = collections.Counter()
    for name, master in components.items():
        if master not in cells:
            raise Failure("no LEF for %s (%s)" % (master, name))
        kind = cells[master]
        if kind["class"] != "CORE":
            physical[unit_of(owner.get(name, "other macros"))] += 1
            continue
        if kind["subclass"] in PHYSICAL:
            physical["tap and edge cells" if kind["subclass"] == "WELLTAP" else "fillers"] += 1
            continue
        if name in owner:
            label = owner[name]
        elif SPARE.match(name):
            label = "spare cells"
        elif TIE.match(master):
            label = "tie cells"
        else:
            label = match(LAYOUT_ADDS, name)
            if label is None:
                raise Failure("no rule for the layout's cell %s (%s)" % (name, master))
        placed[name] = label
        rows[label] += 1
    return rows, placed, physical


# what layout cells feed: follow added buffers to the first other cell or port

def layout_sinks(components, nets, placed, owner, cells):
    sinks = collections.defaultdict(list)
    for net in nets:
        driver = None
        for instance, pin in net:
            if instance != "PIN" and direction(cells, components[instance], pin) == "OUTPUT":
                driver = instance
        if driver is None:
            continue
        for instance, pin in net:
            if instance == driver:
                continue
            if instance == "PIN":
                sinks[driver].append(("output port", None))
            else:
                sinks[driver].append((instance, pin))

    def kind(instance, pin):
        master = components[instance]
        if cells[master]["class"] != "CORE":
            return {"register files": "register file inputs", "partitions": "partition inputs"}.get(
                unit_of(owner[instance]), "macro inputs")
        if master.startswith("ICG"):
            return {"ENA": "clock gate enables", "SE": "scan enables"}.get(pin, "clock gate " + pin)
        if master.startswith(("DFF", "SDF", "ASYNC")):
            if pin == "D":
                return "flip-flop data (%s)" % owner.get(instance, "added")
            return {"SI": "scan inputs", "SE": "scan enables"}.get(pin, "flip-flop " + pin)
        return "logic"

    added = {name for name, label in placed.items() if name not in owner}
    found = collections.defaultdict(collections.Counter)
    for name in added:
        seen = set()
        stack = [name]
        kinds = set()
        while stack:
            current = stack.pop()
            for instance, pin in sinks.get(current, ()):
                if pin is None:
                    kinds.add("output ports")
                elif instance in added and re.match(r"^(BUF|HB|INV)", components[instance]):
                    if instance not in seen:
                        seen.add(instance)
                        stack.append(instance)
                else:
                    kinds.add(kind(instance, pin))
        found[placed[name]][" and ".join(sorted(kinds)) or "nothing"] += 1
    return found


# cell kinds, for the detail

KINDS = [
    (r"^(DFF|SDF|ASYNC)", "flip-flops"),
    (r"^ICG", "clock gates"),
    (r"^(FA|HA|MAJ)", "adder cells"),
    (r"^X(N)?OR", "xor"),
    (r"^(A|O)(A|O|I)*\d", "and-or"),
    (r"^(INV|BUF|HB)", "inverters and buffers"),
    (r"^TIE", "ties"),
    (r".", "other gates"),
]
KIND_ORDER = [kind for _, kind in KINDS]


def kind_of(master):
    return match(KINDS, master)


# tables

def figure(value):
    return "" if value is None else "{:,}".format(value)


def table(header, rows):
    rows = [[cell if isinstance(cell, str) else figure(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def count_level(name, build):
    level = LEVELS[name]
    with open(level["targets"]) as handle:
        cells = read_lefs(json.load(handle)["lef"])
    netlist = os.path.join(build, level["netlist"])
    layout = os.path.join(build, level["def"])
    for path in (netlist, layout):
        if not os.path.isfile(path):
            raise Failure("missing %s" % path)
    ports, instances = read_netlist(netlist, level["top"])
    owner, shared = attribute(ports, instances, cells, level)
    components, nets = read_def(layout)

    synthesized = collections.Counter()
    for instance, (master, _) in instances.items():
        if cells[master]["class"] == "CORE":
            synthesized[owner[instance]] += 1
    synth_total = sum(1 for master, _ in instances.values() if cells[master]["class"] == "CORE")
    macros = len(instances) - synth_total
    placed_rows, placed, physical = classify_placed(components, owner, cells)
    placed_total = sum(1 for master in components.values()
                       if cells[master]["class"] == "CORE" and cells[master]["subclass"] not in PHYSICAL)

    labelled = {unit_of(label) for _, label in level["units"] + level["ports"]}
    if labelled != set(level["rows"] + [level["macro_unit"]]):
        raise Failure("%s: the table's rows are not the units of the rules" % name)
    rows = []
    for unit in level["rows"]:
        rows.append([unit, level["plan"].get(unit),
                     sum(count for label, count in synthesized.items() if unit_of(label) == unit),
                     sum(count for label, count in placed_rows.items() if unit_of(label) == unit)])
    added = {unit: placed_rows.get(unit, 0) for unit in LAYOUT_ORDER}
    rows.append(["added by layout", level["plan"].get("added by layout"), None, sum(added.values())])
    synth_sum = sum(row[2] or 0 for row in rows)
    placed_sum = sum(row[3] for row in rows)
    if synth_sum != synth_total or placed_sum != placed_total:
        raise Failure("%s: the units add to %d synthesized and %d placed cells, the netlist has %d and the DEF %d"
                      % (name, synth_sum, placed_sum, synth_total, placed_total))
    rows.append(["total", level["plan"].get("total") or sum(level["plan"].values()), synth_total, placed_total])
    rows.append(["%s, not counted" % level["macro_unit"], None, macros, physical[level["macro_unit"]]])
    rows.append(["tap and edge cells, not counted", None, None, physical["tap and edge cells"]])

    removed = sum(1 for instance in owner if instance not in components and instances[instance][0] in cells
                  and cells[instances[instance][0]]["class"] == "CORE")
    return {"level": level, "netlist": netlist, "def": layout, "rows": rows, "added": added,
            "synthesized": synth_total, "placed": placed_total, "shared": shared, "removed": removed,
            "labels": synthesized, "placed_labels": placed_rows, "ports": ports, "instances": instances,
            "cells": cells, "owner": owner, "components": components, "nets": nets, "placed_names": placed}


def detail(result):
    level, cells, owner, instances = result["level"], result["cells"], result["owner"], result["instances"]
    kinds = collections.defaultdict(collections.Counter)
    for instance, (master, _) in instances.items():
        if cells[master]["class"] == "CORE":
            kinds[owner[instance]][kind_of(master)] += 1
    order = [label for _, label in level["units"] + level["ports"]]
    print(table(["part", "cells", "placed"] + KIND_ORDER,
                [[label, result["labels"][label], result["placed_labels"].get(label, 0)]
                 + [kinds[label].get(kind, 0) for kind in KIND_ORDER]
                 for label in sorted(result["labels"], key=order.index)]))
    print()

    # the same attribution with each register's own name in place of its part
    def register_group(name):
        return "%s: %s" % (unit_of(owner[name]), re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", name)))

    def port_group(port):
        return "%s: %s ports" % (unit_of(match(level["ports"], port)), port)

    groups, _ = attribute(result["ports"], instances, cells, level, register_group, port_group)
    counts = collections.defaultdict(collections.Counter)
    for instance, (master, _) in instances.items():
        if cells[master]["class"] == "CORE":
            counts[groups[instance]][kind_of(master)] += 1
    print(table(["register group, 100 cells or more", "cells"] + KIND_ORDER,
                [[group, sum(counts[group].values())] + [counts[group].get(kind, 0) for kind in KIND_ORDER]
                 for group in sorted(counts) if sum(counts[group].values()) >= 100]))
    print()

    feeds = layout_sinks(result["components"], result["nets"], result["placed_names"], owner, cells)
    print(table(["added by layout", "feeds", "cells"],
                [[unit, target, count] for unit in LAYOUT_ORDER
                 for target, count in sorted(feeds.get(unit, {}).items(), key=lambda item: (-item[1], item[0]))]))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="folder with part/ and top/")
    parser.add_argument("--detail", action="store_true",
                        help="cell kinds by part and by register, and what the layout's cells feed")
    args = parser.parse_args()

    try:
        results = {name: count_level(name, args.build) for name in LEVELS}
    except (OSError, ValueError, KeyError, IndexError, Failure) as error:
        print("unit_cells: FAIL %s" % error)
        return 1

    for result in results.values():
        top = result["level"]["top"]
        print("%s, from %s and %s\n" % (top, result["netlist"], result["def"]))
        print(table(["%s unit" % top, "estimate", "synthesized", "placed"], result["rows"]))
        print()
    part_added = results["part"]["added"]
    top_added = results["top"]["added"]
    print(table(["added by layout", "dmp_part", "dmp_top"],
                [[unit, part_added[unit], top_added[unit]] for unit in LAYOUT_ORDER]
                + [["in all", sum(part_added.values()), sum(top_added.values())]]))
    print()

    block_synthesized = 8 * results["part"]["synthesized"] + results["top"]["synthesized"]
    block_placed = 8 * results["part"]["placed"] + results["top"]["placed"]
    print("block, eight partitions and the top: {:,} synthesized, {:,} placed".format(block_synthesized,
                                                                                      block_placed))
    for name, result in results.items():
        print("unit_cells: %s %d unnamed cells reach several units or none, %d removed by layout"
              % (name, result["shared"], result["removed"]))
        print("FIGURE unit_cells_%s_synthesized %d" % (name, result["synthesized"]))
        print("FIGURE unit_cells_%s_placed %d" % (name, result["placed"]))
    print("FIGURE unit_cells_block_placed %d" % block_placed)

    if args.detail:
        for result in results.values():
            print()
            try:
                detail(result)
            except (KeyError, IndexError, Failure) as error:
                print("unit_cells: FAIL detail of %s: %s" % (result["level"]["top"], error))
                return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
