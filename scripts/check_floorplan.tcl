# Floorplan and scan check

source flow/config.tcl
source flow/setup.tcl

set design $::env(CHECK_DESIGN)
set floorplan_report $::env(CHECK_REPORT)
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Load the design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
if {[string match *.def $design]} {
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $design"

# Outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
  fail [format "core aspect %.3f, target %.3f" $aspect $core_aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
}

set macro_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # Skip fill cells, which take only the space that nothing else uses
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set total_area [expr {$total_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
if {![file exists $floorplan_report]} {
  fail "no floorplan report $floorplan_report"
} else {
  set handle [open $floorplan_report]
  set report [read $handle]
  close $handle
  if {![regexp {cell_area_um2 ([0-9.]+)} $report -> synth_cell_area]} {
    fail "no cell area in $floorplan_report"
  } else {
    set utilization [expr {($synth_cell_area + $macro_area) / $core_area}]
    set message [format "utilization %.1f%% (synthesized cells %.1f um2, macros %.1f um2), target %.1f%%" \
      [expr {100 * $utilization}] $synth_cell_area $macro_area [expr {100 * $core_utilization}]]
    if {[llength $core_size] == 0 && abs($utilization - $core_utilization) > 0.005} {
      fail $message
    } else {
      pass $message
    }
  }
}
set placed [expr {$total_area / $core_area}]
if {$placed > $max_placed_utilization} {
  fail [format "placed utilization %.1f%%, limit %.1f%%" [expr {100 * $placed}] [expr {100 * $max_placed_utilization}]]
} else {
  pass [format "placed utilization %.1f%% of the core" [expr {100 * $placed}]]
}

# Macros: where they stand, how they face, and their channels
proc find_macros {group} {
  set master [lindex $group 0]
  set found {}
  foreach pattern [lrange $group 1 end] {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      fail "$master $pattern matches [llength $matches] macros"
    } else {
      lappend found [lindex $matches 0]
    }
  }
  return $found
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set tolerance 0.1
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set middle [expr {($core_x0 + $core_x1) / 2}]

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name faces $orient, only R0 and MY keep its pins on a vertical edge"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
}

# Clear pin channels: the pin edge of each macro faces at least the channel width
foreach inst $macros {
  set box [$inst getBBox]
  set pins_west [expr {[$inst getOrient] eq "R0"}]
  set edge [um [expr {$pins_west ? [$box xMin] : [$box xMax]}]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set clear [expr {$pins_west ? $edge - $core_x0 : $core_x1 - $edge}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[um [$other_box yMax]] <= $y0 || [um [$other_box yMin]] >= $y1} continue
    if {$pins_west && [um [$other_box xMax]] <= $edge + $tolerance} {
      set clear [expr {min($clear, $edge - [um [$other_box xMax]])}]
    }
    if {!$pins_west && [um [$other_box xMin]] >= $edge - $tolerance} {
      set clear [expr {min($clear, [um [$other_box xMin]] - $edge)}]
    }
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  if {$clear < $min_pin_channel && $clear > $tolerance} {
    fail [format "%s has a %.2f um pin channel, minimum %.1f" [$inst getName] $clear $min_pin_channel]
  }
  if {$clear <= $tolerance} {
    fail [format "%s has its pins against the core edge" [$inst getName]]
  }
}

proc check_group {label group edge half orients} {
  global core_x0 core_x1 core_y0 core_y1 middle row_height failures
  set before $failures
  set insts [find_macros $group]
  set index 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set name [$inst getName]
    set against [dict get [dict create \
      north [expr {abs($y1 - $core_y1)}] south [expr {abs($y0 - $core_y0)}] \
      east [expr {abs($x1 - $core_x1)}] west [expr {abs($x0 - $core_x0)}]] $edge]
    if {$against >= $row_height} {
      fail [format "%s stands %.2f um off the %s edge" $name $against $edge]
    }
    set center [expr {($x0 + $x1) / 2}]
    if {$half eq "west" && $center > $middle || $half eq "east" && $center < $middle} {
      fail "$name is not in the $half half"
    }
    set expected [lindex $orients [expr {$index % [llength $orients]}]]
    if {[$inst getOrient] ne $expected} {
      fail "$name faces [$inst getOrient], expected $expected"
    }
    incr index
  }
  if {$failures == $before} {
    pass "$label: [llength $insts] macros on the $edge edge, facing [join $orients /]"
  }
}

check_group "window banks" $window_banks north west {MY R0}
check_group "CDF banks" $cdf_banks east any {R0}
check_group "above-row banks" $above_banks south east {R0}

# Halos and channel blockages
set halo_violations 0
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  lappend halos [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr halo_violations
      if {$halo_violations <= 5} {
        fail "[$inst getName] lies in a macro halo"
      }
    }
  }
}
if {$halo_violations == 0} {
  pass "no cell in a [format %.1f $macro_halo] um macro halo"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set expected_channels [expr {([llength $window_banks] - 1) / 2 + ([llength $above_banks] - 1) + 1}]
if {$soft < $expected_channels} {
  fail "$soft soft blockages, expected one in each of $expected_channels channels"
} else {
  pass "$soft soft blockages in the channels"
}

# Pins on their edges, on routing layers only
set wrong_edge 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $max_routing_layer} {
          fail "supply pin $name on [[$box getTechLayer] getName], not $max_routing_layer"
        }
      }
    }
    continue
  }
  set edge ""
  foreach {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $edge eq ""} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail "port $name has no edge in the settings"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr unplaced
    fail "port $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
        fail "port $name on $layer, above $max_routing_layer"
      }
      set on [dict create \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $edge]} {
        incr wrong_edge
        fail "port $name is not on the $edge edge"
      }
    }
  }
}
if {$wrong_edge == 0 && $unplaced == 0} {
  pass "every signal port on its edge"
}

# Supply wiring on M7 at most, M7 straps as the supply pins
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} continue
      dict set supply_layers [$layer getName] 1
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has wiring on [$layer getName]"
      }
    }
  }
}
if {$max_routing_layer ne "M7" || $min_routing_layer ni {M1 M2}} {
  fail "flow routes $min_routing_layer to $max_routing_layer, the floorplan allows M1 to M7"
} else {
  pass "routing layers $min_routing_layer to $max_routing_layer, supply on [join [lsort [dict keys $supply_layers]] {, }]"
}

# Scan chains, once the flops are scan flops
set scan_masters [dict values $scan_flop_map]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
# Next scan stage from a net, through buffers, the HB hold buffers that hold
# repair puts on scan paths, and lockup latches
proc next_stage {net chain} {
  set nets [list $net]
  for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {"scan_out\[$chain\]" in [lmap port [$net getBTerms] {$port getName}]} {
        return [list port ""]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[string match BUF* $master] || [string match HB* $master] || ([string match DLL* $master] && $pin eq "D")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list none ""]
}

if {$scan_flops == 0} {
  puts "check_floorplan: no scan flops yet, chains not judged"
} else {
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {1} {
      lassign [next_stage $net $chain] kind inst
      if {$kind ne "flop"} break
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > 100000} {
        set kind none
        break
      }
    }
    if {$kind ne "port"} {
      fail "scan chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    if {[string match $sync_first_stage_pattern $last]} {
      fail "scan chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set chained [tcl::mathop::+ {*}$lengths]
  if {[llength $lengths] != $scan_chains} {
    fail "[llength $lengths] scan chains, expected $scan_chains"
  } elseif {$longest - $shortest > 1} {
    fail "scan chains hold $shortest to $longest flops, more than one apart"
  } elseif {$chained != $scan_flops} {
    fail "scan chains hold $chained of $scan_flops scan flops"
  } else {
    pass "$scan_chains scan chains of $shortest to $longest flops, $chained scan flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
