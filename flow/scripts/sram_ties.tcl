# SRAM TIE DIODES
# The SRAMs' idle BIST inputs are tied, each by its own tie cell beyond the halo, 20 to 90 um of wire from the
# pin. The stricter antenna deck credits a diffusion only from the metal level at which it joins the gate, and
# on the first 1.4 layout one such net reached its tie cell only through Metal4, so the SRAM input saw a ratio
# of 221.3 (run 41). A diode beside the tie cell did not change that (run 42). Every tie net of an SRAM input
# therefore gets an sg13g2_antennanp just outside the halo in line with its pin, where the router joins it on the
# way from the pin.
source flow/scripts/srams.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {round(41.0 * $dbu)}]   ;# halo of 40 um and a little
set diodes 0
foreach sram [dict values [find_srams $block]] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} continue

    # The edge of the SRAM nearest the pin
    lassign [$iterm getAvgXY] found x y
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance - [$diode_master getHeight]}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - [$diode_master getWidth]}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y

    set diode [odb::dbInst_create $block $diode_master sram_tie_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
utl::report "SRAM tie nets: $diodes diodes"
