#!/usr/bin/env python3
"""Faulty copy of a top model"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Move the rising max_clock_tree_path of clk by 0.2 ns
pattern = re.compile(r'(pin\("clk"\)\s*\{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([-0-9.]+)',
                     re.S)
match = pattern.search(text)
if not match:
    print(f"model_fault: FAIL no max_clock_tree_path of clk in {source}")
    sys.exit(1)
moved = float(match.group(2)) + 0.2
text = text[:match.start(2)] + f"{moved:.5f}" + text[match.end(2):]
open(target, 'w').write(text)
print(f"model_fault: {target} has clk max_clock_tree_path rise {match.group(2)} -> {moved:.5f} ns")
