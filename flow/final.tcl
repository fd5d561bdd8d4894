# Fill and final views

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir final]
load_stage eco_patch
set block [ord::get_db_block]

# Fill the empty sites
filler_placement $fill_cells
global_connect
check_placement

# Write the database and the layout views before extraction, which drops the
# router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/final.v

# Extract and time at both corners
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
# Extraction alone annotates no wire to either timing corner, so the SPEF is
# read back for each
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out_dir/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out_dir/hold_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "final: wrote $out_dir/final.odb"
