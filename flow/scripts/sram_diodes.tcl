# ANTENNA DIODES AT THE SRAMS
# The SRAM abstract has no antenna values, so the router's antenna repair cannot see a long wire into an SRAM
# input, nor one from an SRAM output into a gate. Every such net gets a diode beside the SRAM pin, outside the
# halo, and beside each gate that an SRAM output drives, before global routing.
source flow/scripts/srams.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(41.0 * $dbu)}]
set ::diodes 0

proc add_diode {block diode net x y} {
  set name "sram_diode_$::diodes"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}

foreach sram [dict values [find_srams $block]] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue

    # SRAM INPUT
    # Pins lie on the macro's bottom edge, which faces down in R0 and up in MX.
    if {[$iterm isInputSignal]} {
      if {[$sram getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $offset}]
      } else {
        set y [expr {[$box yMin] - $offset}]
      }
      add_diode $block $diode $net $x $y
      continue
    }

    # GATES DRIVEN BY AN SRAM OUTPUT
    foreach load [$net getITerms] {
      if {[$load getInst] eq $sram || ![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}
utl::report "SRAM antenna diodes: $::diodes"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
source flow/scripts/supplies.tcl
