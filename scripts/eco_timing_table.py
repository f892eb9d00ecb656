"""Release 1.1 beside release 1.2: the slack of the changed paths and the largest clock-pin slew, per corner."""
import csv
import sys
from pathlib import Path

folder = Path(sys.argv[1])
rows = {}
for release in ("1.1", "1.2"):
    for corner in ("slow", "typ", "fast"):
        path = folder / release / f"timing_{corner}.tsv"
        if not path.exists():
            raise SystemExit(f"eco_timing_table: {path} is missing")
        with path.open() as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                rows[(release, corner, row["group"])] = (row["setup_ns"], row["hold_ns"])

groups = ["ring_registers", "wave_in_ready", "raise_check", "wave_in_valid", "design", "clock_pin_slew"]
lines = ["corner  group            setup 1.1  setup 1.2  hold 1.1   hold 1.2"]
for corner in ("slow", "typ", "fast"):
    for group in groups:
        before = rows.get(("1.1", corner, group))
        after = rows.get(("1.2", corner, group))
        if before is None or after is None:
            raise SystemExit(f"eco_timing_table: no {group} figure at {corner}")
        if group == "clock_pin_slew":
            lines.append(f"{corner:7} {group:16} {before[0]:>10} {after[0]:>10}  (ns, largest; {after[1]})")
        else:
            lines.append(f"{corner:7} {group:16} {before[0]:>10} {after[0]:>10} {before[1]:>10} {after[1]:>10}")
table = "\n".join(lines) + "\n"
(folder / "summary.txt").write_text(table)
print(table, end="")
