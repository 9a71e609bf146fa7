# ======================================================================
# ir_top.tcl
# Static IR drop of the top, fed at the bumps
# ======================================================================

# Run as: DATABASE=... BUMPS=... TILE_POWER=... REPORT=... [NETS="VDD VSS"]
#         openroad -exit scripts/ir_top.tcl
# BUMPS is the folder that scripts/bumps.py wrote. TILE_POWER is the
# tile's sign-off report (report.json), whose power comes from the
# workload, or else the figure of scripts/tile_power.tcl at the tool's
# default activity.

source scripts/kit_liberty.tcl

set database $::env(DATABASE)
set bumps    $::env(BUMPS)
set nets     [expr {[info exists ::env(NETS)] ? $::env(NETS) : {VDD VSS}}]
foreach path [list $database $::env(TILE_POWER) {*}[lmap net $nets {string cat $bumps/$net.vsrc}]] {
  if {![file exists $path]} { error "$path not found" }
}

# Locked figures: the top's share of the drop and the SRAM's power
set limits [exec cat signoff/opu_top.limits.toml]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct] ||
    ![regexp -line {^macro_mw\.fakeram7_128x64\s*=\s*([0-9.]+)} $limits -> sram_mw]} {
  error "ir_drop_pct or macro_mw.fakeram7_128x64 not found in signoff/opu_top.limits.toml"
}

# Tile power
if {[file extension $::env(TILE_POWER)] eq ".json"} {
  set tile_pattern {"power_mw":\s*([0-9.eE+-]+)}
  set tile_activity "workload, tile sign-off"
} else {
  set tile_pattern {(?n)^tile_power_mw\s+([0-9.]+)}
  set tile_activity "default activity"
}
if {![regexp $tile_pattern [exec cat $::env(TILE_POWER)] -> tile_mw] || !($tile_mw > 0)} {
  error "no tile power in $::env(TILE_POWER)"
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------
read_kit_liberty typical
read_liberty $kit_lib_dir/fakeram7_128x64.lib
read_liberty build/flow/opu_tile/abstract/opu_tile_typical.lib
read_db $database
read_sdc constraints/opu_top_func.sdc

source $kit_dir/setRC.tcl
estimate_parasitics -placement

# Grid resistance
# The solver takes a layer's sheet resistance from its wire resistance
# per um at minimum width, or else from the database. The platform has
# none for M8 and M9 (PSM-0021), so both get M7's sheet resistance in the
# database, as sign-off gives them.
set tech [ord::get_db_tech]
if {![regexp -line {^set_layer_rc -layer M7 -resistance (\S+)} [exec cat $kit_dir/setRC.tcl] -> m7_kohm_um]} {
  error "no M7 resistance in $kit_dir/setRC.tcl"
}
set m7_width [expr {double([[$tech findLayer M7] getWidth]) / [$tech getDbUnitsPerMicron]}]
set sheet_ohms [expr {$m7_kohm_um * 1e3 * $m7_width}]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet_ohms
}

# ----------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------
# The tool adds a power set here to the instance's own Liberty power, as
# sign-off does with its macro figure. Each SRAM thus counts its Liberty
# power and its locked figure, and each tile the figure of TILE_POWER,
# because its timing view carries no power.
set added  [dict create fakeram7_128x64 $sram_mw opu_tile $tile_mw]
set counts [dict create fakeram7_128x64 0 opu_tile 0]
set added_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $added $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $added $master] * 1e-3}]
  set added_mw [expr {$added_mw + [dict get $added $master]}]
  dict incr counts $master
}
if {[dict get $counts fakeram7_128x64] != 8 || [dict get $counts opu_tile] != 16} {
  error "expected 8 SRAMs and 16 tiles, found $counts"
}
set liberty_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------
set report_path $::env(REPORT)
file mkdir [file dirname $report_path]
set rows {}
set failed 0
foreach net $nets {
  set voltages [file rootname $report_path]_$net.csv
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $bumps/$net.vsrc -voltage_file $voltages \
    -error_file [file rootname $report_path]_$net.markers
  set log [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop: *([-0-9.e+]+) V} $log -> drop] ||
      ![regexp {Percentage drop *: *([-0-9.e+]+) %} $log -> percent]} {
    error "no IR report for $net"
  }

  # Worst instance pin, the lowest supply or the highest ground
  set worst ""
  set sign [expr {$net eq "VSS" ? 1 : -1}]
  foreach line [lrange [split [string trim [exec cat $voltages]] "\n"] 1 end] {
    lassign [split $line ,] inst term layer x y volts
    if {$worst eq "" || $sign * $volts > $sign * [lindex $worst 3]} {
      set worst [list [string map {\\ {}} $inst] $x $y $volts]
    }
  }
  if {$worst eq ""} { error "no instance voltages for $net" }

  set verdict [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  lappend rows [format "%-6s %10.2f %9.2f%% %9.2f%%   %-6s %s at (%.1f, %.1f)" $net [expr {$drop * 1e3}] \
    $percent $limit_pct $verdict [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
}

set report [open $report_path w]
puts $report "database        $database"
puts $report "bumps           $bumps"
puts $report [format "liberty power   %.2f mW (typical corner, default activity)" $liberty_mw]
puts $report [format "added power     %.2f mW (8 SRAMs at %.2f mW, 16 tiles at %.2f mW, %s)" \
  $added_mw $sram_mw $tile_mw $tile_activity]
puts $report [format "M8, M9 sheet    %.3f ohm/sq (M7)" $sheet_ohms]
puts $report [format "total power     %.2f mW" [expr {$liberty_mw + $added_mw}]]
puts $report [format "%-6s %10s %10s %10s   %-6s %s" net drop_mv drop limit result "worst pin"]
foreach row $rows { puts $report $row }
puts $report "IR drop of the top: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $report_path]
if {$failed} { exit 1 }
