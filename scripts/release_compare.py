#!/usr/bin/env python3
"""One table of two releases: sign-off figures of both levels from each
release's sign-off reports (report.json of a whole run), and hold cells by
class from each release's hold-cell logs (make hold-cells-part and
hold-cells-top). Fails on a missing report, figure or log line."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", nargs=2, required=True, help="names of the two releases")
    parser.add_argument("--signoff", nargs=2, required=True, help="sign-off folders of the two releases")
    parser.add_argument("--hold-part", nargs=2, required=True, help="partition hold-cell logs")
    parser.add_argument("--hold-top", nargs=2, required=True, help="top hold-cell logs")
    parser.add_argument("--suffixes", nargs=2, default=["", ""],
                        help="suffix of each release's configuration names, such as _eco1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    data = []
    for folder, suffix in zip(args.signoff, args.suffixes):
        data.append({level: figures(folder, level + suffix)[0] for level in LEVELS})
    holds = [{"dmp_part": hold_cells(p), "dmp_top": hold_cells(t)} for p, t in zip(args.hold_part, args.hold_top)]

    def figure(index, level, name):
        value = data[index][level].get(name)
        if not isinstance(value, (int, float)):
            fail(f"{args.signoff[index]}/{level}{args.suffixes[index]}/report.json has no figure {name}")
        return value

    for level in LEVELS:
        for name in ("all",) + CLASSES:
            shown = f"``{name}``" if name.endswith("_") else name
            label = "hold cells" if name == "all" else f"hold cells, {shown}"
            rows.append((level, label, *(f"{h[level][name]:,}" for h in holds)))
        rows.append((level, "placed cells", *(f"{figure(i, level, 'placed_cells'):,}" for i in range(2))))
        rows.append((level, "standard-cell area (um2)", *(f"{figure(i, level, 'cell_area_um2'):,.1f}" for i in range(2))))
        rows.append((level, "leakage (mW)", *(f"{figure(i, level, 'leakage_power_mw'):.3f}" for i in range(2))))
        rows.append((level, "workload power (mW)", *(f"{figure(i, level, 'power_mw'):.2f}" for i in range(2))))
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                for side in ("setup", "hold"):
                    name = f"{side}_slack_{mode}_{corner}_ns"
                    rows.append((level, f"{side} WNS {mode} {corner} (ps)",
                                 *(f"{figure(i, level, name) * 1000:+.1f}" for i in range(2))))
    # the block: the top's own cells and the eight partitions'
    block = []
    for i in range(2):
        leak = figure(i, "dmp_top", "leakage_power_mw") + 8 * figure(i, "dmp_part", "leakage_power_mw")
        area = figure(i, "dmp_top", "cell_area_um2") + 8 * figure(i, "dmp_part", "cell_area_um2")
        cells = figure(i, "dmp_top", "placed_cells") + 8 * figure(i, "dmp_part", "placed_cells")
        hold = holds[i]["dmp_top"]["all"] + 8 * holds[i]["dmp_part"]["all"]
        block.append((hold, cells, area, leak, figure(i, "dmp_top", "power_mw")))
    rows.append(("block", "hold cells (top and 8 partitions)", *(f"{b[0]:,}" for b in block)))
    rows.append(("block", "placed cells (top and 8 partitions)", *(f"{b[1]:,}" for b in block)))
    rows.append(("block", "standard-cell area (um2)", *(f"{b[2]:,.1f}" for b in block)))
    rows.append(("block", "leakage (mW, top and 8 partitions)", *(f"{b[3]:.3f}" for b in block)))
    rows.append(("block", "workload power (mW)", *(f"{b[4]:.2f}" for b in block)))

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
    return 0


if __name__ == "__main__":
    sys.exit(main())
