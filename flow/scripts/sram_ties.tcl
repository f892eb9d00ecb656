# SRAM TIE DIODES
# The SRAMs' idle BIST inputs are tied, each by its own tie cell beyond the halo, 20 to 90 um of wire from the
# pin. The stricter antenna deck gives a tie cell's diffusion no credit, and one such net of the first 1.4
# layout read a ratio of 221.3 (run 41), so every tie net of an SRAM input gets an sg13g2_antennanp beside its
# tie cell.
source flow/scripts/srams.tcl

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach sram [dict values [find_srams $block]] {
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
    set diode [odb::dbInst_create $block $diode_master sram_tie_diode_$diodes]
    $diode setLocation {*}[$driver getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
utl::report "SRAM tie nets: $diodes diodes"
