#!/usr/bin/env python3
"""Copy the log unit with one change to how it holds a waiting record"""
import argparse
import os
import sys

UNIT = 'rtl/error_log.sv'

# Each copy changes one line of the log unit.
CHANGES = {
    'lost': ("      end else if (ack_s) begin\n",
             "      end else if (ack_s || !rst_n) begin\n",
             'the request of a waiting record falls with rst_n, so the record is lost'),
    'logged': ("  assign armed       = log_rst_n && !collect_a_q && !collect_b_q && !log_req && !ack_s;\n",
               "  assign armed       = log_rst_n && !collect_a_q && !collect_b_q && !ack_s;\n",
               'the unit stays armed while a record waits, so a later fault is captured over it'),
}

parser = argparse.ArgumentParser()
parser.add_argument('--change', required=True, choices=sorted(CHANGES))
parser.add_argument('--out', required=True)
args = parser.parse_args()

# Apply the change to a copy
old, new, effect = CHANGES[args.change]
text = open(UNIT).read()
if text.count(old) != 1:
    sys.exit(f'make_bad: "{old.strip()}" is not one line in {UNIT}')
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, 'w') as handle:
    handle.write(text.replace(old, new))
print(f'make_bad: wrote {args.out}: {effect}')
