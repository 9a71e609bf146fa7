# ======================================================================
# handoff_readback.tcl
# Hand-off views read back as integration reads them
# ======================================================================

# Run as: REPORT=FILE [HANDOFF=FOLDER] [MODE=func|shift]
#         openroad -exit scripts/handoff_readback.tcl

set handoff     [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report_path $::env(REPORT)
set kit         $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit/lib/NLDM
set flavours    {R L SL}
set corners     {slow fast}

if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }

# Known warnings of the kit's Liberty: output-pin timing groups (1212)
# and arcs of the newer FF view named apart from SS (1111)
suppress_message STA 1212
suppress_message STA 1111

set rows {}
set failed 0
proc judge {item figure passed} {
  upvar #0 rows rows failed failed
  lappend rows [format "%-34s %-58s %s" $item $figure [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} { incr failed }
}

proc note {item figure} {
  upvar #0 rows rows
  lappend rows [format "%-34s %-58s %s" $item $figure "INFO"]
}

proc write_report {} {
  global report_path rows failed handoff mode
  file mkdir [file dirname $report_path]
  set report [open $report_path w]
  puts $report "views           $handoff (opu_tile, opu_top)"
  puts $report "mode            $mode"
  puts $report [format "%-34s %-58s %s" item figure result]
  foreach row $rows { puts $report $row }
  puts $report "hand-off read-back $mode: [expr {$failed ? "FAIL" : "PASS"}]"
  close $report
  puts [exec cat $report_path]
}

# A view that stops a read fails the read-back with the tool's message
proc read_view {item command} {
  if {[catch {uplevel #0 $command} message]} {
    judge $item "not read: $message" 0
    write_report
    exit 1
  }
}

# Leaf names of a Liberty cell's pins, bus members one by one
proc liberty_ports {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend names [[$members next] name] }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $ports finish
  return [lsort $names]
}

proc mterm_names {master {signal_only 0}} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {$signal_only && [$mterm getSigType] in {POWER GROUND}} continue
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# Names in one list and not the other, the first few of each
proc difference {first second} {
  set only_first  [lmap name $first  {expr {$name in $second ? [continue] : $name}}]
  set only_second [lmap name $second {expr {$name in $first  ? [continue] : $name}}]
  if {![llength $only_first] && ![llength $only_second]} { return "" }
  return "[llength $only_first] only in the first ([lrange $only_first 0 2]),\
    [llength $only_second] only in the second ([lrange $only_second 0 2])"
}

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
set views {}
foreach level {opu_tile opu_top} {
  foreach suffix {.gds .lef _slow.lib _typical.lib _fast.lib .v .spef .sdc _func.sdc _shift.sdc} {
    lappend views $handoff/$level/$level$suffix
  }
}
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
              OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
              SEQ_%s_%s_nldm_220123.lib}
set kit_files [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/fakeram7_128x64.lef \
                    $kit_lib_dir/fakeram7_128x64.lib]
foreach flavour $flavours {
  lappend kit_files $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach family $families {
      lappend kit_files $kit_lib_dir/asap7sc7p5t_[format $family ${flavour}VT $tag]
    }
  }
}
set missing [lmap path [concat $views $kit_files] {
  expr {[file exists $path] && [file size $path] > 0 ? [continue] : $path}
}]
judge "hand-off and kit files" "[expr {[llength $views] + [llength $kit_files] - [llength $missing]}] found,\
  [llength $missing] missing [lrange $missing 0 1]" [expr {![llength $missing]}]
if {[llength $missing]} {
  write_report
  exit 1
}

# A tool that loads a level's three views in one session tells them apart
# by their library names, which must differ
foreach level {opu_tile opu_top} {
  set names {}
  foreach corner {slow typical fast} {
    set stream [open $handoff/$level/${level}_$corner.lib]
    set head [read $stream 400]
    close $stream
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> name]} { set name "(none)" }
    lappend names $name
  }
  judge "$level Liberty library names" $names \
    [expr {[llength [lsort -unique $names]] == 3 && "(none)" ni $names}]
}

# OpenROAD reads no GDS, so each stream is held only to its header record
foreach level {opu_tile opu_top} {
  set stream [open $handoff/$level/$level.gds rb]
  set header [read $stream 4]
  close $stream
  binary scan $header H* bytes
  judge "$level GDS header" "record $bytes, [file size $handoff/$level/$level.gds] bytes" \
    [expr {$bytes eq "00060002"}]
}

# ----------------------------------------------------------------------
# Top netlist on the tile's views and the kit
# ----------------------------------------------------------------------
read_view "kit LEF" {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours { read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  read_lef $kit/lef/fakeram7_128x64.lef
}
read_view "opu_tile LEF" { read_lef $handoff/opu_tile/opu_tile.lef }

set db [ord::get_db]
set tile_master [$db findMaster opu_tile]
if {$tile_master eq "NULL"} {
  judge "opu_tile LEF" "no macro opu_tile" 0
  write_report
  exit 1
}
set tile_lef_pins [mterm_names $tile_master]
judge "opu_tile LEF" [format "%.2f x %.2f um, %d pins" [ord::dbu_to_microns [$tile_master getWidth]] \
  [ord::dbu_to_microns [$tile_master getHeight]] [llength $tile_lef_pins]] [llength $tile_lef_pins]

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  read_view "kit Liberty $corner" {
    foreach flavour $flavours {
      foreach family $families {
        read_liberty -corner $corner $kit_lib_dir/asap7sc7p5t_[format $family ${flavour}VT $tag]
      }
    }
  }
  # The SRAM has one typical view, used at both corners
  read_view "SRAM Liberty $corner" { read_liberty -corner $corner $kit_lib_dir/fakeram7_128x64.lib }

  set before [get_libs *]
  read_view "opu_tile Liberty $corner" { read_liberty -corner $corner $handoff/opu_tile/opu_tile_$corner.lib }
  set library [lmap lib [get_libs *] {expr {$lib in $before ? [continue] : $lib}}]
  set cell [expr {[llength $library] == 1 ? [$library find_liberty_cell opu_tile] : "NULL"}]
  if {$cell eq "NULL"} {
    judge "opu_tile Liberty $corner" "no cell opu_tile" 0
    continue
  }
  set mismatch [difference $tile_lef_pins [liberty_ports $cell]]
  judge "opu_tile Liberty $corner" [expr {$mismatch eq "" ? "pins match the LEF" : "LEF against Liberty: $mismatch"}] \
    [expr {$mismatch eq ""}]
}

read_view "opu_top netlist" { read_verilog $handoff/opu_top/opu_top.v }
read_view "link opu_top" { link_design opu_top }

set block [ord::get_db_block]
set masters [dict create opu_tile 0 fakeram7_128x64 0]
foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
set tiles [dict get $masters opu_tile]
set srams [dict get $masters fakeram7_128x64]
judge "instances" "[llength [$block getInsts]], $tiles opu_tile, $srams fakeram7_128x64" \
  [expr {$tiles == 16 && $srams == 8}]

# Every leaf must be timed; the netlist holds no fill or taps
set untimed {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} { lappend untimed "[get_full_name $inst] ([[$inst cell] name])" }
}
judge "instances without Liberty" "[llength $untimed] [lrange $untimed 0 1]" [expr {![llength $untimed]}]

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------
# An input pin without a net or on a net with no driver floats. Output
# pins without a net are normal (unused QN, SRAM read bits) and are
# counted only.
set open_inputs {}
set open_outputs 0
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal]} {
        lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        incr open_outputs
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driven 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driven 1; break } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] in {INPUT INOUT}} { set driven 1 } }
  if {!$driven} { lappend floating [$net getName] }
}
judge "input pins without a net" "[llength $open_inputs] [lrange $open_inputs 0 1]" [expr {![llength $open_inputs]}]
judge "nets without a driver" "[llength $floating] [lrange $floating 0 1]" [expr {![llength $floating]}]
note "output pins without a net" $open_outputs

set unused_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend unused_ports [$bterm getName] }
}
note "ports without a cell pin" "[llength $unused_ports] [lrange $unused_ports 0 3]"

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------
read_view "opu_top SPEF" { read_spef $handoff/opu_top/opu_top.spef }

# Drivers without a load (the tree's dummy loads, unread ports) carry no
# parasitics. More than one in a thousand of the others means a SPEF of
# another netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  judge "SPEF annotation" "no annotation report" 0
} else {
  set loaded {}
  set unloaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set loads 0
    set term [$block findBTerm $name]
    if {$term eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set term [[$block findInst $inst_name] findITerm $pin_name]
    }
    set net [$term getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    }
    if {$loads} { lappend loaded $name } else { incr unloaded }
  }
  set bound [expr {max(10, [sta::network_leaf_instance_count] / 1000)}]
  judge "SPEF annotation" "[llength $loaded] loaded drivers without (at most $bound), $unloaded without a load" \
    [expr {[llength $loaded] <= $bound}]
}

# The mode SDC measures the port budgets from the clock arrival of this
# layout, so the tree counts as built before it is read
set ::clock_tree_built 1
read_view "opu_top SDC $mode" { read_sdc $handoff/opu_top/opu_top_$mode.sdc }
set_propagated_clock [all_clocks]

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
judge "clocks" "[llength $clock_names] ($clock_names)" [expr {$clock_names eq {apb_clk clk}}]

sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -loops
set setup_report [sta::redirect_string_end]
set unclocked 0
set unconstrained 0
regexp {Warning: There (?:is|are) (\d+) unclocked register} $setup_report -> unclocked
regexp {Warning: There (?:is|are) (\d+) unconstrained endpoint} $setup_report -> unconstrained
judge "registers without a clock" $unclocked [expr {$unclocked == 0}]
set endpoint_ports {}
set endpoint_pins {}
foreach line [split $setup_report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  if {[string first / $name] < 0} { lappend endpoint_ports $name } else { lappend endpoint_pins $name }
}
note "endpoints without a check" "$unconstrained, [llength $endpoint_ports] of them ports,\
  first [lindex [concat $endpoint_ports $endpoint_pins] 0]"

# ----------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------
# Reported, not judged: sign-off judges the slack. Hold at fast is an
# estimate where it crosses a tile pin, because OpenSTA takes a macro's
# insertion delay from the Liberty view read first (slow) at every
# corner.
foreach {corner side check} {slow max setup slow min hold fast min hold} {
  set wns [sta::worst_slack -$side -corner $corner]
  set tns [sta::total_negative_slack -$side -corner $corner]
  set paths [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  note "$check $corner" [format "WNS %.1f ps, TNS %.1f ps, %d endpoints below 0" $wns $tns [llength $paths]]
}

# ----------------------------------------------------------------------
# Top abstract on its own
# ----------------------------------------------------------------------
read_view "opu_top LEF" { read_lef $handoff/opu_top/opu_top.lef }
set top_master [$db findMaster opu_top]
if {$top_master eq "NULL"} {
  judge "opu_top LEF" "no macro opu_top" 0
  write_report
  exit 1
}
set top_lef_pins [mterm_names $top_master]
set width  [ord::dbu_to_microns [$top_master getWidth]]
set height [ord::dbu_to_microns [$top_master getHeight]]

set layers [dict create]
set supplies {}
foreach mterm [$top_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set straps 0
    foreach mpin [$mterm getMPins] { incr straps [llength [$mpin getGeometry]] }
    lappend supplies "[$mterm getName] $straps"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
  }
}
judge "opu_top LEF" [format "%.3f x %.3f um, %d pins" $width $height [llength $top_lef_pins]] \
  [llength $top_lef_pins]
note "opu_top LEF pin shapes" [lsort -stride 2 $layers]
judge "opu_top LEF supply pins" "[join $supplies {, }] shapes" [expr {[llength $supplies] == 2}]

# The LEF cannot draw the L, so integration reads the notch from the
# obstructions. The notch is the north-east quarter of the bounding box
# (specification, outline), where the core's register file sits: no
# obstruction or pin shape may reach into it.
set notch_x [expr {[$top_master getWidth] / 2}]
set notch_y [expr {[$top_master getHeight] / 2}]
proc in_notch {box} {
  global notch_x notch_y
  expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}
}
set obstructed 0.0
set notch_shapes {}
foreach box [$top_master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[in_notch $box]} { lappend notch_shapes "$layer obstruction" }
  if {$layer ne "M9"} continue
  set obstructed [expr {$obstructed + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
foreach mterm [$top_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[in_notch $box]} { lappend notch_shapes "[$mterm getName] pin" }
    }
  }
}
judge "opu_top LEF notch" "[llength $notch_shapes] shapes in the north-east quarter [lrange $notch_shapes 0 1]" \
  [expr {![llength $notch_shapes]}]
note "opu_top LEF M9 obstruction" [format "%.1f%% of the bounding box" [expr {100.0 * $obstructed / ($width * $height)}]]

set top_ports [lsort [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]
set mismatch [difference [mterm_names $top_master 1] $top_ports]
judge "opu_top LEF against netlist" [expr {$mismatch eq "" ? "pins match the ports" : $mismatch}] \
  [expr {$mismatch eq ""}]

foreach corner {slow typical fast} {
  set before [get_libs *]
  # Read into a timing corner only because the session has several; the
  # cell is inspected, never instantiated
  read_view "opu_top Liberty $corner" { read_liberty -corner [lindex $corners 0] $handoff/opu_top/opu_top_$corner.lib }
  set library [lmap lib [get_libs *] {expr {$lib in $before ? [continue] : $lib}}]
  set cell [expr {[llength $library] == 1 ? [$library find_liberty_cell opu_top] : "NULL"}]
  if {$cell eq "NULL"} {
    judge "opu_top Liberty $corner" "no cell opu_top" 0
    continue
  }

  set pins [liberty_ports $cell]
  set mismatch [difference $top_lef_pins $pins]
  judge "opu_top Liberty $corner pins" [expr {$mismatch eq "" ? "[llength $pins], as the LEF" : "LEF against Liberty: $mismatch"}] \
    [expr {$mismatch eq ""}]

  set roles [dict create]
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    lappend timed [[$arcs to] name]
    if {[$arcs from] ne "NULL"} { lappend timed [[$arcs from] name] }
  }
  set role_counts [lmap {role count} [lsort -stride 2 $roles] {string cat "$count $role"}]
  note "opu_top Liberty $corner arcs" [join $role_counts ", "]

  # Ports with no arc at all are untimed in a chip run
  set untimed_ports {}
  foreach name $pins {
    if {$name ni $timed} { lappend untimed_ports $name }
  }
  note "opu_top Liberty $corner untimed pins" "[llength $untimed_ports] ([lrange $untimed_ports 0 5])"
}

write_report
if {$failed} { exit 1 }
