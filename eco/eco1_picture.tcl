# ======================================================================
# eco1_picture.tcl
# Cells of ECO 1 and its worst new path, for the layout picture
# ======================================================================

# Writes a table for flow/scripts/picture.py: start cells grey, new
# logic red, new buffers yellow, new clock cells green, and the worst
# setup path through a new cell at SS as black lines from pin to pin.
# WINDOW (x0 y0 x1 y1 in um) keeps only what lies inside it.
source flow/scripts/setup.tcl
set ::clock_tree_built 1
set corners slow
read_db $build/final.odb
read_constraints_on_tree
read_spef $build/final.spef
read_constraints_on_tree
read_spef $build/final.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set added [dict create]
foreach path [list $build/eco_netlist_cells.txt $build/route/eco_repair_cells.txt $build/eco_repair_cells.txt] {
  set stream [open $path]
  foreach name [split [string trim [read $stream]] "\n"] { dict set added $name 1 }
  close $stream
}

# WINDOW=changes frames the new cells with 10 um around them
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : ""}]
if {$window eq "changes"} {
  set window {1e9 1e9 -1e9 -1e9}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} continue
    set box [$inst getBBox]
    lassign $window x0 y0 x1 y1
    set window [list [expr {min($x0, [ord::dbu_to_microns [$box xMin]] - 10)}] \
                     [expr {min($y0, [ord::dbu_to_microns [$box yMin]] - 10)}] \
                     [expr {max($x1, [ord::dbu_to_microns [$box xMax]] + 10)}] \
                     [expr {max($y1, [ord::dbu_to_microns [$box yMax]] + 10)}]]
  }
}
proc inside {box} {
  global window
  if {$window eq ""} { return 1 }
  lassign $window x0 y0 x1 y1
  lassign $box a0 b0 a1 b1
  return [expr {$a1 >= $x0 && $a0 <= $x1 && $b1 >= $y0 && $b0 <= $y1}]
}
proc box_um {box} {
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set out [open $::env(TABLE) w]
if {$window eq ""} {
  puts $out "die\t[join [box_um [$block getDieArea]] \t]"
} else {
  puts $out "die\t[join $window \t]"
}
set new_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} continue
  set box [box_um [$inst getBBox]]
  if {![inside $box]} continue
  if {[$master isBlock]} {
    set kind macro
  } elseif {![dict exists $added [$inst getName]]} {
    set kind tap
  } elseif {[string match ICG* $name] || [string match *clock* [$inst getName]]} {
    set kind clock
    incr new_cells
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
    incr new_cells
  } else {
    set kind flop
    incr new_cells
  }
  puts $out "$kind\t[join $box \t]"
}

# Worst setup path through a new cell, drawn from pin to pin
set new_pins {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend new_pins "[string map {\\[ [ \\] ]} [$inst getName]]/[[$term getMTerm] getName]"
    }
  }
}
set path [lindex [find_timing_paths -through [get_pins $new_pins] -path_delay max -sort_by_slack] 0]
set width 0.4
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} continue
  set xy [lmap value [lrange [$term getAvgXY] 1 2] {ord::dbu_to_microns $value}]
  if {$previous ne ""} {
    lassign $previous x0 y0
    lassign $xy x1 y1
    puts $out [format "wire\t%.3f\t%.3f\t%.3f\t%.3f" [expr {min($x0, $x1)}] [expr {$y0 - $width / 2}] [expr {max($x0, $x1)}] [expr {$y0 + $width / 2}]]
    puts $out [format "wire\t%.3f\t%.3f\t%.3f\t%.3f" [expr {$x1 - $width / 2}] [expr {min($y0, $y1)}] [expr {$x1 + $width / 2}] [expr {max($y0, $y1)}]]
  }
  set previous $xy
}
close $out
puts [format "picture: %d new cells; worst new path %s to %s, slack %.1f ps" $new_cells \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
  [get_property $path slack]]
