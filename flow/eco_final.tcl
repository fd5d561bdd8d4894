# Last repair on the routed design
#
# The repair reads the main route's extracted wires, and the stage then
# routes the nets that the repair changed and keeps every other wire, so
# that the wires, and the clock arrivals with them, stay what the repair saw.
# Each step runs in a session of its own: ECO_FINAL_STEP=extract_func
# extracts the main route's database, func repairs slew, setup and hold in
# func on that extraction, extract_shift extracts the repaired database,
# shift repairs hold in shift on it, and route routes.
#
# Extraction runs in a session of its own because it rewrites the wires that
# it reads (it drops the router's patches): a database written after it gave
# the kept-wire route 3.85 million violations in the first third of its
# first iteration, where the main route's database as routed gave 333.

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
  # The wrapper (flow/eco_final_route.sh) names the database to route, the
  # list of pins and nets whose wires come off, the last iteration and the
  # database to write; by default the shift step's database is routed to
  # the stage's result.
  proc route_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }
  set route_db [route_setting ECO_FINAL_ROUTE_DB $out_dir/repaired_shift.odb]
  set strip_file [route_setting ECO_FINAL_ROUTE_STRIP $out_dir/route_strip.txt]
  set route_end_iteration [route_setting ECO_FINAL_ROUTE_END_ITER $eco_droute_end_iteration]
  set route_out [route_setting ECO_FINAL_ROUTE_OUT $out_dir/eco_final.odb]
  read_platform
  read_db $route_db
  set_thread_count $num_cores
  set block [ord::get_db_block]

  # Route the nets that the repair steps changed and keep every other wire.
  # The repair steps took the wires off those nets and routed them globally.
  # A route that stops on a pin with no access point (DRT-1231) or on a kept
  # wire that it cannot connect names the pin or net; the wrapper lists it
  # and starts again, and this step then takes that net's wires off as well.
  set stripped 0
  if {[file exists $strip_file]} {
    set f [open $strip_file]
    set names [split [string trim [read $f]] "\n"]
    close $f
    foreach name $names {
      if {$name eq ""} continue
      set net NULL
      if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
        foreach candidate [list $inst_name [string map {\\ ""} $inst_name]] {
          set inst [$block findInst $candidate]
          if {$inst ne "NULL"} {
            set iterm [$inst findITerm $term_name]
            if {$iterm ne "NULL"} {
              set net [$iterm getNet]
            }
            break
          }
        }
      } else {
        foreach candidate [list $name [string map {\\ ""} $name]] {
          set net [$block findNet $candidate]
          if {$net ne "NULL"} break
        }
      }
      if {$net eq "NULL"} {
        error "eco_final: no net found for $name in $strip_file"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
      }
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco_final: routing [file tail $route_db] to iteration $route_end_iteration, took the wires off $stripped more nets, $unrouted nets to route"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  detailed_route -droute_end_iter $route_end_iteration -output_drc $out_dir/route_drc.rpt \
    -drc_report_iter_step 1 -verbose 1
  global_connect
  write_db $route_out
  puts "eco_final: wrote $route_out"
} else {
  error "eco_final: unknown step $step"
}
