# Last repair on the routed design
#
# The repair reads the main route's extracted wires, and the stage then
# routes the whole design again on the global routes that the database
# keeps, so that the wires, and the clock arrivals with them, stay close to
# what the repair saw. Each step runs in a session of its own:
# ECO_FINAL_STEP=extract_func extracts the main route's database, func
# repairs slew, setup and hold in func on that extraction, extract_shift
# extracts the repaired database, shift repairs hold in shift on it, and
# route routes.
#
# Extraction runs in a session of its own because it rewrites the wires that
# it reads, so that the repaired databases keep the wires as routed. A route
# that kept the untouched wires of a database written after extraction had
# 3.85 million violations in the first third of its first iteration, where
# the main route's database as routed gave 333.

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir eco_final]

# Read the database that a step of the given mode works on
proc read_mode_db {mode} {
  global out_dir num_cores rc_tcl slvt_lef
  if {$mode eq "func"} {
    load_stage route
  } else {
    read_platform
    read_db $out_dir/repaired_func.odb
    if {[[ord::get_db] findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
      read_lef -library $slvt_lef
    }
    set_thread_count $num_cores
    source $rc_tcl
  }
}

set step $::env(ECO_FINAL_STEP)
if {$step in {extract_func extract_shift}} {
  set mode [string range $step 8 end]
  read_mode_db $mode
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/extracted_$mode.spef
  puts "eco_final: $step, wrote $out_dir/extracted_$mode.spef"
} elseif {$step in {func shift}} {
  read_mode_db $step
  set block [ord::get_db_block]
  set ::clock_tree_built 1

  # Constraints of the mode
  source constraints/$step.sdc
  set_dont_use $repair_dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

  # Time the routed wires in each corner from the extraction step's SPEF,
  # read for each corner
  read_spef -corner slow $out_dir/extracted_$step.spef
  read_spef -corner fast $out_dir/extracted_$step.spef
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1

  # Note each cell's width and each net's pins
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set routed_widths [dict create]
  foreach inst [$block getInsts] {
    dict set routed_widths [$inst getName] [[$inst getMaster] getWidth]
  }
  set routed_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set routed_pins [$net getName] [net_pins $net]
    }
  }

  # Repair slew, setup and hold inside an incremental global route, in the
  # ECO's order. A net that a later step changes has no global route to
  # estimate from, and setup repair stopped on one (RSZ-0074) when it ran
  # after hold repair or without the slew repair ahead of it.
  global_route -start_incremental
  if {$step eq "func"} {
    source flow/port_clocks.tcl
    delay_early_port_registers clk $port_clock_window $port_clock_buffers $port_clock_rounds {}
    advance_late_port_registers clk $port_clock_window
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 0 -cap_margin 0
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_repair_passes
  }
  set hold_margin_of_step [expr {$step eq "func" ? $eco_final_hold_margin : $eco_final_shift_hold_margin}]
  # Hold repair with the HB hold buffers first, then, for the endpoints
  # where their delay would break setup, with the repair settings' buffers.
  # With the HB cells alone, run 31's functional step found 2,105 endpoints
  # under the margin and left -22.4 ps of hold (RSZ-0064).
  unset_dont_use [get_lib_cells $eco_final_hold_cells]
  repair_timing -hold -hold_margin $hold_margin_of_step -max_buffer_percent $eco_hold_buffer_percent
  set_dont_use [get_lib_cells $eco_final_hold_cells]
  repair_timing -hold -hold_margin $hold_margin_of_step -max_buffer_percent $eco_hold_buffer_percent
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1

  # Legalize the new and resized cells, holding every other cell in place
  set moved {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_widths $name] || [dict get $routed_widths $name] != [[$inst getMaster] getWidth]} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement -max_displacement $legalize_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco_final: $step, [llength $moved] cells added or resized"

  # Take the wires off every net whose pins changed or moved
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_final: $step, [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion.rpt
  global_connect
  write_db $out_dir/repaired_$step.odb
  puts "eco_final: $step, wrote $out_dir/repaired_$step.odb"
} elseif {$step eq "route"} {
  read_platform
  read_db $out_dir/repaired_shift.odb
  set_thread_count $num_cores

  # Take every signal wire off and route on the global routes kept in the
  # database. A route of the changed nets alone that kept every other wire
  # (run 27, commit cec3f84) stopped on a pin with no access point
  # (DRT-1231) in its first and third iterations, a new untouched pin each
  # time the pin before had its wires taken off, and a route started again
  # from its saved database repaired none of the violations among kept wires.
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco_final: took the wires off $removed nets"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  detailed_route -droute_end_iter $eco_droute_end_iteration -output_drc $out_dir/route_drc.rpt \
    -drc_report_iter_step 1 -verbose 1
  global_connect
  write_db $out_dir/eco_final.odb
  puts "eco_final: wrote $out_dir/eco_final.odb"
} else {
  error "eco_final: unknown step $step"
}
