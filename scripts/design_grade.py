#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json."""
import json
import sys

# Read the arguments
if len(sys.argv) != 4:
    sys.exit("design_grade: usage: design_grade.py DESIGN_JSON PERIOD_NS OUTPUT")
source, period, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]

# Change the core clock only
with open(source) as file:
    design = json.load(file)
clock = design["clocks"][0]
if clock["port"] != "clk":
    sys.exit(f"design_grade: FAIL, the first clock is {clock['port']}, not clk")
clock["period_ns"] = period
clock["target_ns"] = period

with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"design_grade: {output}, clk at {period} ns")
