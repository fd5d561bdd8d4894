# Floorplan

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir floorplan]

# Read the netlist
read_platform
read_verilog $build_dir/synth/synth.v
link_design $design_top
set_thread_count $num_cores
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum standard-cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core as a 3:2 rectangle at the target utilization
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $row_height]
  set core_width [snap [expr {$core_height * $core_aspect}] $site_width]
}
set margin [snap $core_margin $row_height]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $make_tracks_tcl

# Find a macro by master and instance-name pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Snap to the site grid, east or west
proc site_east {x} {
  global site_width core_x0
  return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}
proc site_west {x} {
  global site_width core_x0
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}
proc row_south {y} {
  global row_height core_y0
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

# Place a macro. Without -exact, place_macro moves it onto the track grid,
# which keeps its M4 pins on track in either orientation.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] placed_x placed_y
  puts [format "floorplan: %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
}

# Window banks on the north edge, west half: MY and R0 pairs facing across a pin channel
set master [lindex $window_banks 0]
set banks [lmap pattern [lrange $window_banks 1 end] {find_macro $master $pattern}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set y [row_south [expr {$core_y1 - $bank_height}]]
set x $core_x0
set channels {}
foreach {left right} $banks {
  put_macro $left $x $y MY
  set channel_x0 [expr {$x + $bank_width}]
  set x [site_east [expr {$channel_x0 + $window_channel}]]
  put_macro $right $x $y R0
  lappend channels [list $channel_x0 $y $x $core_y1]
  set x [site_east [expr {$x + $bank_width}]]
}

# CDF banks stacked on the east edge from the south-east corner, facing
# west. The above-row banks line up beside them, so no pocket of rows is
# left behind a bank where logic would sit cut off from its unit. The banks
# stand cdf_bank_gap apart: abutted in runs 16 and 17, every M4 wire to
# bank 0's rd_out[0], 0.048 um above its lower edge, broke the spacing to
# bank 1. The gap's rows are blocked.
set master [lindex $cdf_banks 0]
set banks [lmap pattern [lrange $cdf_banks 1 end] {find_macro $master $pattern}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set cdf_x [site_west [expr {$core_x1 - $bank_width}]]
set cdf_y0 $core_y0
set y $cdf_y0
set bank_tops {}
foreach bank [lreverse $banks] {
  put_macro $bank $cdf_x $y R0
  set placed_y [expr {double([lindex [$bank getLocation] 1]) / $dbu}]
  lappend bank_tops [expr {$placed_y + $bank_height}]
  if {[llength $bank_tops] > 1} {
    odb::dbBlockage_create $block [expr {round($cdf_x * $dbu)}] [expr {round([lindex $bank_tops end-1] * $dbu)}] \
      [expr {round($core_x1 * $dbu)}] [expr {round($placed_y * $dbu)}]
  }
  set y [expr {$placed_y + $bank_height + $cdf_bank_gap}]
}
set cdf_y1 [lindex $bank_tops end]
lappend channels [list [expr {$cdf_x - $macro_channel}] $cdf_y0 $cdf_x $cdf_y1]

# Above-row banks on the south edge, east half, facing west with a channel
# each. Every signal of a bank leaves through its own channel, since M2 and
# M4 can't cross the bank to the west, so the channels are wider than the
# others and the group keeps clear of the CDF banks' channel.
set master [lindex $above_banks 0]
set banks [lmap pattern [lrange $above_banks 1 end] {find_macro $master $pattern}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set x [expr {$cdf_x - $macro_channel - $above_channel}]
foreach bank [lreverse $banks] {
  set x [site_west [expr {$x - $bank_width}]]
  put_macro $bank $x $core_y0 R0
  set channel_x1 $x
  set x [site_west [expr {$x - $above_channel}]]
  lappend channels [list $x $core_y0 $channel_x1 [expr {$core_y0 + $bank_height}]]
}
set above_x0 $channel_x1

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep logic out of the pin channels, leaving room for hold buffers
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}

# Rows, taps and end caps
lassign $macro_rows_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pins by interface prefix on their edges
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc edge_span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
set window_y0 [expr {$core_y1 - [lindex [macro_size [find_macro {*}[lrange $window_banks 0 1]]] 1]}]
set pin_regions [list \
  {ibc_* src_*} left [edge_span $pin_corner_avoidance [expr {$window_y0 - $pin_corner_avoidance}]] \
  {ref_*} top [edge_span $pin_corner_avoidance [expr {$die_width / 2}]] \
  {rec_*} top [edge_span [expr {$die_width / 2 + $pin_corner_avoidance}] [expr {$die_width - $pin_corner_avoidance}]] \
  {cdf_*} right [edge_span $cdf_y0 $cdf_y1] \
  {lvl_*} right [edge_span [expr {$cdf_y1 + $pin_corner_avoidance}] [expr {$die_height - $pin_corner_avoidance}]] \
  {ring_* clk rst_n scan_*} bottom [edge_span $pin_corner_avoidance [expr {$above_x0 - $pin_corner_avoidance}]]]
set placed_pins {}
foreach {patterns edge span} $pin_regions {
  set names [ports_matching $patterns]
  puts "floorplan: [llength $names] pins ($patterns) on $edge $span"
  set_io_pin_constraint -pin_names $names -region $edge:$span
  lappend placed_pins {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

# Save
set handle [open $out_dir/floorplan.rpt w]
puts $handle [format "cell_area_um2 %.3f" $cell_area]
puts $handle [format "macro_area_um2 %.3f" $macro_area]
puts $handle [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $handle [format "utilization %.4f" $utilization]
close $handle
write_db $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
