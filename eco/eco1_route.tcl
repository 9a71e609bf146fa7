# ======================================================================
# eco1_route.tcl
# Repair and route of the new and changed nets of ECO 1
# ======================================================================

# The stage runs twice. The first round repairs the placed change, where
# the new nets have no wires yet and the start nets keep the release's
# extracted parasitics, and routes it. The second repairs what the first
# left on the routed and extracted change, as the release's last stage
# does, and routes again only what it changed. Each round writes touch.odb
# and touch.spef in its own folder, and a route that stops goes on in a
# new session of flow/scripts/touch_route.tcl, as on the release's top,
# so each round's log must be logs/touch.log.

source flow/scripts/setup.tcl
source flow/scripts/routed_eco.tcl
set ::clock_tree_built 1
if {[info exists ::env(ROUTED)]} {
  open_routed_stage $::env(ROUTED)
} else {
  open_stage $::env(PLACED)
  set_propagated_clock [all_clocks]
  read_routed_parasitics $::env(RELEASE_SPEF)
  read_constraints_on_tree
  add_shift_reset_hold
  read_routed_parasitics $::env(RELEASE_SPEF)
}
report_state "eco opened"

set block [ord::get_db_block]
proc read_names {path} {
  set stream [open $path]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}
set start [dict create]
foreach name [read_names $::env(START_CELLS)] { dict set start $name 1 }

proc net_pins {net} {
  return [lsort [lmap term [$net getITerms] {expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"}}]]
}
set before [instance_states]
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

source flow/scripts/route_settings.tcl
global_route -start_incremental

# The incremental global route routes the nets that are created or
# changed after its start, and the change was made in an earlier session,
# so each new or changed net is made again here under its own name, with
# its pins, type, rule and flags. Joining the pins again was not enough:
# the global route then took only the repairs' 41 nets, the detailed route
# had no guides for 280 of the 292 new nets, and LVS found them open.
if {[info exists ::env(CHANGED_NETS)]} {
  set remade 0
  foreach name [read_names $::env(CHANGED_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$::env(CHANGED_NETS): no net $name" }
    if {[llength [$net getBTerms]]} { error "$name: a port's net is not remade" }
    set terms [$net getITerms]
    set type  [$net getSigType]
    set rule  [$net getNonDefaultRule]
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $net rename "${name}_before_eco"
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType $type
    if {$rule ne "NULL"} { $fresh setNonDefaultRule $rule }
    foreach term $terms {
      set inst [$term getInst]
      set held_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $term disconnect
      $term connect $fresh
      $inst setDoNotTouch $held_inst
    }
    odb::dbNet_destroy $net
    $fresh setDoNotTouch $held_net
    incr remade
  }
  puts "eco route: $remade new and changed nets made again for the global route"
}

# ----------------------------------------------------------------------
# Repairs with every start cell dont_touch
# ----------------------------------------------------------------------
# Buffers may go on start nets, but no start cell is resized or moved:
# a locked cell that is resized overlaps its neighbour, and a placed one
# is moved by the legalization.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco route: [llength $held] start cells held dont_touch"

repair_design -slew_margin 10 -cap_margin 10
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 30} {
  repair_timing -setup -setup_margin 30 -max_passes 5 -skip_buffer_removal
}

# Hold repair only inserts buffers, but refuses one ahead of a dont_touch
# load and then stops (RSZ-3009 on a new counter flop whose scan output
# feeds a start flop's scan input), so the start cells are free for it.
# That no start cell changed is checked below. Hold goes to the same goal
# and setup floor as the release's last stage.
foreach inst $held { $inst setDoNotTouch 0 }
set hold_goal   8
set setup_floor 30
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_goal} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  if {[catch {repair_timing -hold -hold_margin $hold_goal -setup_margin $setup_floor -max_buffer_percent 1} message]} {
    puts "hold repair stopped: $message"
  }
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
  # On the routed change this pass can stop on a net whose global route
  # misses a new buffer's pin (RSZ-0074 on _12037_ after two hold buffers
  # in the second round), which leaves the slew to the report below and
  # to sign-off
  foreach inst $held { $inst setDoNotTouch 1 }
  if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    puts "slew repair after hold stopped: $message"
  }
  foreach inst $held { $inst setDoNotTouch 0 }
}
legalize_changes $before
set moved {}
foreach inst [changed_instances $before] {
  if {[dict exists $start [$inst getName]]} { lappend moved [$inst getName] }
}
if {[llength $moved]} { error "start cells resized or moved by the repairs: [join [lrange $moved 0 9] {, }]" }
report_state "eco repaired"
set stream [open $build/eco_repair_cells.txt w]
foreach inst [changed_instances $before] { puts $stream [$inst getName] }
close $stream

# ----------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------
# The new nets, the start nets whose pins the change moved, and those of
# the repairs' new cells. The cells beside them keep their wires: a pin
# that the router then cannot reach stops the route, which goes on in a
# new session with that cell's and its neighbours' nets removed too.
set touched [dict create]
if {[info exists ::env(CHANGED_NETS)]} {
  foreach name [read_names $::env(CHANGED_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$::env(CHANGED_NETS): no net $name" }
    dict set touched $name $net
  }
}
foreach inst [changed_instances $before] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
global_route -end_incremental -verbose -congestion_report_file $build/reports/touch_congestion.rpt

set ::touch_sourced 1
source flow/scripts/touch_route.tcl
remove_wires [dict values $touched]
puts "eco route: [dict size $touched] nets routed again"

if {[dict size $touched]} {
  save_stage touch_unrouted
  set report $build/reports/touch_drc.rpt
  set pins [route_once $report]
  if {$pins eq ""} { set pins [route_markers $report] }
  if {$pins ne ""} { continue_in_new_session $pins {} }
}

# The database is written before extraction, which drops the router's
# patches
save_stage touch
finish_routed_stage touch
