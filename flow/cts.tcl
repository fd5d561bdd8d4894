# Clock tree

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir cts]
load_stage place
read_constraints
set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Buffer the scan enable, which reaches every scan flop and clock gate.
# Repair skips a net under case analysis, so the case is lifted here and set
# again when the constraints are read after the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement -max_displacement $legalize_displacement

# Estimate clock wires on M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees of clk and ring_clk. Each SRAM clock pin sits behind its
# wrapper's access gate, so it hangs on the gated tree like any gated flop.
# Run 20 moved the access gates beside the SRAM clock pins as ICGx4 cells,
# for the 232 to 277 ps of slew that run 17's ICGx1 gave those pins at SS.
# The SRAMs were then clocked up to 55 ps later, the tree stage inserted
# 6,660 hold buffers against 5,308 without the move, and the ECO's route
# did not converge, so the gates stay where placement puts them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
# Give far groups of a long leaf a buffer of their own
source flow/clock_leaves.tcl
split_clock_leaves $clock_leaf_max_span $clock_leaf_group_span $clock_leaf_reach $clock_leaf_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out_dir/latency.rpt
write_db $out_dir/tree.odb

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

# Legalize the tree buffers before repair
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns -max_passes $cts_repair_passes
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
write_db $out_dir/cts.odb

# Report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out_dir/setup_end.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/hold_paths.rpt
report_clock_skew -digits 1 > $out_dir/skew.rpt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "cts: wrote $out_dir/cts.odb"
