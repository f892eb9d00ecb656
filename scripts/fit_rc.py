#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed layout's extracted parasitics.

Writes the flow's parasitics estimate (flow/scripts/set_rc.tcl) from the routed DEF and the typical-corner SPEF
of a sign-off run, so that placement and global-route estimates use the extraction's values at each corner.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}


def fail(message):
    print(f"fit_rc: {message}", file=sys.stderr)
    sys.exit(1)


# DEF
def read_def(path):
    nets = {}
    units = None
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail(f"{path}: no UNITS line")
    units = float(found.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        clock = "+ USE CLOCK" in block
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            index = 1
            via = None
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    points.append(words[index + 1:close])
                    index = close + 1
                elif words[index] in ("RECT", ";", "+"):
                    break
                else:
                    via = words[index]
                    index += 1
            if via:
                cut = re.match(r"(TopVia\d|Via\d)", via)
                if not cut or cut.group(1) not in cuts:
                    fail(f"{path}: net {name}: unknown via {via}")
                cuts[cut.group(1)] += 1
            if layer in lengths and len(points) >= 2:
                x, y = float(points[0][0]), float(points[0][1])
                for point in points[1:]:
                    nx = x if point[0] == "*" else float(point[0])
                    ny = y if point[1] == "*" else float(point[1])
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                    x, y = nx, ny
            elif layer not in lengths and layer != "Metal1" and layer != "TopMetal2":
                fail(f"{path}: net {name}: unknown layer {layer}")
        nets[name] = (clock, lengths, cuts)
    if not nets:
        fail(f"{path}: no routed nets")
    return nets


# SPEF
def read_spef(path):
    names = {}
    totals = {}
    with open(path) as stream:
        section = None
        net = None
        unit = None
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                totals[net] = [float(words[2]) * unit, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif line.startswith("*") and section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3])
    if unit is None or not totals:
        fail(f"{path}: no C_UNIT or no nets")
    return totals


def solve(rows, values):
    # Each net is weighted by its length, so that long nets, whose wires decide the delay, set the values.
    matrix = numpy.array(rows)
    target = numpy.array(values)
    weight = numpy.sqrt(matrix[:, :len(LAYERS)].sum(axis=1))
    solution, _, _, _ = numpy.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)
    fitted = matrix @ solution
    error = numpy.sqrt(numpy.sum(weight ** 2 * (fitted - target) ** 2) / numpy.sum(weight ** 2 * target ** 2))
    return solution, error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="typical-corner SPEF of a sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--label", default="", help="the runs that gave the inputs, for the header")
    arguments = parser.parse_args()

    nets = read_def(arguments.def_file)
    totals = read_spef(arguments.spef)

    # FIT
    # Capacitance is fitted on wire length alone. Resistance is fitted on the sum of the net's segment
    # resistances, with one term per cut layer.
    cap_rows, cap_values, res_rows, res_values = [], [], [], []
    usage = {"signal": dict.fromkeys(LAYERS, 0.0), "clock": dict.fromkeys(LAYERS, 0.0)}
    matched = 0
    for name, (clock, lengths, cuts) in nets.items():
        spef_name = name.replace("\\", "")
        if spef_name not in totals:
            continue
        matched += 1
        for layer in LAYERS:
            usage["clock" if clock else "signal"][layer] += lengths[layer]
        if sum(lengths.values()) < arguments.min_length:
            continue
        cap, res = totals[spef_name]
        cap_rows.append([lengths[layer] for layer in LAYERS])
        cap_values.append(cap)
        res_rows.append([lengths[layer] for layer in LAYERS] + [cuts[cut] for cut in CUTS])
        res_values.append(res)
    if matched < 0.9 * len(nets):
        fail(f"only {matched} of {len(nets)} routed nets found in the SPEF")
    capacitance, cap_error = solve(cap_rows, cap_values)
    resistance, res_error = solve(res_rows, res_values)
    for layer, value in zip(LAYERS + CUTS, list(capacitance) + list(resistance)):
        if value <= 0:
            fail(f"fitted a non-positive value for {layer}")

    # OUTPUT
    cap_per_layer = dict(zip(LAYERS, capacitance))
    res_per_layer = dict(zip(LAYERS, resistance[:len(LAYERS)]))
    res_per_cut = dict(zip(CUTS, resistance[len(LAYERS):]))
    lines = [
        "# Generated by scripts/fit_rc.py (make rc-fit) from a routed DEF and the typical SPEF of a sign-off run;",
        f"# do not edit. Inputs: {arguments.label or 'not named'}.",
        f"# {len(cap_rows)} nets of at least {arguments.min_length:g} um; rms error {100 * cap_error:.1f} % "
        f"(capacitance), {100 * res_error:.1f} % (resistance).",
        "# Units: kohm and pF per um, kohm per cut.",
    ]
    for corner, scale in CORNER_SCALE.items():
        lines.append("")
        lines.append(f"# {corner.upper()}")
        for layer in LAYERS:
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {res_per_layer[layer] / 1e3:.5e} "
                         f"-capacitance {cap_per_layer[layer] * scale:.5e}")
        for cut in CUTS:
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {res_per_cut[cut] / 1e3:.5e}")
        for kind in ("signal", "clock"):
            total = sum(usage[kind].values())
            cap = sum(cap_per_layer[layer] * usage[kind][layer] for layer in LAYERS) / total
            res = sum(res_per_layer[layer] * usage[kind][layer] for layer in LAYERS) / total
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {res / 1e3:.5e} -capacitance {cap * scale:.5e}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"fit_rc: {len(cap_rows)} nets, capacitance rms error {100 * cap_error:.1f} %, "
          f"resistance rms error {100 * res_error:.1f} %")
    for layer in LAYERS:
        print(f"fit_rc: {layer} {cap_per_layer[layer] * 1e3:.4f} fF/um, {res_per_layer[layer]:.4f} ohm/um")
    for cut in CUTS:
        print(f"fit_rc: {cut} {res_per_cut[cut]:.2f} ohm")


if __name__ == "__main__":
    main()
