# ======================================================================
# abstract_ports.tcl
# Slack at the tiles' ports with the tiles as their Liberty views
# ======================================================================

# Run as: CORNER=slow|fast OUTPUT=FILE sta -exit scripts/abstract_ports.tcl
#
# The top's routed netlist and SPEF with each tile as the Liberty view of
# the corner, as the top's sign-off times it, one corner a session. The
# slack through each tile port is written for scripts/compare_ports.py,
# which sets it against the same ports in the flat timing check.

source scripts/kit_liberty.tcl
source scripts/port_slack.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast}} { error "CORNER must be slow or fast, not $corner" }
set inputs [list build/flow/opu_top/final.v build/flow/opu_top/final.spef \
  build/flow/opu_tile/abstract/opu_tile_$corner.lib $kit_lib_dir/fakeram7_128x64.lib]
set missing [lmap path $inputs {expr {[file exists $path] ? [continue] : $path}}]
if {[llength $missing]} { error "not found: [join $missing {, }]" }

read_kit_liberty $corner
read_liberty $kit_lib_dir/fakeram7_128x64.lib
read_liberty build/flow/opu_tile/abstract/opu_tile_$corner.lib
read_verilog build/flow/opu_top/final.v
link_design opu_top
read_spef build/flow/opu_top/final.spef
set ::clock_tree_built 1
read_sdc constraints/opu_top_func.sdc
set_propagated_clock [all_clocks]

set tile_names [lsort -dictionary [lmap cell [get_cells -filter "ref_name == opu_tile" *] {get_full_name $cell}]]
if {[llength $tile_names] != 16} { error "[llength $tile_names] opu_tile instances, not 16" }
set ports [write_port_slacks $::env(OUTPUT) $tile_names \
  "top with the tiles' $corner Liberty view, top SPEF, mode func"]
puts "abstract ports $corner: $ports ports of [llength $tile_names] tiles written to $::env(OUTPUT)"
