# ======================================================================
# cts.tcl
# Tile clock tree, balanced, then setup and hold repair
# ======================================================================

source flow/scripts/setup.tcl
open_stage detail_place

# Clock nets are estimated on M5 instead of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# Without sink clustering the tile's register arrivals spread over 54 ps
# at SS, against 88 ps with clusters of 20. The few ungated registers of
# the tile are spread over its length, and their leaf nets, up to 90 um
# long, reached 83 ps of slew at TT, so long clock wires get a buffer.
# With a limit of 60 um three pins still had 61 ps.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -distance_between_buffers 30 \
  -repair_clock_nets \
  -apply_ndr none
repair_clock_nets -max_wire_length 50
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------
# The builder balances gated branches against free ones coarsely, and the
# registers spread over 79 ps at SS on the placed tile. Delay buffers at
# the branch points bring them within about 40 ps, which the top needs,
# since the tile's spread is most of the skew across the hierarchy.
set block    [ord::get_db_block]
set db       [ord::get_db]
set clk_root [[$block findBTerm clk] getNet]
source flow/scripts/clock_balance.tcl
balance 35.0 0.0
detailed_placement
balance [stage_delay] 0.5
detailed_placement

# ----------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------
estimate_parasitics -placement
read_constraints_on_tree

repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_stage cts
sta::redirect_file_begin $build/reports/cts_clocks.rpt
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay min -corner fast -fields {slew cap} -digits 1
sta::redirect_file_end
save_stage cts
