#!/usr/bin/env python3
"""Copy the retire capture with lead_st_ready left out of its reset, for the failing run of ready_reset"""
import argparse
import os
import sys

UNIT = 'rtl/retire_capture.sv'
LINE = "      lead_st_ready <= 1'b0;\n"

parser = argparse.ArgumentParser()
parser.add_argument('--out', required=True)
args = parser.parse_args()
text = open(UNIT).read()
if text.count(LINE) != 1:
    sys.exit(f'make_bad: the reset of lead_st_ready is not one line in {UNIT}')
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, 'w') as handle:
    handle.write(text.replace(LINE, ''))
print(f'make_bad: wrote {args.out}: {UNIT} without "{LINE.strip()}", so lead_st_ready keeps its value in reset')
