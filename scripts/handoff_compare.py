#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def fail(message):
    print(f"handoff-sdc: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_readback(path):
    try:
        lines = [line.split("\t") for line in open(path).read().splitlines() if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) != 1 or len(lines[0]) != 7 or lines[0][0] != "readback":
        fail(f"unparsed read-back {path}")
    _, run, mode, corner, parasitics, setup, hold = lines[0]
    try:
        return (run, mode, corner, parasitics), float(setup), float(hold)
    except ValueError:
        fail(f"unparsed figure in {path}")


# the sign-off run must be of the layout and views now built, or its
# figures say nothing about these constraints; sign-off names them under
# build/, which stands for the build folder read back here
def read_signoff(folder, run, build):
    path = os.path.join(folder, run, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    checked = 0
    for name, digest in report.get("inputs", {}).items():
        if not name.startswith("build/") or not name.endswith((".def", ".lib", ".lef")):
            continue
        built = os.path.join(build, name[len("build/"):])
        if not os.path.exists(built):
            fail(f"{path} names {name}, and {built} is missing")
        if sha256(built) != digest:
            fail(f"{path} is of another {name} than {built}")
        checked += 1
    if not checked:
        fail(f"{path} names no layout input")
    return report.get("figures", {}), path


# the constraints as the read-back timer held them, against those that
# sign-off applied; only the port reference pin may differ
def constraint_lines(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return [REFERENCE.sub("-reference_pin PIN", line) for line in text.splitlines() if not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one a level and grade")
    parser.add_argument("--build", default="build")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tolerance", action="append", default=[], metavar="PARASITICS=PS")
    parser.add_argument("readbacks", nargs="+")
    args = parser.parse_args()

    tolerance = {}
    for item in args.tolerance:
        name, _, value = item.partition("=")
        tolerance[name] = float(value)

    reports = {}
    rows = []
    failed = 0
    for path in args.readbacks:
        key, setup, hold = read_readback(path)
        run, mode, corner, parasitics = key
        if parasitics not in tolerance:
            fail(f"no tolerance for parasitics '{parasitics}' ({path})")
        if run not in reports:
            reports[run] = read_signoff(args.signoff, run, args.build)
        figures, report_path = reports[run]
        signoff = []
        for side in ("setup", "hold"):
            name = f"{side}_slack_{mode}_{corner}_ns"
            if not isinstance(figures.get(name), (int, float)):
                fail(f"{report_path} has no figure {name}")
            signoff.append(figures[name] * 1000.0)
        held = constraint_lines(path[:-len(".tsv")] + ".sdc")
        applied = constraint_lines(os.path.join(args.signoff, run, "timing", mode, corner, "effective.sdc"))
        same = held == applied
        if not same:
            changed = sum(1 for ours, theirs in zip(held, applied) if ours != theirs) + abs(len(held) - len(applied))
            print(f"handoff-sdc: FAIL {run} {mode} {corner} {parasitics}: {changed} constraint lines differ from sign-off's")
        differences = [setup - signoff[0], hold - signoff[1]]
        within = max(abs(value) for value in differences) <= tolerance[parasitics]
        # every end, every port among them, meets setup and hold with the
        # hand-off constraints alone
        met = setup >= 0.0 and hold >= 0.0
        if not met:
            print(f"handoff-sdc: FAIL {run} {mode} {corner} {parasitics}: the hand-off constraints miss "
                  f"(setup {setup:.1f} ps, hold {hold:.1f} ps)")
        status = "PASS" if same and within and met else "FAIL"
        failed += status == "FAIL"
        rows.append((run, mode, corner, parasitics, signoff[0], signoff[1], setup, hold, *differences, status))
        print(f"handoff-sdc: {status} {run} {mode} {corner} {parasitics}: setup {setup:.1f} ps "
              f"(sign-off {signoff[0]:.1f}), hold {hold:.1f} ps (sign-off {signoff[1]:.1f}), "
              f"tolerance {tolerance[parasitics]:g} ps")

    header = ("sign-off run", "mode", "corner", "parasitics", "sign-off setup", "sign-off hold",
              "read-back setup", "read-back hold", "setup diff", "hold diff", "result")
    cells = [header] + [row[:4] + tuple(f"{value:.1f}" for value in row[4:10]) + row[10:] for row in rows]
    widths = [max(len(str(line[column])) for line in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(args.table, "w") as handle:
        handle.write(rule + "\n")
        for number, line in enumerate(cells):
            handle.write(" ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
            if number == 0:
                handle.write(rule + "\n")
        handle.write(rule + "\n")

    if failed:
        fail(f"{failed} of {len(rows)} read-backs differ from sign-off")
    print(f"handoff-sdc: PASS {len(rows)} read-backs agree with sign-off within tolerance")


if __name__ == "__main__":
    main()
