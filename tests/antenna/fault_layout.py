import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_GDS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", SRAM + ".gds")

# GDS layer numbers of the kit
METAL2 = (10, 0)
VIA1 = (19, 0)
METAL3 = (30, 0)
VIA2 = (29, 0)

# Pin A of sg13g2_inv_1 (gate area 0.2418 um2) and of sg13g2_antennanp, and the SRAM's A_DIN[11], from the LEFs
INVERTER_PIN = db.DBox(0.31, 1.52, 0.625, 1.85)
DIODE_PIN = db.DBox(0.38, 1.13, 0.63, 2.68)
SRAM_PIN = db.DBox(126.93, 0.0, 127.19, 0.26)


def cut(center):
    return db.DBox(center.x - 0.095, center.y - 0.095, center.x + 0.095, center.y + 0.095)


def main(path):
    kit = db.Layout()
    kit.read(KIT_GDS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("TOP")
    masters = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        masters[name] = layout.create_cell(name)
        masters[name].copy_tree(kit.cell(name))
    metal2 = layout.layer(*METAL2)
    via1 = layout.layer(*VIA1)
    metal3 = layout.layer(*METAL3)
    via2 = layout.layer(*VIA2)

    # CASES
    # Each inverter input carries a Metal2 plate of the given size. A plate of 20 x 10 um gives a ratio of
    # about 830 and one of 5 x 10 um about 210, which stands within the margin.
    cases = [
        ("case_plate", 20.0, None),
        ("case_small_plate", 5.0, None),
        ("case_diode", 20.0, "metal2"),
        ("case_diode_above", 20.0, "metal3"),
    ]
    for index, (name, width, diode) in enumerate(cases):
        cell = layout.create_cell(name)
        cell.insert(db.DCellInstArray(masters["sg13g2_inv_1"].cell_index(), db.DTrans()))
        pin = INVERTER_PIN.center()
        cell.shapes(via1).insert(cut(pin))
        cell.shapes(metal2).insert(db.DBox(-1.0, pin.y - 0.2, 0.65, pin.y + 0.2))
        plate = db.DBox(-1.0 - width, pin.y - 5.0, -1.0, pin.y + 5.0)
        cell.shapes(metal2).insert(plate)

        if diode is not None:
            # The diode sits left of the plate. On Metal2 it joins the plate directly. Through Metal3 it joins
            # only above the plate's own layer, which the kit's deck counts as protection.
            offset = db.DVector(plate.left - 6.0, 0.0)
            cell.insert(db.DCellInstArray(masters["sg13g2_antennanp"].cell_index(), db.DTrans(offset)))
            diode_pin = DIODE_PIN.moved(offset)
            cell.shapes(via1).insert(cut(diode_pin.center()))
            island = db.DBox(diode_pin.left, pin.y - 0.2, plate.left + 0.5, pin.y + 0.2)
            if diode == "metal2":
                cell.shapes(metal2).insert(island)
                cell.shapes(metal2).insert(db.DBox(diode_pin.left, diode_pin.bottom, diode_pin.right, diode_pin.top))
            else:
                cell.shapes(metal2).insert(db.DBox(diode_pin.left, diode_pin.bottom, diode_pin.right, diode_pin.top))
                cell.shapes(via2).insert(cut(diode_pin.center()))
                cell.shapes(via2).insert(cut(db.DPoint(plate.left + 1.0, pin.y)))
                cell.shapes(metal3).insert(db.DBox(diode_pin.left, pin.y - 0.2, plate.left + 1.2, pin.y + 0.2))
                cell.shapes(metal3).insert(db.DBox(diode_pin.left, diode_pin.bottom, diode_pin.right, diode_pin.top))

        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(index * 80.0, 0.0))))

    # SRAM INPUT
    # A plate of 10 x 10 um on the SRAM's data input below its edge, as a route that reaches the pin on Metal2
    # before any driver joins it.
    sram_kit = db.Layout()
    sram_kit.read(SRAM_GDS)
    sram = layout.create_cell(SRAM)
    sram.copy_tree(sram_kit.cell(SRAM))
    cell = layout.create_cell("case_sram_input")
    cell.insert(db.DCellInstArray(sram.cell_index(), db.DTrans()))
    cell.shapes(metal2).insert(db.DBox(SRAM_PIN.left, -2.0, SRAM_PIN.right, SRAM_PIN.top))
    cell.shapes(metal2).insert(db.DBox(SRAM_PIN.center().x - 5.0, -12.0, SRAM_PIN.center().x + 5.0, -2.0))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(0.0, 100.0))))

    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
