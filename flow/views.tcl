# Hand-off views

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir views]
set view $::env(VIEW)

# Liberty models of one corner, late and early
if {[regexp {^(slow|fast)(_early)?$} $view -> corner early]} {
  # Read one corner alone. With both loaded, the fast view takes the slow
  # clock-to-output and hides hold misses at the top.
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $slvt_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  set libs [concat $cell_libs($corner) $slvt_libs($corner)]

  # write_timing_model writes only the late clock-to-output. The min analysis
  # takes each cell pin at the low end of its capacitance range, which makes
  # a port's early arrival up to 23 ps sooner at nominal delay, so the early
  # model is written from copies of the libraries whose ranges end there.
  if {$early ne ""} {
    file mkdir $out_dir/early_libs
    set copies {}
    foreach lib $libs {
      set copy $out_dir/early_libs/[file tail [regsub {\.gz$} $lib ""]]
      exec sh -c {zcat -f "$1" | sed -E 's/(capacitance_range \()([^,]*), *[^)]*\)/\1\2, \2)/' > "$2"} sh $lib $copy
      lappend copies $copy
    }
    set libs $copies
  }
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
  read_db $build_dir/final/final.odb
  set_thread_count $num_cores

  # The port driving cells stay out of the model, since the top adds its own
  # drivers and write_timing_model would count them into every arc
  set ::clock_tree_built 1
  set ::timing_model_view 1
  read_constraints
  read_spef $build_dir/final/final.spef

  # Write each output's arrival at the SDC's port load, at nominal delay.
  # This must come before the model, since write_timing_model leaves the
  # port loads out of the arrivals that follow it.
  unset_timing_derate
  suppress_message STA 1010
  set arrivals [open $out_dir/denim_sci_${view}_arrivals.txt w]
  foreach port [get_ports -filter "direction == output" *] {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay max] {
        puts $arrivals "[get_name $port] $edge [sta::time_sta_ui [$path_end data_arrival_time]] $load"
      }
    }
  }
  close $arrivals
  write_timing_model -library_name denim_sci_$view -cell_name $design_top $out_dir/denim_sci_${view}_tool.lib

  # Shift the arcs to those arrivals. An early model keeps the late model's
  # input checks and takes only its output arcs from this session.
  set model_args [list $out_dir/denim_sci_${view}_tool.lib $out_dir/denim_sci_${view}_arrivals.txt $out_dir/denim_sci_$view.lib]
  if {$early ne ""} {
    lappend model_args --late $out_dir/denim_sci_$corner.lib --library denim_sci_$view
  }
  puts [exec python3 flow/timing_model.py {*}$model_args]
  file delete $out_dir/denim_sci_${view}_tool.lib
  puts "views: wrote $out_dir/denim_sci_$view.lib"
}

# Constraints of one mode, with the port budgets' reference register written
# out by name, so that the file reads without the sign-off installation
if {$view in {func shift}} {
  read_platform
  read_db $build_dir/final/final.odb
  set_thread_count $num_cores
  read_spef -corner slow $build_dir/final/final.spef
  read_spef -corner fast $build_dir/final/final.spef
  set ::clock_tree_built 1
  source constraints/$view.sdc
  write_sdc -no_timestamp $out_dir/denim_sci_$view.sdc
  puts "views: wrote $out_dir/denim_sci_$view.sdc"
}

# Abstract with the routing layers closed except at the pins
if {$view eq "abstract"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $slvt_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_db $build_dir/final/final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/denim_sci_closed.lef
  puts [exec python3 flow/abstract_pins.py $tech_lef $out_dir/denim_sci_closed.lef $out_dir/denim_sci.lef]
  file delete $out_dir/denim_sci_closed.lef
  puts "views: wrote $out_dir/denim_sci.lef"
}
