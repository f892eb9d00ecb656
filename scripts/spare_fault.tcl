# Fault input for the target check: a copy of the placement in which the first spare flop's scan enable is
# moved from its tie-low cell onto the scan_en port's net, as a stitching that took a spare into a chain would.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SPARE_FAULT_IN)
set block [[$db getChip] getBlock]
set scan_en [[$block findBTerm scan_en] getNet]
set moved ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    set sce [$inst findITerm SCE]
    $sce disconnect
    $sce connect $scan_en
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  puts "spare_fault: no spare flop found"
  exit 1
}
puts "spare_fault: scan enable of $moved moved onto [$scan_en getName]"
odb::write_db $db $::env(SPARE_FAULT_OUT)
