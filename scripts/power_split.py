#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_SLEW_PS = 20.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|clk_|macro_clock)")
HOLD_CELL = re.compile(r"^hold\d+$")
SPARE_CELL = re.compile(r"^spare_")
# names that the synthesis and the layout flow give, with no unit in them
UNNAMED = re.compile(r"^(_\d+_$|clkbuf_|clkload|clk_|macro_clock|rebuffer\d|load_slew\d|max_length\d|split\d|"
                     r"remap\d|hold\d|input\d|output\d|scan_out_buffer_|wire\d|clockgate\$_\d)")
GROUPS = ["register files", "register files, fixed power", "partitions", "clock network", "register clock pins",
          "registers", "hold cells", "spare cells", "combinational"]
POWER_KEYS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "macros": "macros"}
LEVELS = {
    "part": {"top": "dmp_part", "home": "partition top level", "macro": "register files", "units": [
        ("front end", r"u_front_end\."), ("buffer", r"u_buffer\."), ("engines", r"u_merge\."),
        ("output stage", r"u_output\."), ("ring", r"u_ring_node\.|u_core_link\."),
        ("partition top level", None), ("spares", SPARE_CELL.pattern)]},
    "top": {"top": "dmp_top", "home": "top level", "macro": "partitions", "units": [
        ("spine", r"g_group\[\d+\]\.u_group\."), ("aligner", r"u_aligner\."),
        ("ring", r"u_node\.|u_core_reset_sync\.|u_ring_reset_sync\."), ("top level", None),
        ("spares", SPARE_CELL.pattern), ("partitions", r"u_part\d+$")]},
}


class Failure(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failure(message)


def read_text(path):
    need(os.path.isfile(path), "missing file %s" % path)
    with (gzip.open if path.endswith(".gz") else open)(path, "rt", errors="replace") as handle:
        return handle.read()


# liberty

def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position
    raise Failure("unbalanced braces in a Liberty group at %d" % start)


def at_slew(group):
    values = [float(value) for value in re.findall(r"[-\d.eE+]+", re.search(r"values\s*\(([^)]*)\)", group).group(1))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", group)
    if index is None:
        return values[0]
    points = [float(value) for value in index.group(1).split(",")]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if x0 <= CLOCK_SLEW_PS <= x1:
            return y0 + (y1 - y0) * (CLOCK_SLEW_PS - x0) / (x1 - x0)
    raise Failure("slew of %g ps outside the table %s" % (CLOCK_SLEW_PS, points))


# energy per clock pin toggle in joules: rise and fall averaged, then the when
# conditions, and the supply and ground groups added, as the power tool adds them
def clock_energy(text, start, cell):
    pin = re.compile(r"pin\s*\(\s*\"?CLK\"?\s*\)").search(text, start, block_end(text, start))
    need(pin, "Liberty cell %s has no CLK pin" % cell)
    body = text[pin.start():block_end(text, pin.start())]
    by_supply = collections.defaultdict(list)
    for found in re.finditer(r"internal_power\s*\(\s*\)", body):
        group = body[found.start():block_end(body, found.start())]
        supply = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", group)
        edges = [re.search(r"%s_power\s*\([^)]*\)\s*\{[^}]*\}" % edge, group) for edge in ("rise", "fall")]
        need(all(edges), "Liberty cell %s has a CLK internal_power group without rise and fall" % cell)
        by_supply[supply and supply.group(1)].append(sum(at_slew(edge.group(0)) for edge in edges) / 2)
    need(by_supply, "Liberty cell %s has no internal_power on CLK" % cell)
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)", text, re.I)
    volt = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)(m?)V", text)
    need(cap and volt, "the Liberty of %s has no capacitance or voltage unit" % cell)
    scale = float(cap.group(1)) * {"ff": 1e-15, "pf": 1e-12}[cap.group(2).lower()]
    scale *= (float(volt.group(1)) * (1e-3 if volt.group(2) else 1.0)) ** 2
    return scale * sum(sum(energies) / len(energies) for energies in by_supply.values())


def read_liberty(paths, flops):
    outputs, energy = {}, {}
    for path in paths:
        text = read_text(path)
        cell = pin = None
        for found in re.finditer(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)|^\s*direction\s*:\s*(\w+)",
                                 text, re.M):
            if found.group(1) == "cell":
                cell = found.group(2)
                outputs.setdefault(cell, set())
                if cell in flops:
                    energy[cell] = clock_energy(text, found.start(), cell)
            elif found.group(1):
                pin = re.sub(r"\[\d+\]$", "", found.group(2))
            elif found.group(3) in ("output", "inout") and cell and pin:
                outputs[cell].add(pin)
    return outputs, energy


# netlist

def net_names(expression):
    expression = re.sub(r"\d+'[bhdo][0-9a-fxz_]+", " ", expression, flags=re.I)
    return [name.lstrip("\\") + index.strip()
            for name, index in re.findall(r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?", expression)]


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % top, text, re.S)
    need(module, "no module %s in %s" % (top, path))
    instances, alias = {}, {}
    for statement in module.group(1).split(";")[1:]:
        words = statement.split(None, 2)
        if not words or words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            left, right = (net_names(side) for side in statement.split(None, 1)[1].split("="))
            need(len(left) == len(right) == 1, "unparsed assign in %s: %s" % (path, statement.strip()))
            alias[left[0]] = right[0]
            continue
        need(len(words) == 3 and words[2].startswith("("),
             "unparsed statement in %s: %s" % (path, " ".join(statement.split()[:6])))
        name, pins = re.match(r"\s*\S+\s+(\S+)\s*\((.*)\)\s*$", statement, re.S).groups()
        instances[name.lstrip("\\")] = (words[0], {pin: net_names(expression) for pin, expression
                                                   in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins)})
    need(instances, "no cells in module %s of %s" % (top, path))
    for master, connections in instances.values():
        for pin, nets in connections.items():
            connections[pin] = [alias.get(net, net) for net in nets]
    return instances


# sign-off run

def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith('set "::so::activity('):
            found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
            need(found, "unparsed line %d of %s: %s" % (number, path, line[:80]))
            activity[found.group(1).replace("\\", "")] = float(found.group(2))
    need(activity.get("clk"), "no activity for the core clock clk in %s" % path)
    return activity


def read_power(path):
    rows = {}
    for number, line in enumerate(read_text(path).splitlines()[1:], 2):
        fields = line.split("\t")
        need(len(fields) == 6, "unparsed line %d of %s" % (number, path))
        if not PHYSICAL.match(fields[1]):
            rows[fields[0]] = [float(value) * 1e3 for value in fields[2:5]]
    return rows


# units

def vote(units, order):
    counts = collections.Counter(unit for unit in units if unit and unit != "partitions")
    return max(counts, key=lambda unit: (counts[unit], -order.index(unit))) if counts else None


# unnamed cells take the unit of most of their loads, through other unnamed
# cells; those whose loads reach no unit take the unit of most of their drivers
def attribute(instances, outputs, unit, order, home):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            for net in nets:
                if pin in outputs[master]:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    fanout, fanin = collections.defaultdict(list), collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            for net in nets:
                if pin in outputs[master]:
                    fanout[name] += loads[net]
                elif net in drivers:
                    fanin[name].append(drivers[net])
    how = collections.Counter()
    for edges, kind in ((fanout, "loads"), (fanin, "drivers")):
        open_cells = {name for name in instances if unit[name] is None}
        waiting = {name: {other for other in edges[name] if other in open_cells} for name in open_cells}
        users = collections.defaultdict(list)
        for name, others in waiting.items():
            for other in others:
                users[other].append(name)
        ready = [name for name, others in waiting.items() if not others]
        done = set()
        while len(done) < len(open_cells):
            # a loop of unnamed cells is broken at its first name
            name = ready.pop() if ready else min(open_cells - done)
            if name in done:
                continue
            done.add(name)
            unit[name] = vote([unit[other] for other in edges[name]], order)
            how[kind] += unit[name] is not None
            for user in users[name]:
                waiting[user].discard(name)
                if not waiting[user]:
                    ready.append(user)
    for name in instances:
        if unit[name] is None:
            unit[name] = home
            how["default"] += 1
    return how


def group_of(name, master, flops):
    if master.startswith("fakeregfile"):
        return "register files"
    if not STANDARD.search(master):
        return "partitions"
    if SPARE_CELL.match(name):
        return "spare cells"
    if HOLD_CELL.match(name):
        return "hold cells"
    if CLOCK_CELL.match(name) or master.startswith("ICG"):
        return "clock network"
    return "registers" if master in flops else "combinational"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def split(args):
    level = LEVELS[args.level]
    name = os.path.basename(os.path.normpath(args.run))
    figures = json.loads(read_text(os.path.join(args.run, "report.json"))).get("figures", {})
    for key in ("power_mw", "clock_power_mw") + POWER_KEYS:
        need(key in figures, "report.json of %s has no figure %s" % (args.run, key))
    limits = args.limits or os.path.join(REPO, "signoff", name + ".limits.toml")
    fixed_mw = tomllib.loads(read_text(limits)).get("power", {}).get("macro_mw", {})

    instances = read_netlist(args.netlist, level["top"])
    for found, pattern in level["units"]:
        need(not pattern or any(re.match(pattern, cell) for cell in instances),
             "unit %s has no cell in %s" % (found, args.netlist))
    flops = {master for master, _ in instances.values() if FLOP.match(master)}
    need(flops, "no flip-flop in %s" % args.netlist)
    need(any(CLOCK_CELL.match(cell) for cell in instances), "no clock buffer in %s" % args.netlist)
    script = read_text(os.path.join(args.run, "power", "power.tcl"))
    libraries = re.search(r"set ::so::libs \[list (.*)\]", script)
    need(libraries, "no Liberty list in the power script of %s" % args.run)
    outputs, energy = read_liberty(re.findall(r'"([^"]+)"', libraries.group(1)), flops)
    for master in {master for master, _ in instances.values()} - set(outputs):
        need(PHYSICAL.match(master), "no Liberty for cell %s" % master)
    instances = {cell: value for cell, value in instances.items() if not PHYSICAL.match(value[0])}

    rows = read_power(os.path.join(args.run, "power", "instances.tsv"))
    for first, second, what in ((instances, rows, "no row for %d cells of the netlist"),
                                (rows, instances, "%d rows of cells not in the netlist")):
        left = sorted(set(first) - set(second))
        need(not left, "instances.tsv has %s, such as %s" % (what % len(left), ", ".join(left[:3])))
    for column, key in enumerate(POWER_KEYS):
        summed = sum(row[column] for row in rows.values())
        need(abs(summed - figures[key]) < 0.01,
             "instances.tsv adds up to %.3f mW and report.json has %s = %.3f" % (summed, key, figures[key]))
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    cycles = activity["clk"] / 2

    part = None
    if args.level == "top":
        report = args.part_report
        if not report:
            config = tomllib.loads(read_text(os.path.join(REPO, "signoff", name + ".toml")))
            need(config.get("macro"), "signoff/%s.toml has no [[macro]] for the partition" % name)
            report = os.path.join(os.path.dirname(os.path.normpath(args.run)),
                                  os.path.basename(os.path.dirname(config["macro"][0]["report"])), "report.json")
        part = json.loads(read_text(report)).get("figures", {})
        need(all(key in part for key in ("power_mw",) + POWER_KEYS), "%s lacks a power figure" % report)

    order = [unit for unit, _ in level["units"]]
    unit = {}
    for cell, (master, _) in instances.items():
        unit[cell] = next((found for found, pattern in level["units"] if pattern and re.match(pattern, cell)), None)
        if unit[cell] is None and not UNNAMED.match(cell):
            need(master in flops and "." not in cell, "no unit for cell %s (%s)" % (cell, master))
            unit[cell] = level["home"]
    how = attribute(instances, outputs, unit, order, level["home"])
    for found in order:
        need(found in unit.values(), "unit %s has no cell in %s" % (found, args.netlist))

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    vts = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for cell, (master, connections) in instances.items():
        group = group_of(cell, master, flops)
        power = [part[key] for key in POWER_KEYS] if group == "partitions" else rows[cell]
        total = part["power_mw"] if group == "partitions" else sum(power)
        for target in (groups[group], units[unit[cell]]):
            target[0] += 1
            for column in range(3):
                target[column + 1] += power[column]
            target[4] += total
        vt = STANDARD.search(master)
        vts[vt.group(1) if vt else "macros"][0] += 1
        vts[vt.group(1) if vt else "macros"][1] += power[2]
        if master in fixed_mw:
            groups["register files, fixed power"][0] += 1
            groups["register files, fixed power"][4] += fixed_mw[master]
            units[unit[cell]][4] += fixed_mw[master]
        if master not in flops:
            continue
        toggles = []
        for pins in (["CLK"], ["D"], ["QN", "Q"]):
            pin = next((pin for pin in pins if pin in connections), pins[0])
            need("%s.%s" % (cell, pin) in activity, "no activity for %s.%s" % (cell, pin))
            toggles.append(activity["%s.%s" % (cell, pin)])
        statistics = registers[unit[cell]]
        for column, share in enumerate((toggles[0] / activity["clk"], toggles[1] / cycles, toggles[2] / cycles)):
            statistics[column + 1] += share
        statistics[0] += 1
        if group == "registers":
            need(master in energy, "no clock pin power for %s in the Liberty" % master)
            clock_pin = energy[master] * toggles[0] * 1e3
            groups["register clock pins"][0] += 1
            groups["register clock pins"][1] += clock_pin
            groups["register clock pins"][4] += clock_pin
            groups["registers"][1] -= clock_pin
            groups["registers"][4] -= clock_pin

    need(groups["registers"][0], "no flip-flop outside the spare cells")
    need(groups[level["macro"]][0], "no %s in %s" % (level["macro"], args.netlist))
    total = sum(values[4] for values in groups.values())
    need(abs(total - figures["power_mw"]) < 0.01, "the groups add up to %.3f mW and sign-off has %.3f mW"
         " (fixed macro power %s from %s)" % (total, figures["power_mw"], fixed_mw, limits))
    need(abs(sum(values[4] for values in units.values()) - total) < 1e-6, "the units do not add up to the groups")
    delay_cells = sum(master.startswith("HB") and not HOLD_CELL.match(cell)
                      for cell, (master, _) in instances.items())
    return write(args, level, dict(name=name, figures=figures, fixed_mw=fixed_mw, part=part, groups=groups,
                                   units=units, vts=vts, registers=registers, how=how, delay_cells=delay_cells,
                                   total=total, clock_ghz=cycles / 1e9))


def write(args, level, run):
    figures, fixed_mw, part, groups = (run[key] for key in ("figures", "fixed_mw", "part", "groups"))
    units, vts, registers, how, total = (run[key] for key in ("units", "vts", "registers", "how", "total"))
    title = "Workload power of %s" % run["name"]
    columns = lambda values: ["%.3f" % value for value in values[1:5]] + ["%.1f" % (100 * values[4] / total)]
    out = ["Generated by scripts/power_split.py from %s." % (args.label or args.run), "", title, "=" * len(title), "",
           "The sign-off power of %s is %.3f mW on a workload of %.0f ns at a core clock of %.4g GHz."
           % (run["name"], figures["power_mw"], figures.get("workload_ns", 0), run["clock_ghz"]), "",
           "Power by group", "--------------", ""]
    header = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    sums = [sum(values[column] for values in groups.values()) for column in range(5)]
    out += table(header, [[group, groups[group][0]] + columns(groups[group]) for group in GROUPS] +
                 [["total", sum(values[0] for values in units.values())] + columns(sums)])
    clock = groups["clock network"][4] + groups["register clock pins"][4]
    out += ["Register clock pins is the internal power of the flip-flops' clock pins, from the Liberty tables at "
            "the typical corner at a clock slew of %g ps and at each clock pin's toggle rate in the workload. The "
            "rise and fall energies are averaged, then the when conditions, and the supply and ground groups are "
            "added. The rest of each flip-flop's power is under registers. Spare flip-flops stay with the spare "
            "cells." % CLOCK_SLEW_PS, "",
            "Clock network holds the cells named clkbuf, clkload, clk and macro_clock, and the clock gates. Hold "
            "cells are the cells that the hold repair names hold followed by a number. The %d delay cells (HB) under "
            "other names are port and repair buffers, and count as combinational. Fillers, decaps and tap cells "
            "draw no power and are left out." % run["delay_cells"], "",
            "Clock network and register clock pins add up to %.3f mW. Sign-off reports %.3f mW of clock power, "
            "which is defined differently." % (clock, figures["clock_power_mw"]), ""]
    if fixed_mw:
        each = ", ".join("%g" % mw for mw in fixed_mw.values())
        out += ["Register files, fixed power is the %s mW per register file that the sign-off configuration adds "
                "to the Liberty power. It counts in the total only." % each, ""]
    if part:
        out += ["Each partition counts with the figures of its own sign-off run: %.3f mW internal, %.3f mW switching "
                "and %.3f mW leakage, and %.3f mW in total with its register files' fixed power."
                % tuple(part[key] for key in POWER_KEYS + ("power_mw",)), ""]

    leakage = sum(values[1] for values in vts.values()) or 1.0
    out += ["Leakage by threshold voltage", "----------------------------", ""]
    out += table(["threshold voltage", "cells", "leakage mW", "share %"],
                 [[VT_NAMES[key], vts[key][0], "%.3f" % vts[key][1], "%.1f" % (100 * vts[key][1] / leakage)]
                  for key in VT_NAMES])

    out += ["Power by unit", "-------------", ""]
    rows = []
    for found, _ in level["units"]:
        count = registers[found][0]
        shares = ["%.1f" % (100 * value / count) if count else "-" for value in registers[found][1:]]
        rows.append([found, units[found][0]] + columns(units[found]) + [count] + shares)
    out += table(["unit"] + header[1:] + ["flip-flops", "clocked %", "D changes %", "Q changes %"], rows)
    out += ["A unit holds the cells under its instance names. Each other cell (clock tree, repair, hold and port "
            "buffers, and the synthesized cells without a hierarchical name) takes the unit of most of the loads on "
            "its output nets, and follows unnamed loads through to named ones. A tie goes to the unit listed first. "
            "A cell whose loads reach no unit takes the unit of most of its drivers, else the %s. Of %d such cells, "
            "%d went by their loads, %d by their drivers and %d to the %s."
            % (level["home"], sum(how.values()), how["loads"], how["drivers"], how["default"], level["home"]), ""]
    if part:
        out += ["The partitions are neither loads nor drivers in this count, so the partitions unit holds the "
                "partitions' own power only.", ""]
    if fixed_mw:
        out += ["The fixed register file power counts with the unit of its register files.", ""]
    out += ["The flip-flop columns are means over the unit's flip-flops, spare ones included. Clocked is the clock "
            "pin's toggles over those of the core clock, and D and Q changes are toggles per core clock cycle, so "
            "flip-flops on the ring clock count against the core clock too.", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder, such as build/signoff/dmp_part")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--limits", help="limits with [power] macro_mw, by default signoff/NAME.limits.toml")
    parser.add_argument("--part-report", help="the partition's report.json, by default beside the run folder")
    parser.add_argument("--out", help="file for the tables instead of standard output")
    parser.add_argument("--label", help="name of the run in the first line, in place of its folder")
    args = parser.parse_args()
    try:
        text = split(args)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print("power split: FAIL %s" % error, file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
