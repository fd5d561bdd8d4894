# Last violations of the last route, repaired on the routed database
#
# Reads the last route's database and its final violation report, takes the
# wires off every signal net that the report names, keeps every other wire,
# and runs the detailed router again. A route that keeps wires can stop on a
# pin without an access point (DRT-1231) on a net that it did not touch;
# the make target then starts the step again, and each start also takes the
# wires off the nets of the pins that the earlier starts stopped on. With no
# violation in the report, the step writes the database unchanged. The make
# target takes the step's exit status and the written database as its
# verdict, so the script ends without a top-level return, which OpenROAD
# counts as an error.

source flow/config.tcl
source flow/setup.tcl
set out_dir [stage_dir eco_clean]
load_stage eco_final
set block [ord::get_db_block]

# Nets that the last route's report names
set report $build_dir/eco_final/route_drc.rpt
if {![file exists $report]} {
  error "eco_clean: $report is missing"
}
set names [dict create]
set violations 0
set spots {}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set names $name 1
      }
    }
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend spots [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
}
close $handle
if {[llength $spots] != $violations} {
  error "eco_clean: $violations violations in $report but [llength $spots] boxes"
}
puts "eco_clean: the last route left $violations violations on [dict size $names] nets"

# Route again the nets that the report names, with every other wire kept
proc route_again {names spots} {
  global out_dir block eco_clean_reach eco_clean_end_iteration
  global min_routing_layer max_routing_layer min_clock_routing_layer

  # Nets of the pins that earlier starts stopped on
  set stops 0
  foreach log [glob -nocomplain $out_dir/start*.log] {
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "eco_clean: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco_clean: no net on pin $pin"
        }
        dict set names [[$iterm getNet] getName] 1
        incr stops
      }
    }
    close $handle
}
puts "eco_clean: $stops pins without access point in earlier starts"

# With eco_clean_reach over 0, take the wires off every net of the cells
# within that many um of a violation as well, so that the router may move
# every wire around it. No cell moves: cells moved beside a violation (run
# 32) landed on kept wires and gave the route 3,204 violations in its first
# iteration, where it had 440 without the move.
set dbu [$block getDefUnits]
set reach [expr {round($eco_clean_reach * $dbu)}]
set beside [dict create]
foreach spot [expr {$reach > 0 ? $spots : {}}] {
  lassign $spot x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    if {[[$inst getMaster] isBlock]} continue
    dict set beside [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
}
puts "eco_clean: [dict size $beside] cells beside the violations"

set taken 0
dict for {name unused} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_clean: net $name of the report is not in the database"
  }
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "eco_clean: took the wires off $taken nets"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -droute_end_iter $eco_clean_end_iteration -output_drc $out_dir/route_drc.rpt \
  -drc_report_iter_step 1 -verbose 1
global_connect
}

if {$violations == 0} {
  puts "eco_clean: no violation to route again"
} else {
  route_again $names $spots
}
write_db $out_dir/eco_clean.odb
puts "eco_clean: wrote $out_dir/eco_clean.odb"
