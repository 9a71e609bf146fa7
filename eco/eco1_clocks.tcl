# ======================================================================
# eco1_clocks.tcl
# Clock arrival and slew of the new registers before routing
# ======================================================================

# One corner a session (CORNER), on the placed change with wires
# estimated from placement for every net, the tree's routed wires too,
# so the new registers are set against their neighbours under the same
# estimate.
source flow/scripts/setup.tcl
set ::clock_tree_built 1
open_stage eco_place
read_constraints_on_tree
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set block [ord::get_db_block]

set stream [open $build/eco_netlist_cells.txt]
set added [lmap name [split [string trim [read $stream]] "\n"] {string map {"\\[" "[" "\\]" "]"} $name}]
close $stream

# New registers by group, each with the start registers that share its
# gate: the counter beside the release's counters, the lane flags and
# the status index beside their stage's or register's neighbours
proc clock_pin {inst} { return [get_pins "[get_full_name $inst]/CLK"] }
set groups {
  "OVERFLOWS counter"  {u_control.u_core.overflow_count*}  {u_control.u_core.g_counter*count*}
  "lane flags"         {g_lane*overflow*}                  {g_lane*u_lane.s4_special_value* g_lane*u_lane.s5_special_value* g_lane*u_lane.out_value*}
  "status index"       {u_control.u_apb.status_index*}     {u_control.u_apb.status_index*}
}
set corner [lindex $corners 0]
set report [open $build/reports/eco_clocks_$corner.rpt w]
puts $report [format "%-20s %-12s %6s %8s %8s %8s" group registers count "min ps" "max ps" "slew ps"]
foreach {label new_pattern start_patterns} $groups {
  set new_pins {}
  foreach inst [get_cells -quiet $new_pattern] {
    if {[get_full_name $inst] in $added && [string match SDFH* [get_property $inst ref_name]]} { lappend new_pins [clock_pin $inst] }
  }
  set start_pins {}
  foreach pattern $start_patterns {
    foreach inst [get_cells -quiet $pattern] {
      if {[get_full_name $inst] ni $added && [string match SDFH* [get_property $inst ref_name]]} { lappend start_pins [clock_pin $inst] }
    }
  }
  if {![llength $new_pins] || ![llength $start_pins]} { error "clock report: $label has no registers to compare" }
  foreach {kind pins} [list new $new_pins start $start_pins] {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set slews    [lsort -real [lmap pin $pins {get_property $pin slew_max_rise}]]
    puts $report [format "%-20s %-12s %6d %8.1f %8.1f %8.1f" $label $kind [llength $pins] \
      [lindex $arrivals 0] [lindex $arrivals end] [lindex $slews end]]
  }
}

# Every start register of the top, and the tiles' clock pins
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {opu_tile fakeram7_128x64}} continue
  if {[get_full_name $cell] in $added} continue
  if {[get_name [get_property $pin clocks]] ne "clk"} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $report [format "%-20s %-12s %6d %8.1f %8.1f" "top registers (clk)" start [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end]]
set tile_pins [lmap index [lsearch -all [lrepeat 16 x] x] {get_pins u_tile_$index/clk}]
set arrivals [lsort -real [lmap pin $tile_pins {get_property $pin arrival_max_rise}]]
puts $report [format "%-20s %-12s %6d %8.1f %8.1f" "tile clock pins" start [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end]]

# The new gate and its buffer
foreach pin [get_pins {u_control.u_core.u_overflow_gate.u_icg/GCLK eco1_clock_root/Y eco1_clock_leaf_*/Y}] {
  puts $report [format "%-33s %6s %8.1f %8.1f %8.1f" [get_full_name $pin] "" \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $report
puts "corner $corner"
puts [exec cat $build/reports/eco_clocks_$corner.rpt]
