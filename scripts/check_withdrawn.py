#!/usr/bin/env python3
import re
import sys

WITHDRAWN = "fakeregfile_128x64"

# a cell reference, an optional parameter list, an instance name, then the port list
INSTANCE = re.compile(
    r"(?<![\w$\\])" + WITHDRAWN + r"\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def main(paths):
    if not paths:
        print("check_withdrawn: FAIL no netlist given")
        return 1

    found = 0
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            print("check_withdrawn: FAIL %s: %s" % (path, error.strerror))
            found += 1
            continue
        if not re.search(r"\bmodule\b", text):
            print("check_withdrawn: FAIL %s: no module, not a netlist" % path)
            found += 1
            continue

        text = blank_comments(text)
        for match in INSTANCE.finditer(text):
            line = text.count("\n", 0, match.start()) + 1
            print("check_withdrawn: FAIL %s:%d instance %s of %s" % (path, line, match.group(1), WITHDRAWN))
            found += 1

    if found:
        return 1
    print("check_withdrawn: PASS %d netlists, no instance of %s" % (len(paths), WITHDRAWN))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
