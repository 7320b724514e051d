#!/usr/bin/env python3
"""One table of two releases: sign-off figures of both levels from each
release's sign-off reports (report.json of a whole run), and hold cells by
class from each release's hold-cell logs (make hold-cells-part and
hold-cells-top). With --previous, the first release's column is read from a
table that this script wrote earlier (for a release whose reports are no
longer kept), and only the second release is read from its reports; every
row must then be in that table. Fails on a missing report, figure, log line
or table row."""
import argparse
import json
import re
import sys

LEVELS = ("dmp_part", "dmp_top")
CLASSES = ("cr_", "dec_", "scan", "ring", "regfile", "others")


def fail(message):
    print(f"release-compare: FAIL {message}")
    sys.exit(1)


def figures(folder, level):
    path = f"{folder}/{level}/report.json"
    if not level.startswith("dmp_"):
        fail(f"unknown level {level}")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    return report.get("figures", {}), path


def hold_cells(path):
    counts = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    total = re.search(r"^hold cells: (\d+) of (\d+) placed cells", text, re.M)
    if not total:
        fail(f"{path}: no total line")
    counts["all"] = int(total.group(1))
    for name in CLASSES:
        match = re.search(rf"^hold cells {re.escape(name)}\s+(\d+)$", text, re.M)
        counts[name] = int(match.group(1)) if match else 0
    return counts


def previous_column(path, column, number=1):
    """Rows (level, figure) -> value of the named column of the number-th
    table that this script wrote into a file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( =+){3} *", line)]
    rules = rules[3 * (number - 1):3 * number]
    if len(rules) < 3 or rules[1] != rules[0] + 2:
        fail(f"{path}: no table {number} of this script")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    cells = lambda line: [line[a:b if i < 3 else None].strip() for i, (a, b) in enumerate(spans)]
    header = cells(lines[rules[0] + 1])
    if header[:2] != ["level", "figure"] or column not in header[2:]:
        fail(f"{path}: no column {column!r} in {header}")
    index = header.index(column)
    values = {}
    for line in lines[rules[1] + 1:rules[2]]:
        row = cells(line)
        if not row[0] or not row[index]:
            fail(f"{path}: unreadable row {line!r}")
        values[(row[0], row[1])] = row[index]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", nargs=2, required=True, help="names of the two releases")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off folders of the two releases")
    parser.add_argument("--hold-part", nargs="+", required=True, help="partition hold-cell logs")
    parser.add_argument("--hold-top", nargs="+", required=True, help="top hold-cell logs")
    parser.add_argument("--suffixes", nargs="+", default=None,
                        help="suffix of each release's configuration names, such as _eco1")
    parser.add_argument("--previous", nargs="+", metavar=("FILE", "N"),
                        help="take the first release's column, named as in --names, from the N-th "
                             "(default first) table of this script in FILE; the other options then "
                             "name the second release alone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    count = 1 if args.previous else 2
    if args.suffixes is None:
        args.suffixes = [""] * count
    for option in ("signoff", "hold_part", "hold_top", "suffixes"):
        if len(getattr(args, option)) != count:
            parser.error(f"--{option.replace('_', '-')} takes {count} value(s)")
    if args.previous:
        # index 0 stays the earlier release; its values come from the table
        args.signoff = [None] + args.signoff
        args.hold_part = [None] + args.hold_part
        args.hold_top = [None] + args.hold_top
        args.suffixes = [None] + args.suffixes

    data = []
    for folder, suffix in zip(args.signoff, args.suffixes):
        data.append({level: figures(folder, level + suffix)[0] for level in LEVELS} if folder else None)
    holds = [{"dmp_part": hold_cells(p), "dmp_top": hold_cells(t)} if p else None
             for p, t in zip(args.hold_part, args.hold_top)]
    if args.previous:
        rows_new = compute_rows([None, data[1]], [None, holds[1]], args)
        if len(args.previous) > 2 or (len(args.previous) == 2 and not args.previous[1].isdigit()):
            parser.error("--previous takes FILE and an optional table number")
        number = int(args.previous[1]) if len(args.previous) == 2 else 1
        earlier = previous_column(args.previous[0], args.names[0], number)
        rows = []
        for level, label, _, value in rows_new:
            if (level, label) not in earlier:
                fail(f"{args.previous[0]}: no row {level} / {label}")
            rows.append((level, label, earlier[(level, label)], value))
    else:
        rows = compute_rows(data, holds, args)
    write_table(rows, args)
    return 0


def compute_rows(data, holds, args):
    """Rows of the table; a release whose data is None gets an empty cell."""
    rows = []

    def figure(index, level, name):
        value = data[index][level].get(name)
        if not isinstance(value, (int, float)):
            fail(f"{args.signoff[index]}/{level}{args.suffixes[index]}/report.json has no figure {name}")
        return value

    def both(text):
        """text(i) for each release that is read here, else an empty cell"""
        return tuple(text(i) if data[i] is not None else "" for i in range(2))

    for level in LEVELS:
        for name in ("all",) + CLASSES:
            shown = f"``{name}``" if name.endswith("_") else name
            label = "hold cells" if name == "all" else f"hold cells, {shown}"
            rows.append((level, label, *both(lambda i: f"{holds[i][level][name]:,}")))
        rows.append((level, "placed cells", *both(lambda i: f"{figure(i, level, 'placed_cells'):,}")))
        rows.append((level, "standard-cell area (um2)", *both(lambda i: f"{figure(i, level, 'cell_area_um2'):,.1f}")))
        rows.append((level, "leakage (mW)", *both(lambda i: f"{figure(i, level, 'leakage_power_mw'):.3f}")))
        rows.append((level, "workload power (mW)", *both(lambda i: f"{figure(i, level, 'power_mw'):.2f}")))
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                for side in ("setup", "hold"):
                    name = f"{side}_slack_{mode}_{corner}_ns"
                    rows.append((level, f"{side} WNS {mode} {corner} (ps)",
                                 *both(lambda i: f"{figure(i, level, name) * 1000:+.1f}")))

    # the block: the top's own cells and the eight partitions'
    def block(i):
        leak = figure(i, "dmp_top", "leakage_power_mw") + 8 * figure(i, "dmp_part", "leakage_power_mw")
        area = figure(i, "dmp_top", "cell_area_um2") + 8 * figure(i, "dmp_part", "cell_area_um2")
        cells = figure(i, "dmp_top", "placed_cells") + 8 * figure(i, "dmp_part", "placed_cells")
        hold = holds[i]["dmp_top"]["all"] + 8 * holds[i]["dmp_part"]["all"]
        return hold, cells, area, leak, figure(i, "dmp_top", "power_mw")

    rows.append(("block", "hold cells (top and 8 partitions)", *both(lambda i: f"{block(i)[0]:,}")))
    rows.append(("block", "placed cells (top and 8 partitions)", *both(lambda i: f"{block(i)[1]:,}")))
    rows.append(("block", "standard-cell area (um2)", *both(lambda i: f"{block(i)[2]:,.1f}")))
    rows.append(("block", "leakage (mW, top and 8 partitions)", *both(lambda i: f"{block(i)[3]:.3f}")))
    rows.append(("block", "workload power (mW)", *both(lambda i: f"{block(i)[4]:.2f}")))
    return rows


def write_table(rows, args):
    header = ("level", "figure", args.names[0], args.names[1])
    table = [header] + rows
    widths = [max(len(r[i]) for r in table) for i in range(4)]
    rule = " ".join("=" * w for w in widths)
    with open(args.out, "w") as handle:
        handle.write(rule + "\n" + " ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n" + rule + "\n")
        for row in rows:
            handle.write(" ".join(c.ljust(w) for c, w in zip(row, widths)) + "\n")
        handle.write(rule + "\n")
    sys.stdout.write(open(args.out).read())


if __name__ == "__main__":
    sys.exit(main())
