# Detailed route

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir route]
load_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Route on the global guides kept in the database. The markers are written
# after every iteration, so that a route that stops converging can be read
# before it ends.
detailed_route -droute_end_iter $droute_end_iteration -output_drc $out_dir/route_drc.rpt \
  -drc_report_iter_step 1 -verbose 1

global_connect
write_db $out_dir/route.odb
puts "route: wrote $out_dir/route.odb"
