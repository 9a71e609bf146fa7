# ======================================================================
# flat_timing.tcl
# Flat timing and skew of the top with its tiles
# ======================================================================

# Run as: CORNER=slow|fast REPORT=FILE [NETLISTS=FOLDER] [SPEF_DIR=FOLDER]
#         [FLAT_DEVELOPMENT=1] sta -exit scripts/flat_timing.tcl

source scripts/kit_liberty.tcl

set corner      $::env(CORNER)
set report_path $::env(REPORT)
set tiles       16
set skew_max_ps 100.0

# A development run times netlists written from the placed databases,
# without parasitics, while the final views do not exist. Its figures
# serve work on this script only.
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]

if {$corner ni {slow fast}} { error "CORNER must be slow or fast, not $corner" }

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
if {[info exists ::env(NETLISTS)]} {
  set top_netlist  $::env(NETLISTS)/opu_top.v
  set tile_netlist $::env(NETLISTS)/opu_tile.v
} else {
  set top_netlist  build/flow/opu_top/final.v
  set tile_netlist build/flow/opu_tile/final.v
}
# The kit has one set of extraction rules, so both corners read the
# flow's one SPEF a level
set top_spef  build/flow/opu_top/final.spef
set tile_spef build/flow/opu_tile/final.spef
if {[info exists ::env(SPEF_DIR)]} {
  set top_spef  $::env(SPEF_DIR)/opu_top_$corner.spef
  set tile_spef $::env(SPEF_DIR)/opu_tile_$corner.spef
}

set sram_liberty $kit_lib_dir/fakeram7_128x64.lib
set inputs [list $top_netlist $tile_netlist $sram_liberty]
if {!$development} { lappend inputs $top_spef $tile_spef }
set missing [lmap path $inputs {expr {[file exists $path] ? [continue] : $path}}]
if {[llength $missing]} { error "not found: [join $missing {, }]" }

# A reader only warns about a name that the netlist lacks and goes on
# without it, so every reader's warning stops the run. Placed netlists
# hold taps and fill, which link as black boxes.
proc read_strictly {args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set messages [sta::redirect_string_end]
  if {$status} { error "[lindex $args 0] [lindex $args end]: $result" }
  regsub -all -line {^Warning 198: .* module (?:TAPCELL|FILLER|DECAP)\S* not found\..*$} $messages {} messages
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $problems]} {
    error "[llength $problems] warnings from [lindex $args 0] [lindex $args end], first: [lindex $problems 0]"
  }
  return $result
}

read_strictly read_kit_liberty $corner
read_strictly read_liberty $sram_liberty
read_strictly read_verilog $tile_netlist
read_strictly read_verilog $top_netlist
read_strictly link_design opu_top

set tile_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == opu_tile" *] {get_full_name $cell}]]
if {[llength $tile_names] != $tiles} { error "[llength $tile_names] opu_tile instances, not $tiles" }

# Taps and fill have no Liberty. Any other cell without it would go
# untimed, so it stops the run.
set untimed {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set cell [[$inst cell] name]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { lappend untimed "[get_full_name $inst] ($cell)" }
}
if {[llength $untimed]} { error "[llength $untimed] cells without Liberty, first [lindex $untimed 0]" }

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# The top's SPEF ends each net at the tile pins and the tile's SPEF
# carries it on from its port. OpenSTA joins the two only when the top is
# read first. Reading the top again later leaves every such net partly
# annotated.
if {!$development} {
  read_strictly read_spef $top_spef
  foreach tile $tile_names { read_strictly read_spef -path $tile $tile_spef }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_strictly read_sdc constraints/opu_top_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
set rows {}
set failed 0
proc judge {item figure limit passed} {
  upvar rows rows failed failed
  lappend rows [format "%-30s %-40s %-22s %s" $item $figure $limit [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} { incr failed }
}

# Every driver with a load needs parasitics. The tree builder's load
# cells (clkload) and unread input ports drive no wire, so they are
# counted apart.
set unannotated {}
set partial {}
set no_load {}
if {!$development} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  set section ""
  set counts {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$line eq "" || ($section eq "partial" && [string match "  ?*" $line])} {
      continue
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      lappend $section $name
    } else {
      error "unparsed line in the annotation report: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [set $section]]} {
      error "annotation report incomplete: [dict get $counts] against [llength [set $section]] names listed"
    }
  }

  set loaded {}
  foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "annotation report names $name, which is not in the netlist" }
    set loads 0
    foreach vertex [$pin vertices] {
      if {$vertex eq "NULL"} continue
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} { if {[[$edges next] role] eq "wire"} { incr loads } }
      $edges finish
    }
    if {$loads} { lappend loaded $name } else { lappend no_load $name }
  }
  set unannotated $loaded

  judge "drivers without parasitics" "[llength $unannotated], [llength $partial] in part" "= 0" \
    [expr {![llength $unannotated] && ![llength $partial]}]
  lappend rows [format "%-30s %-40s %-22s %s" "drivers with no load" \
    "[llength $no_load], no wire to annotate" "not judged" "reported"]
}

# Setup at slow, hold at both corners
set checks [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
foreach {check side} $checks {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  judge "$check WNS" [format "%.1f ps" $wns] ">= 0" [expr {$wns >= 0}]
  judge "$check TNS" [format "%.1f ps" $tns] "= 0" [expr {$tns >= 0}]
}

# Slew and capacitance against the Liberty limits of every leaf pin. Each
# level's sign-off checks its own cells; only here are the tiles' first
# cells seen with the top's wires in front of them.
judge "max slew, leaf pins" "[sta::max_slew_violation_count] over their limit" "= 0" \
  [expr {[sta::max_slew_violation_count] == 0}]
judge "max capacitance, leaf pins" "[sta::max_capacitance_violation_count] over their limit" "= 0" \
  [expr {[sta::max_capacitance_violation_count] == 0}]

# ----------------------------------------------------------------------
# Skew across the hierarchy
# ----------------------------------------------------------------------
# Every register is a rising-edge flop. A pin's arrival is taken midway
# between its early and late arrival, so on-chip variation does not count
# as skew. Skew is judged over the registers of the top and the tiles.
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set latency {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[[[$pin instance] cell] name] eq "fakeram7_128x64"} {
    set group "SRAM clock pins"
  } elseif {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
    set group "tile registers"
  } else {
    set group "top registers"
  }
  dict lappend latency [list $group [get_name $clocks]] [midway $pin]
}
judge "register clock pins" "[llength $unclocked] without one clock" "0" [expr {![llength $unclocked]}]

# A hierarchical pin has no timing node, so a tile's clock pin is read at
# the first cells on its clock net inside the tile
set tile_clock_port clk
foreach tile $tile_names {
  set first {}
  foreach pin [get_pins -of_objects [get_nets $tile/$tile_clock_port]] {
    if {[get_property $pin direction] ne "input"} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { error "$tile/$tile_clock_port reaches [get_full_name $pin] with [llength $clocks] clocks" }
    lappend first [midway $pin]
  }
  if {![llength $first]} { error "no cell on $tile/$tile_clock_port" }
  dict lappend latency [list "tile clock pins" [get_name $clocks]] [tcl::mathfunc::min {*}$first]
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set times {}
  foreach group {"tile registers" "top registers"} {
    if {[dict exists $latency [list $group $clock]]} { lappend times {*}[dict get $latency [list $group $clock]] }
  }
  if {![llength $times]} {
    judge "$clock skew" "no register" "<= $skew_max_ps ps" 0
    continue
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  judge "$clock skew, registers" [format "%.1f ps (%.1f to %.1f), %d pins" [expr {$high - $low}] $low $high [llength $times]] \
    "<= $skew_max_ps ps" [expr {$high - $low <= $skew_max_ps}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "corner          $corner"
if {$development} {
  puts $report "views           DEVELOPMENT: placed netlists without parasitics, not a sign-off figure"
}
puts $report "netlists        $top_netlist $tile_netlist"
puts $report "parasitics      [expr {$development ? "none" : "$top_spef, $tile_spef on [lindex $tile_names 0] to [lindex $tile_names end]"}]"
puts $report [format "%-30s %-40s %-22s %s" item figure limit result]
foreach row $rows { puts $report $row }

puts $report ""
puts $report "clock latency at [dict get {slow SS fast FF} $corner], ps, midway between early and late"
puts $report [format "%-18s %-8s %6s %8s %8s %8s %8s" group clock pins min max spread mean]
foreach group {"tile clock pins" "tile registers" "top registers" "SRAM clock pins" "all registers"} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {$group eq "all registers"} {
      set times {}
      foreach part {"tile registers" "top registers"} {
        if {[dict exists $latency [list $part $clock]]} { lappend times {*}[dict get $latency [list $part $clock]] }
      }
      if {![llength $times]} continue
    } elseif {[dict exists $latency [list $group $clock]]} {
      set times [dict get $latency [list $group $clock]]
    } else {
      continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-18s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $group $clock [llength $times] $low $high [expr {$high - $low}] $mean]
  }
}

# Drivers without parasitics in full beside the report
if {!$development} {
  set listing [open [file rootname $report_path]_unannotated.txt w]
  puts $listing "# Generated by scripts/flat_timing.tcl: drivers without parasitics, corner $corner"
  foreach {kind names} [list "no parasitics" $unannotated "partial parasitics" $partial "no load" $no_load] {
    foreach name $names { puts $listing "$kind  $name" }
  }
  close $listing
  set missing_parasitics [concat $unannotated $partial]
  if {[llength $missing_parasitics]} {
    puts $report ""
    puts $report "drivers without parasitics, first [expr {min(20, [llength $missing_parasitics])}] of [llength $missing_parasitics]"
    foreach name [lrange $missing_parasitics 0 19] { puts $report "  $name" }
  }
}

puts $report ""
puts $report "flat timing $corner: [expr {$failed ? "FAIL" : "PASS"}]"
close $report

sta::redirect_file_begin [file rootname $report_path]_paths.rpt
foreach {check side} $checks {
  report_checks -path_delay $side -sort_by_slack -group_path_count 3 -fields {slew cap input_pins} -digits 1
  report_checks -path_delay $side -sort_by_slack -group_path_count 40 -format end
}
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end

# Slack through each tile port, for scripts/compare_ports.py
source scripts/port_slack.tcl
write_port_slacks [file rootname $report_path]_ports.tsv $tile_names \
  "flat, both netlists[expr {$development ? "" : " and their SPEF"}], corner $corner, mode func"

puts [exec cat $report_path]
if {$failed} { exit 1 }
