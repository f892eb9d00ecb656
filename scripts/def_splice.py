"""Replace the wiring of some nets in a DEF by their wiring in another DEF of the same design."""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("base", help="DEF whose nets are kept")
parser.add_argument("routed", help="DEF that holds the new wiring")
parser.add_argument("nets", help="file with one net name a line")
parser.add_argument("out")
parser.add_argument("--pins-last", nargs="*", default=[], help="pins moved to the end of PINS, in this order")
args = parser.parse_args()

NAME = re.compile(r"^\s*-\s+(\S+)")


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS\s+\d+\s*;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    found = {}
    index = start + 1
    while index < end:
        match = NAME.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


base = Path(args.base).read_text().splitlines(keepends=True)
routed = Path(args.routed).read_text().splitlines(keepends=True)
wanted = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]

base_start, base_end = nets_section(base)
routed_start, routed_end = nets_section(routed)
base_entries = entries(base, base_start, base_end)
routed_entries = entries(routed, routed_start, routed_end)

missing = [name for name in wanted if name not in base_entries or name not in routed_entries]
if missing:
    raise SystemExit(f"def_splice: nets missing from a DEF: {' '.join(missing[:10])}")

replaced = {}
for name in wanted:
    first, last = routed_entries[name]
    block = routed[first:last]
    if not any("ROUTED" in line for line in block):
        pins = sum(line.count("(") for line in block)
        if pins > 1:
            raise SystemExit(f"def_splice: net {name} has no wiring in {args.routed}")
        print(f"def_splice: net {name} keeps {pins} pin and no wire")
    replaced[base_entries[name][0]] = (base_entries[name][1], block)

out = []
index = 0
while index < len(base):
    if index in replaced:
        end, block = replaced[index]
        out.extend(block)
        index = end
        continue
    out.append(base[index])
    index += 1
text = "".join(out)

# A database read from a DEF keeps the DEF's pin order, and the abstract lists pins in that order.
if args.pins_last:
    start = text.index("\nPINS ") + 1
    end = text.index("END PINS")
    head, body = text[start:end].split("\n", 1)
    pins = re.split(r"(?=^\s*- )", body, flags=re.M)
    moved = []
    for name in args.pins_last:
        found = [pin for pin in pins if re.match(rf"\s*- {re.escape(name)} ", pin)]
        if len(found) != 1:
            raise SystemExit(f"def_splice: pin {name} found {len(found)} times")
        moved.append(found[0])
    kept = [pin for pin in pins if pin not in moved]
    text = text[:start] + head + "\n" + "".join(kept) + "".join(moved) + text[end:]
Path(args.out).write_text(text)
print(f"def_splice: {len(wanted)} nets take their wiring from {args.routed}")
