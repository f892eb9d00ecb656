import argparse
import csv
import os
import re
import subprocess
import sys
import traceback

import klayout.db as db
import klayout.rdb as rdb

# A ratio up to 10 % over the deck's limit may stand (220 against 200 on metal).
MARGIN = 1.10

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Cumulative ratio that the deck stores on each marker, by rule
RATIO_PROPERTY = {"Metal1": "m1_ratio"}
for metal, short in zip(METALS[1:], ["m2", "m3", "m4", "m5", "tm1", "tm2"]):
    RATIO_PROPERTY[metal] = "sum_m1_" + short
RATIO_PROPERTY["Via1"] = "sum_v1"
for via, short in zip(VIAS[1:], ["v2", "v3", "v4", "tv1", "tv2"]):
    RATIO_PROPERTY[via] = "sum_v1_" + short

RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
RULES += ["Ant.b_" + metal for metal in METALS] + ["Ant.e_" + metal for metal in METALS]
RULES += ["Ant.d_" + via for via in VIAS] + ["Ant.f_" + via for via in VIAS]

# The stricter copy of the kit's deck. A diode counts on a layer only if that layer or a lower one joins it to the
# gate, and a gate is never judged by the looser rules with a diode.
SED_SCRIPT = [
    "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
STRICT_LINES = [
    "put('has_diode', 0)",
    "{ \"d\" => diode, var => eval(layer.to_s) }",
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
]


class CheckError(Exception):
    pass


def write_deck(out_dir):
    rule_decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(rule_decks, "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise CheckError("no antenna deck at " + kit_deck)
    sed = ["sed"] + SED_SCRIPT + ["-e", "s|^ *script_dir = .*|script_dir = '%s'|" % rule_decks, kit_deck]
    deck = subprocess.run(sed, check=True, capture_output=True, text=True).stdout

    # A kit release that words these lines differently would leave the loose deck in place without an error.
    for line in STRICT_LINES + ["script_dir = '%s'" % rule_decks]:
        if line not in deck:
            raise CheckError("the strict deck lacks '%s': the kit's deck no longer matches the edit" % line)
    path = os.path.join(out_dir, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write(deck)
    return path


def run_deck(deck, gds, top, out_dir, threads, timeout):
    # The deck resolves a relative report path against the layout's folder, so every path is made absolute.
    deck = os.path.abspath(deck)
    gds = os.path.abspath(gds)
    report = os.path.abspath(os.path.join(out_dir, "antenna.lyrdb"))
    log = os.path.join(out_dir, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + gds, "-rd", "topcell=" + top,
               "-rd", "report=" + report, "-rd", "threads=%d" % threads]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("the deck did not finish within %d s (log %s)" % (timeout, log))
    if status != 0:
        raise CheckError("klayout ended with status %d (log %s)" % (status, log))
    if not os.path.isfile(report):
        raise CheckError("klayout wrote no report (log %s)" % log)
    return report


# Every placement of a report cell in the top cell, as transformations.
def placements(database, cell_id, top, depth=0):
    cell = database.cell_by_id(cell_id)
    if cell.name() == top:
        return [db.DCplxTrans()]
    if depth > 64:
        raise CheckError("report cell %s has no path to %s" % (cell.name(), top))
    found = []
    for reference in cell.each_reference():
        for outer in placements(database, reference.parent_cell_id, top, depth + 1):
            found.append(outer * reference.trans)
    if not found:
        raise CheckError("report cell %s is not placed under %s" % (cell.name(), top))
    return found


def read_markers(report, top):
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {}
    for category in database.each_category():
        categories[category.name()] = category
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CheckError("the report has no rule %s, so the deck did not run to its end" % ", ".join(missing))

    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        description = database.category_by_id(item.category_id()).description
        values = {}
        shape = None
        for value in item.each_value():
            if value.is_float():
                values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_box():
                shape = value.box()
        if shape is None:
            raise CheckError("a marker of %s has no shape" % rule)

        limit = None
        ratio = None
        note = ""
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        if rule.startswith(("Ant.b_", "Ant.d_")):
            match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", description)
            if not match:
                raise CheckError("cannot read the limit of %s from '%s'" % (rule, description))
            limit = float(match.group(1))
            name = RATIO_PROPERTY[layer]
            if name not in values:
                raise CheckError("a marker of %s carries no value %s" % (rule, name))
            ratio = values[name]
            verdict = "over" if ratio > limit * MARGIN else "stands"
        elif rule.startswith(("Ant.e_", "Ant.f_")):
            verdict = "over"
            note = "a rule with a diode, which the strict deck never applies"
        else:
            verdict = "over"
            note = "a rule without a ratio"

        for trans in placements(database, item.cell_id(), top):
            box = trans * shape
            markers.append({
                "rule": rule, "ratio": ratio, "limit": limit, "verdict": verdict, "note": note,
                "x": box.center().x, "y": box.center().y, "box": box,
            })
    return markers


# The outline of the kit's SRAM under a marker, searched through cells that are neither standard cells nor SRAMs.
def macro_under(cell, box, trans, depth=0):
    if depth > 16:
        return None
    for instance in cell.each_overlapping_inst(trans.inverted() * box):
        name = instance.cell.name
        if name.startswith(STDCELL_PREFIX):
            continue
        for placement in instance.dcell_inst.each_cplx_trans():
            outer = trans * placement
            inner = instance.cell.dbbox()
            if name.startswith(MACRO_PREFIX):
                outline = outer * inner
                if outline.overlaps(box) or outline.contains(box.center()):
                    return outline
            else:
                found = macro_under(instance.cell, box, outer, depth + 1)
                if found is not None:
                    return found
    return None


# The top-level instance of the GDS under each marker, by its cell's name, and the outline of an SRAM under it.
def gds_cells(layout, top, markers):
    cell = layout.cell(top)
    if cell is None:
        raise CheckError("the GDS has no cell %s" % top)
    for marker in markers:
        names = set()
        for instance in cell.each_overlapping_inst(marker["box"]):
            names.add(instance.cell.name)
        marker["gds_cell"] = " ".join(sorted(names)) or "-"
        marker["macro_box"] = macro_under(cell, marker["box"], db.DCplxTrans())


# GDS layers of the kit's deck, and the order in which it joins them
GDS_LAYERS = {
    "activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "nsd_block": (7, 21), "psd": (14, 0),
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0),
    "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0), "TopVia1": (125, 0), "TopMetal1": (126, 0),
    "TopVia2": (133, 0), "TopMetal2": (134, 0),
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
STDCELL_PREFIX = "sg13g2_"
MACRO_PREFIX = "RM_IHPSG13_"
# The width of the strip inside a macro's outline in which its pins lie
EDGE_UM = 0.3


def extract_window(layout, top, window, threads):
    # A flat extraction of the window with the deck's connectivity: gates, their poly and contacted diffusion, and
    # every metal and via up to TopMetal2.
    cell = layout.cell(top)
    box = window.to_itype(layout.dbu)
    l2n = db.LayoutToNetlist(top, layout.dbu)
    l2n.threads = threads
    regions = {}
    for name, (number, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(db.RecursiveShapeIterator(layout, cell, index, box, True)) & db.Region(box)
        regions[name] = region
    gate = regions["gatpoly"] & regions["activ"]
    poly_on_field = regions["gatpoly"] - regions["activ"]
    diffusion = regions["activ"] - regions["gatpoly"]
    diode = (diffusion - (regions["psd"] + regions["nsd_block"])) + (diffusion & regions["psd"])
    layers = {"gate": gate, "poly_on_field": poly_on_field, "diode": diode, "cont": regions["cont"]}
    for name in STACK:
        layers[name] = regions[name]
    for name, region in layers.items():
        l2n.register(region, name)
        l2n.connect(region)
    l2n.connect(poly_on_field, gate)
    l2n.connect(gate, layers["cont"])
    l2n.connect(poly_on_field, layers["cont"])
    l2n.connect(diode, layers["cont"])
    previous = layers["cont"]
    for name in STACK:
        l2n.connect(previous, layers[name])
        previous = layers[name]
    l2n.extract_netlist()
    return l2n, layers


# For each gate inside a macro, the points where its net's metal reaches the macro's outline: the pin that the
# outer route joins. The gate's nearest pin need not be that pin, since the macro's own wire from pin to gate may
# run sideways (run 44: a gate beside A_BIST_ADDR[5] hangs on A_ADDR[4]). The wire from pin to gate lies inside
# the macro, so one extraction of the macro's outline serves all of its gates.
def edge_points(layout, top, macro, group, threads):
    window = macro.enlarged(1.0, 1.0)
    l2n, layers = extract_window(layout, top, window, threads)
    outline = db.Region(macro.to_itype(layout.dbu))
    strip = outline - db.Region(macro.enlarged(-EDGE_UM, -EDGE_UM).to_itype(layout.dbu))
    for marker in group:
        center = marker["box"].center()
        gates = layers["gate"] & db.Region(marker["box"].to_itype(layout.dbu))
        net = None
        for piece in gates.each():
            inside = piece.bbox().center()
            if piece.inside(inside):
                net = l2n.probe_net(layers["gate"], inside)
                if net is not None:
                    break
        if net is None:
            raise CheckError("no gate found under the marker at (%.3f, %.3f)" % (center.x, center.y))
        metal = db.Region()
        for name in STACK:
            metal += l2n.shapes_of_net(net, layers[name], True)
        points = []
        for piece in (metal & strip).merged().each():
            box = piece.bbox().to_dtype(layout.dbu)
            points.append((box.center().x, box.center().y))
        if not points:
            raise CheckError("the net of the gate at (%.3f, %.3f) does not reach its macro's outline" % (
                center.x, center.y))
        marker["edge_points"] = sorted(points)


def odb_places(odb, out_dir, markers):
    # A marker in a standard cell is looked up at the gate, one in a macro at the first point where its net
    # reaches the macro's outline.
    requests = os.path.join(out_dir, "antenna_points.tsv")
    answers = os.path.join(out_dir, "antenna_places.tsv")
    with open(requests, "w") as handle:
        for index, marker in enumerate(markers):
            x, y = marker["edge_points"][0] if marker.get("edge_points") else (marker["x"], marker["y"])
            handle.write("%d\t%.4f\t%.4f\n" % (index, x, y))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_places.tcl")
    environment = dict(os.environ, ANTENNA_DB=odb, ANTENNA_POINTS=requests, ANTENNA_PLACES=answers)
    log = os.path.join(out_dir, "antenna_places.log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0 or not os.path.isfile(answers):
        raise CheckError("the lookup of instances and nets failed (log %s)" % log)
    found = {}
    with open(answers) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            found[int(row[0])] = row[1:]
    for index, marker in enumerate(markers):
        if index not in found:
            raise CheckError("no lookup answer for marker %d" % index)
        marker["instance"], marker["master"], marker["pin"], marker["net"], marker["driver"] = found[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb", default="")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    try:
        if not os.path.isfile(options.gds):
            raise CheckError("no GDS at " + options.gds)
        if options.odb and not os.path.isfile(options.odb):
            raise CheckError("no layout database at " + options.odb)
        deck = write_deck(options.out)
        report = run_deck(deck, options.gds, options.top, options.out, options.threads, options.timeout)
        markers = read_markers(report, options.top)
        layout = db.Layout()
        layout.read(options.gds)
        gds_cells(layout, options.top, markers)
        macros = {}
        for marker in markers:
            if marker["macro_box"] is not None:
                macros.setdefault(str(marker["macro_box"]), []).append(marker)
        for group in macros.values():
            edge_points(layout, options.top, group[0]["macro_box"], group, options.threads)
        if options.odb and markers:
            odb_places(options.odb, options.out, markers)
    except (CheckError, subprocess.CalledProcessError, RuntimeError) as error:
        print("ANTENNA ERROR: %s" % error)
        return 2

    markers.sort(key=lambda marker: (marker["verdict"] != "over", -(marker["ratio"] or 0.0), marker["x"], marker["y"]))
    table = os.path.join(options.out, "antenna_markers.tsv")
    columns = ["rule", "ratio", "limit", "verdict", "x", "y", "gds_cell", "edge", "instance", "master", "pin", "net",
               "driver", "note"]
    for marker in markers:
        marker["edge"] = " ".join("%.3f,%.3f" % point for point in marker.get("edge_points") or []) or "-"
    with open(table, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for marker in markers:
            cells = []
            for column in columns:
                value = marker.get(column, "")
                cells.append("%.3f" % value if isinstance(value, float) else "-" if value is None else str(value))
            handle.write("\t".join(cells) + "\n")

    # One line a gate, with each of its markers
    gates = {}
    for marker in markers:
        gates.setdefault((round(marker["x"], 3), round(marker["y"], 3)), []).append(marker)
    for group in gates.values():
        first = group[0]
        verdict = "over" if any(marker["verdict"] == "over" for marker in group) else "stands"
        rules = ", ".join("%s %s" % (marker["rule"], "%.1f" % marker["ratio"] if marker["ratio"] is not None else "-")
                          for marker in group)
        place = "(%.2f, %.2f)" % (first["x"], first["y"])
        if first.get("edge_points"):
            place += ", whose net reaches the SRAM's outline at %s," % " ".join(
                "(%.2f, %.2f)" % point for point in first["edge_points"])
        place += " in %s" % first["gds_cell"]
        if "instance" in first:
            place += ", %s (%s) pin %s, net %s driven by %s" % (
                first["instance"], first["master"], first["pin"], first["net"], first["driver"])
        notes = sorted({marker["note"] for marker in group if marker["note"]})
        print("%-6s %s  at %s%s" % (verdict.upper(), rules, place, "  (%s)" % "; ".join(notes) if notes else ""))

    over = [marker for marker in markers if marker["verdict"] == "over"]
    over_gates = {(round(marker["x"], 3), round(marker["y"], 3)) for marker in over}
    worst = max((marker["ratio"] for marker in markers if marker["ratio"] is not None), default=0.0)
    print("ANTENNA %s: %d markers at %d gates, %d markers at %d gates more than %.0f %% over the deck's limit, "
          "worst ratio %.1f (%s)" % ("FAIL" if over else "PASS", len(markers), len(gates), len(over), len(over_gates),
                                     (MARGIN - 1) * 100, worst, table))
    return 1 if over else 0


if __name__ == "__main__":
    # A crash must not end with the status of a failed check.
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("ANTENNA ERROR: the check crashed")
        status = 2
    sys.exit(status)
