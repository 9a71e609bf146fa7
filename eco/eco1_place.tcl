# ======================================================================
# eco1_place.tcl
# Legal places for the cells of ECO 1, start cells locked
# ======================================================================

source flow/scripts/setup.tcl
set ::clock_tree_built 1
open_stage eco_netlist
set block [ord::get_db_block]

proc read_names {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

set added [dict create]
foreach name [read_names $build/eco_netlist_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_netlist_cells.txt: no cell $name" }
  dict set added $name [$inst getLocation]
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco place: [llength $locked] start cells locked, [dict size $added] cells to place"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Distance of each new cell from the mean of its connections
set dbu [$block getDbUnitsPerMicron]
set moves {}
dict for {name location} $added {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
set moves [lsort -real $moves]
puts [format "eco place: legalization moved new cells by %.1f um at most, %.1f um at the median" \
  [lindex $moves end] [lindex $moves [expr {[llength $moves] / 2}]]]

save_stage eco_place
