"""Writes the design file of another compute clock rate: design.json with the period and target of clk replaced.

Usage: design_rate.py DESIGN PERIOD_NS OUT
"""
import json
import sys

source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(source) as stream:
    design = json.load(stream)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: {len(clocks)} entries for clk, one expected")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
