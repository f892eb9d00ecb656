# DECOUPLING CAPACITANCE
# Decap goes in after global routing, so that the detailed router sees its Metal1 and keeps its spacing. The
# target is ten times the 88.6 pF switched per cycle at 15 mW, 1.2 V and 8.51 ns (the first sizing). The
# charge switched per cycle does not change with the clock rate, since the power rises with it (plan, Power grid), so
# release 1.4 at 7.69 ns keeps the figure. Cell values are in pF, each
# cell's capacitance at 1.2 V and 25 C in ngspice with the kit's typical models on its netlist.
set target_pf 886
set cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

# insert_decap fills the rows with the worst drop first, so the grid is analysed before.
analyze_power_grid -net VDD
insert_decap -target_cap $target_pf -cells $cells -net VDD
global_connect

# COUNT
set block [ord::get_db_block]
set total 0.0
foreach {name value} $cells {
  set count($name) 0
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[info exists count($name)]} {
    incr count($name)
    set total [expr {$total + [dict get $cells $name]}]
  }
}
utl::report [format "Decap: %d sg13g2_decap_8, %d sg13g2_decap_4, %.1f pF of %.0f pF" \
  $count(sg13g2_decap_8) $count(sg13g2_decap_4) $total $target_pf]
if {$total < 0.95 * $target_pf} {
  utl::warn FLW 961 [format "decap reaches %.1f pF, below the %.0f pF target" $total $target_pf]
}
