#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_cases

# a block start comes at least 133 core cycles after a ring write and 200
# after a ring reset, which at 0.833333 ns clears the testbench's 110 ns and
# 140 ns windows
gen_cases.WRITE_SETTLE = 132
gen_cases.RING_RESET_SETTLE = 200

if len(sys.argv) != 2:
    sys.exit("usage: stretched_cases.py OUTPUT_FOLDER")
gen_cases.main()
