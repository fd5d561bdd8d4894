# Flow checks

source flow/config.tcl
source flow/setup.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
load_stage $stage
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "ci: FAIL $message"
  incr failures
}

# Make every query in the constraints fail loudly when it matches nothing
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [ci_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
source constraints/$mode.sdc
foreach query $empty_queries {
  fail "$mode.sdc: '$query' matches nothing"
}

# Unconstrained endpoints, missing delays, clocks and loops
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  foreach line [lrange [split $setup_report "\n"] 0 19] {
    puts "ci:   $line"
  }
  fail "$mode: check_setup is not clean"
}

# Macros fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name faces [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and the grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
  set pins 0
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    set pins [llength [$bterm getBPins]]
  }
  if {$pins == 0} {
    fail "$net has no block pins"
  }
}

if {$failures} {
  puts "ci: $mode $stage: $failures failures"
  exit 1
}
puts "ci: $mode $stage: constraints, macros and supplies clean"
