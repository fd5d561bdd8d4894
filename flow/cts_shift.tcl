# Shift-mode hold repair

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir cts_shift]
load_stage cts
set ::clock_tree_built 1

# Shift constraints
source constraints/shift.sdc
set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Keep each chain's hops under one leaf clock buffer where the chain allows
source flow/scan_order.tcl
order_scan_hops $scan_chains $sync_pattern
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair hold in shift. The functional hold was repaired with the tree, but
# shift times the scan ports and the ring ports against the tester's clocks,
# and each scan hop between gated branches again.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
estimate_parasitics -placement
global_connect
write_db $out_dir/cts_shift.odb

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.rpt
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "cts_shift: wrote $out_dir/cts_shift.odb"
