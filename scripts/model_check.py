#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+) (\S+)$")
NOTE = re.compile(r"^NOTE (\S+) (.+)$")

# model figure for each level figure, where the names differ
PAIRS = {"sink_insertion_min": "model_insertion_min", "sink_insertion_max": "model_insertion_max"}
SKIPPED = re.compile(r"^(flop|macro)_insertion_")


def read_log(path, done):
    figures = {}
    notes = []
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"model: FAIL cannot read {path}: {error}")
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                raise SystemExit(f"model: FAIL unparsed figure in {path}: {line}")
            name, kind, value = match.groups()
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise SystemExit(f"model: FAIL unparsed figure in {path}: {line}")
            figures[(name, kind)] = value
        elif line.startswith("NOTE"):
            match = NOTE.match(line)
            if not match:
                raise SystemExit(f"model: FAIL unparsed note in {path}: {line}")
            notes.append(match.groups())
        elif line.strip() == done:
            finished = True
    if not finished:
        raise SystemExit(f"model: FAIL {path} did not finish ('{done}' missing)")
    if not figures:
        raise SystemExit(f"model: FAIL no figures in {path}")
    return figures, notes


def listed(entries):
    found = {}
    for entry in entries:
        key, _, reason = entry.partition("=")
        parts = key.split(":")
        if len(parts) not in (3, 4):
            raise SystemExit(f"model: FAIL bad list entry '{entry}'")
        found[tuple(parts)] = reason
    return found


def matches(table, level, mode, name, kind):
    for key in ((level, mode, name, kind), (level, mode, name)):
        if key in table:
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LEVEL,MODE,CORNER,LEVEL_LOG,MODEL_LOG")
    parser.add_argument("--absent", action="append", default=[],
                        help="LEVEL:MODE:PORT[:KIND] that neither side times in that mode")
    parser.add_argument("--explained", action="append", default=[],
                        help="LEVEL:MODE:PORT:KIND=reason, a difference with a known cause")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--table", help="reStructuredText tables to write")
    args = parser.parse_args()

    absent = listed(args.absent)
    explained = listed(args.explained)
    used = set()
    failures = []
    sections = []
    seen = set()

    for run in args.runs:
        fields = run.split(",")
        if len(fields) != 5:
            raise SystemExit(f"model: FAIL bad run '{run}'")
        level, mode, corner, level_log, model_log = fields
        seen.add((level, mode, corner))
        title = f"{level} {mode} {corner}"
        level_figures, level_notes = read_log(level_log, "model: level figures done")
        model_figures, model_notes = read_log(model_log, "model: model figures done")

        rows = []
        largest = None
        for (name, kind), value in level_figures.items():
            if SKIPPED.match(kind):
                continue
            model_kind = PAIRS.get(kind, kind)
            if (name, model_kind) not in model_figures:
                failures.append(f"{title} {name} {kind}: the model session printed no figure")
                continue
            model_value = model_figures[(name, model_kind)]
            label = f"{name} {kind}"
            absent_key = matches(absent, level, mode, name, kind)
            if value == "none" or model_value == "none":
                if value == "none" and model_value == "none" and absent_key:
                    used.add(absent_key)
                    rows.append((label, "none", "none", "", "absent in this mode"))
                else:
                    which = "model" if model_value == "none" else "level"
                    failures.append(f"{title} {label}: missing arc, no {which} figure")
                    rows.append((label, str(value), str(model_value), "", "MISSING"))
                continue
            if absent_key:
                failures.append(f"{title} {label}: listed as absent but timed")
            difference = model_value - value
            bound = max(0.05 * abs(value), 10.0)
            verdict = ""
            explained_key = matches(explained, level, mode, name, kind)
            if abs(difference) > bound:
                if explained_key:
                    used.add(explained_key)
                    verdict = "explained"
                else:
                    verdict = f"FAIL, bound {bound:.1f}"
                    failures.append(f"{title} {label}: model {model_value:.2f} ps, level {value:.2f} ps, "
                                    f"off by {difference:+.2f} ps (bound {bound:.1f} ps)")
            else:
                if explained_key:
                    used.add(explained_key)
                if largest is None or abs(difference) > abs(largest[1]):
                    largest = (label, difference)
            rows.append((label, f"{value:.2f}", f"{model_value:.2f}", f"{difference:+.2f}", verdict))

        for name, text in sorted(set(level_notes) | set(model_notes)):
            rows.append((f"{name}", "", "", "", text))
        summary = "none" if largest is None else f"{largest[1]:+.2f} ps ({largest[0]})"
        print(f"model: {title}: {len(rows)} rows, largest difference within the bound {summary}")
        sections.append((title, rows, summary))

    for mode in args.modes.split():
        for corner in args.corners.split():
            for level in sorted({level for level, _, _ in seen}):
                if (level, mode, corner) not in seen:
                    failures.append(f"{level} {mode} {corner}: no run for this mode and corner")

    for key in set(absent) | set(explained):
        if key not in used:
            failures.append(f"listed entry {':'.join(key)} matched nothing")

    if args.table:
        with open(args.table, "w") as handle:
            for title, rows, summary in sections:
                handle.write(f"{title}\n{'~' * len(title)}\n\n")
                widths = [max(len(row[i]) for row in rows + [("arc", "level", "model", "difference", "note")])
                          for i in range(5)]
                rule = " ".join("=" * width for width in widths)
                handle.write(rule + "\n")
                handle.write(" ".join(text.ljust(width) for text, width in
                                      zip(("arc", "level", "model", "difference", "note"), widths)).rstrip() + "\n")
                handle.write(rule + "\n")
                for row in rows:
                    handle.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
                handle.write(rule + "\n\n")
                handle.write(f"Largest difference within the bound: {summary}.\n\n")

    for failure in failures:
        print(f"model: FAIL {failure}")
    if failures:
        return 1
    print(f"model: pass, {len(sections)} level, mode and corner runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
