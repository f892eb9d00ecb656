set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set side $::env(WORST_SIDE)
set signoff_dir $::env(WORST_SIGNOFF)
set database $::env(WORST_DB)
set spef $::env(WORST_SPEF_DIR)/$corner.spef
set out_dir $::env(WORST_OUT)
set count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 5}]
set clock [expr {[info exists ::env(WORST_CLOCK)] ? $::env(WORST_CLOCK) : "clk"}]
set apb_clock [expr {[info exists ::env(WORST_APB_CLOCK)] ? $::env(WORST_APB_CLOCK) : "apb_clk"}]
set stall_pattern [expr {[info exists ::env(WORST_STALL)] ? $::env(WORST_STALL) : "u_sequencer.*stall*"}]
set gate_pattern [expr {[info exists ::env(WORST_CLOCK_GATES)] ? $::env(WORST_CLOCK_GATES) : "sg13g2_*lgcp*"}]
set gate_enable [expr {[info exists ::env(WORST_GATE_ENABLE)] ? $::env(WORST_GATE_ENABLE) : "GATE"}]
set macro_enable [expr {[info exists ::env(WORST_MACRO_ENABLE)] ? $::env(WORST_MACRO_ENABLE) : "A_MEN"}]
set port_groups [expr {[info exists ::env(WORST_PORT_GROUPS)] ? $::env(WORST_PORT_GROUPS) : "apb_* wave_* gate_* probe_* scan_* rst_n"}]
set delay [dict get {setup max hold min} $side]
set margin [dict get {setup 1.0 hold 0.1} $side]
if {[info exists ::env(WORST_MARGIN_NS)]} {
  set margin $::env(WORST_MARGIN_NS)
}
# A retime reads the layout and parasitics of a sign-off run under constraints of another compute period
# (CLK_PERIOD_NS), so its slacks are not that run's figures and are not compared with them.
set retime [expr {[info exists ::env(WORST_RETIME)] && $::env(WORST_RETIME)}]
if {$retime && ![info exists ::env(CLK_PERIOD_NS)]} {
  error "WORST_RETIME is set but CLK_PERIOD_NS is not"
}
set root [pwd]
set stem $out_dir/${mode}_${corner}_$side

# LIBERTY
# The sign-off run lists its views for each mode and corner, its repaired copy of the SRAM view among them.
set sta_script $signoff_dir/timing/$mode/$corner/sta.tcl
set handle [open $sta_script]
set text [read $handle]
close $handle
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> libs] || ![llength $libs]} {
  error "no Liberty list in $sta_script"
}
foreach lib $libs {
  read_liberty $lib
}

# LAYOUT AND PARASITICS
read_db $database

# The SPEF names its own hierarchy divider, and its nets stay unannotated unless the timer uses the same one.
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  if {$divider eq ""} {
    error "no DIVIDER line in $file"
  }
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
  require_full_annotation $file
}
source flow/scripts/annotation.tcl
read_parasitics $spef

# CONSTRAINTS
set ::clock_tree_built 1
source $root/constraints/$mode.sdc
foreach each [all_clocks] {
  set_propagated_clock $each
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals before the end of its port section, and the timer keeps the net models of that
# moment. Reading the parasitics again gives every net the loads as finally set, as sign-off does.
read_parasitics $spef

# REPRODUCTION
# Both worst slacks must equal sign-off's figures for this mode and corner before any class is trusted.
set handle [open $signoff_dir/report.json]
set report_json [read $handle]
close $handle
set lines {}
set mismatches {}
foreach {check minmax} {setup max hold min} {
  set ours [worst_slack -$minmax]
  set key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$key\": (\[-0-9.eE+]+)" $report_json -> theirs]} {
    error "no figure $key in $signoff_dir/report.json"
  }
  set verdict reproduced
  if {$retime} {
    set verdict "not compared: constraints retimed to clk period $::env(CLK_PERIOD_NS) ns"
  } elseif {abs($ours - $theirs) > 0.0005} {
    set verdict "NOT REPRODUCED"
    lappend mismatches $key
  }
  lappend lines [format "Worst %-5s slack %9.4f ns, sign-off %9.4f ns: %s" $check $ours $theirs $verdict]
}

# PIN SETS
set macro_cells {}
foreach cell [get_cells *] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    dict set macro_cells [get_full_name $cell] 1
  }
}
proc off_macro {pins} {
  lmap pin $pins {
    if {[dict exists $::macro_cells [get_full_name [$pin instance]]]} continue
    set pin
  }
}
proc on_macro {pins} {
  lmap pin $pins {
    if {![dict exists $::macro_cells [get_full_name [$pin instance]]]} continue
    set pin
  }
}
foreach each [list $clock $apb_clock] {
  set flop_clocks($each) [off_macro [all_registers -clock $each -edge_triggered -clock_pins]]
  set flop_data($each) [off_macro [all_registers -clock $each -edge_triggered -data_pins]]
}
set macro_clocks [on_macro [all_registers -clock_pins]]
set macro_outputs {}
set macro_inputs {}
foreach name [dict keys $macro_cells] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend macro_outputs $pin
    } elseif {$direction eq "input" && $pin ni $macro_clocks} {
      lappend macro_inputs $pin
    }
  }
}
# Every check at the SRAM's inputs is conditional on its enable. Where case analysis holds every enable at 0, as
# scan_en does in shift, the class has no path by design.
set macros_idle [expr {[dict size $macro_cells] > 0}]
foreach name [dict keys $macro_cells] {
  set pin [get_pins -quiet $name/$macro_enable]
  if {![llength $pin] || [sta::pin_sim_logic_value $pin] ne "0"} {
    set macros_idle 0
  }
}
set stall_cells [get_cells -quiet $stall_pattern]
set gate_cells [get_cells -quiet -filter "ref_name =~ $gate_pattern" *]
set gate_enables [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == $gate_enable"]

# CLASSES
# Each entry: name, the checks it is reported for, the reason for any other, and the path selection.
set classes {}
foreach each [list $clock $apb_clock] {
  lappend classes [list "$each register to register" {setup hold} {} -from $flop_clocks($each) -to $flop_data($each)]
}
lappend classes [list "SRAM read to capture" {setup hold} {} -through $macro_outputs]
if {$macros_idle} {
  lappend classes [list "SRAM inputs" {} "every SRAM has $macro_enable held at 0 in this mode"]
} else {
  lappend classes [list "SRAM inputs" {setup hold} {} -to $macro_inputs]
}
lappend classes [list "stall register to clock-gate enables" {setup hold} {} -from $stall_cells -to $gate_enables]
foreach group $port_groups {
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet $group] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    switch [get_property $port direction] {
      input { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  if {![llength $inputs] && ![llength $outputs]} {
    error "port group $group matches no port"
  }
  if {[llength $inputs]} {
    lappend classes [list "$group in" {setup hold} {} -from $inputs]
  }
  if {[llength $outputs]} {
    lappend classes [list "$group out" {setup hold} {} -to $outputs]
  }
}
# The crossings have a maximum delay and no hold check, which the SDC removes by a false path.
set crossing_hold "the SDC sets a false path for hold on the crossing"
lappend classes [list "$apb_clock to $clock" {setup} $crossing_hold -from [get_clocks $apb_clock] -to [get_clocks $clock]]
lappend classes [list "$clock to $apb_clock" {setup} $crossing_hold -from [get_clocks $clock] -to [get_clocks $apb_clock]]

# PATHS
proc ns {value} {
  format %.3f $value
}

proc path_text {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  sta::redirect_string_end
}

# The largest steps of a path's data part, each a cell's own delay at its output pin, read from its report, and
# the cells that take the most delay together, such as a chain of buffers. The report lists input pins too, whose
# steps are wire delays, and those are left to path_parts.
proc stages {text} {
  set steps {}
  set by_cell {}
  foreach line [split [regsub {data arrival time.*} $text {}] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> step name cell] && $step > 0} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [get_property $pin direction] eq "input"} continue
      lappend steps [list $step "$name ($cell)"]
      dict incr cell_count $cell
      dict set by_cell $cell [expr {[dict exists $by_cell $cell] ? [dict get $by_cell $cell] + $step : $step}]
    }
  }
  set largest [lrange [lsort -real -decreasing -index 0 $steps] 0 2]
  set ::path_parts [path_parts $text]
  set cells [lrange [lsort -real -decreasing -stride 2 -index 1 $by_cell] 0 3]
  list [join [lmap step $largest { format "%s %s" [lindex $step 0] [lindex $step 1] }] ", "] \
    [join [lmap {cell total} $cells { format "%s %.3f in %d" $cell $total [dict get $cell_count $cell] }] ", "]
}

# The data part of a path split into cell delays (steps at an output pin) and wire delays (steps at an input
# pin), the units that it passes through in order, and where it starts, ends and how far it spreads, in um.
proc path_parts {text} {
  set cell 0.0
  set wire 0.0
  set units {}
  set xs {}
  set ys {}
  set block [[ord::get_db] getChip]
  set block [$block getBlock]
  set data [regsub {data arrival time.*} $text {}]
  if {[regexp -indices {clock network delay[^\n]*\n} $data range]} {
    set data [string range $data [lindex $range 1] end]
  }
  foreach line [split $data \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> step name kind]} continue
    if {$kind in {in out}} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $step}]
    } else {
      set wire [expr {$wire + $step}]
    }
    set instance [get_full_name [$pin instance]]
    if {![regexp {(?:^|[./])(u_[^./]+)} $instance -> unit]} {
      set unit top
    }
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
    set db_inst [$block findInst $instance]
    if {$db_inst ne "NULL"} {
      lassign [$db_inst getLocation] x y
      lappend xs [expr {$x / 1000.0}]
      lappend ys [expr {$y / 1000.0}]
    }
  }
  set place -
  if {[llength $xs]} {
    set place [format "from (%.0f, %.0f) to (%.0f, %.0f) um, spread x %.0f..%.0f, y %.0f..%.0f" \
      [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  list [format "cells %.3f ns, wires %.3f ns" $cell $wire] [join $units " > "] $place
}

# Launch and capture clock network delays, or - where the path has none.
proc clock_delays {text} {
  set found [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set delays [lmap {whole value} $found { set value }]
  while {[llength $delays] < 2} {
    lappend delays -
  }
  lrange $delays 0 1
}

set args {-format full -digits 3 -fields {input_pin}}
sta::parse_report_path_options worst_paths args full 0

set report [open $stem.txt w]
set summary [open $stem.tsv w]
puts $report "Worst paths, mode $mode, corner $corner, $side"
puts $report "Layout $database"
puts $report "Parasitics $spef"
puts $report "Liberty [join $libs {, }]"
puts $report "SDC constraints/$mode.sdc"
puts $report [join $lines \n]
puts $report "Margin [ns $margin] ns, $count paths a class, one path an endpoint"
set empty {}
set class_worst {}
foreach class $classes {
  set selection [lassign $class name sides reason]
  puts $report "\n[string toupper $name]"
  if {$side ni $sides} {
    puts $report "Not reported for $side: $reason."
    puts $summary [join [list $name $mode $corner $side "not reported" - - [ns $margin] -] \t]
    continue
  }
  foreach {option pins} $selection {
    if {![llength $pins]} {
      error "class '$name': $option matches nothing"
    }
  }
  set ends [sta::find_timing_paths -path_delay $delay {*}$selection -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  set ends [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $ends]
  if {![llength $ends]} {
    puts $report "No path."
    lappend empty $name
    puts $summary [join [list $name $mode $corner $side none 0 0 [ns $margin] -] \t]
    continue
  }
  set below 0
  foreach end $ends {
    if {[get_property $end slack] < $margin} {
      incr below
    }
  }
  set number 0
  set budget -
  foreach end [lrange $ends 0 $count-1] {
    incr number
    set text [path_text $end]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    lassign [clock_delays $text] launch capture
    puts $report [format "%d. slack %s ns  arrival %s ns  required %s ns  (%s)" $number \
      [ns [get_property $end slack]] [ns [expr {[$end data_arrival_time] * 1e9}]] \
      [ns [expr {[$end data_required_time] * 1e9}]] [$end check_role]]
    puts $report "   from [get_full_name $start_pin] ([expr {$start_clock eq "NULL" ? "-" : [get_full_name $start_clock]}])"
    puts $report "   to   [get_full_name $end_pin] ([expr {$end_clock eq "NULL" ? "-" : [get_full_name $end_clock]}])"
    puts $report "   clock network delay: launch $launch ns, capture $capture ns"
    lassign [stages $text] largest cells
    puts $report "   largest steps: $largest"
    puts $report "   by cell: $cells"
    lassign $::path_parts split units place
    puts $report "   data part: $split; units: $units; cells $place"
    if {$number == 1} {
      if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $text -> bound]
          || [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay} $text -> bound]} {
        set budget [ns [expr {abs($bound)}]]
      }
      set worst_text $text
    }
  }
  puts $report "Worst path of the class:"
  puts $report $worst_text
  puts $summary [join [list $name $mode $corner $side [ns [get_property [lindex $ends 0] slack]] \
    [llength $ends] $below [ns $margin] $budget] \t]
  set first [lindex $ends 0]
  lappend class_worst [list $name [get_property $first slack] [get_full_name [get_property $first endpoint]]]
}

# SESSION WORST
# The worst path of the whole session, and the classes whose own worst path it is.
set worst ""
foreach end [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
  if {$worst eq "" || [$end slack] < [$worst slack]} {
    set worst $end
  }
}
if {$worst ne ""} {
  set worst_end [get_full_name [get_property $worst endpoint]]
  set owners {}
  foreach entry $class_worst {
    lassign $entry name slack endpoint
    if {$endpoint eq $worst_end && abs($slack - [get_property $worst slack]) < 1e-6} {
      lappend owners $name
    }
  }
  puts $report "\nSESSION WORST"
  puts $report [format "slack %s ns from %s to %s (%s), in class: %s" [ns [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] $worst_end [$worst check_role] \
    [expr {[llength $owners] ? [join $owners {, }] : "none"}]]
}
close $report
close $summary

if {[llength $mismatches]} {
  error "the session does not reproduce sign-off's [join $mismatches {, }]"
}
if {[llength $empty]} {
  error "no path in class [join $empty {, }]"
}
