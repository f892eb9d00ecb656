# Timing of one layout at one corner, read as sign-off reads it: that corner's Liberty alone, the kit's
# extraction scaled as sign-off scales it, the SPEF read before the constraints and again after them, and the
# mode's own SDC. A session with several corners loaded reports the worst corner's slew at every corner (the
# 189 ps that release 1.1's ECO read at a clock pin was the slow corner's, where the typical one was 154 ps).
set corner $::env(ECO_TIMING_CORNER)
set out $::env(ECO_TIMING_OUT)
set liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$liberty.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_liberty.lib
read_db $::env(ECO_TIMING_ODB)

# PARASITICS
source flow/scripts/extract.tcl
write_corner_spefs $out/extracted_$corner $corner

proc read_corner_spef {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}

read_corner_spef $out/extracted_${corner}_$corner.spef
set ::clock_tree_built 1
source constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_corner_spef $out/extracted_${corner}_$corner.spef

# READINGS
# The changed paths end at the ring's registers, at wave_in_ready and at the registers that the raise check
# feeds. The tightest port path starts at wave_in_valid.
proc worst {side pins} {
  set path [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
  if {![llength $path]} {
    return "-"
  }
  format %.4f [get_property [lindex $path 0] slack]
}

set ring_pins [get_pins -quiet -of_objects [get_cells u_ring.*] -filter "direction == input"]
set ring_ends [get_pins -quiet {u_ring.*/D}]
set ready_end [get_pins {u_ring.wave_in_ready$_DFF_PN0_/D}]
set raise_ends [get_pins -quiet {u_regs.written_limit*/D u_apb_cdc.response_error*/D}]
set stream [open $out/timing_$corner.tsv w]
puts $stream "corner\tgroup\tsetup_ns\thold_ns"
foreach {group pins} [list ring_registers $ring_ends wave_in_ready $ready_end raise_check $raise_ends] {
  puts $stream "$corner\t$group\t[worst max $pins]\t[worst min $pins]"
}
set port_path [find_timing_paths -path_delay max -from [get_ports wave_in_valid] -group_path_count 1]
puts $stream "$corner\twave_in_valid\t[format %.4f [get_property [lindex $port_path 0] slack]]\t-"
puts $stream "$corner\tdesign\t[format %.4f [sta::worst_slack -max]]\t[format %.4f [sta::worst_slack -min]]"

# Clock pins of registers and SRAMs, the largest slew.
set largest 0
set largest_pin ""
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $largest} {
    set largest $slew
    set largest_pin [get_full_name $pin]
  }
}
puts $stream "$corner\tclock_pin_slew\t[format %.4f $largest]\t$largest_pin"
close $stream
report_checks -path_delay max -through [get_ports wave_in_valid] -digits 3
