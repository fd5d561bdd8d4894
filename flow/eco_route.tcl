# Route the repaired design again
#
# Both ECO stages leave the nets that they changed without wires. A detailed
# route that keeps the other wires failed on run 16's database in a session
# of its own: it found no access point on a scan enable pin that no repair
# had touched (DRT-1231), and after the functional repair it stopped on
# 1,352 untouched nets whose wires it could not connect. So every signal
# wire is taken off, and the design is routed again from a new global route,
# as the route stages do, in two sessions: ECO_ROUTE_STEP=global, then
# ECO_ROUTE_STEP=detail.

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir eco_route]

if {$::env(ECO_ROUTE_STEP) eq "global"} {
  load_stage eco_shift
  set block [ord::get_db_block]

  # Route the whole design again from a new global route, which reports the
  # overflow before the detailed route starts. Run 17 did so and converged to
  # one violation. Run 20 kept the ECO's incremental guides instead and stood
  # at 13,066 violations after seven iterations, and a new global route of
  # the same database left 2,890 overflows where the ECO's hold buffers sit.
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco_route: took the wires off $removed nets"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  pin_access
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $out_dir/congestion.rpt -verbose
  global_connect
  write_db $out_dir/guided.odb
  puts "eco_route: wrote $out_dir/guided.odb"
} else {
  read_platform
  read_db $out_dir/guided.odb
  set_thread_count $num_cores
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  detailed_route -droute_end_iter $eco_droute_end_iteration -output_drc $out_dir/route_drc.rpt \
    -drc_report_iter_step 1 -verbose 1
  global_connect
  write_db $out_dir/eco_route.odb
  puts "eco_route: wrote $out_dir/eco_route.odb"
}
