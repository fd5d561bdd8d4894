# Shift-mode timing coverage

source flow/config.tcl
source flow/setup.tcl
set stage $::env(SHIFT_STAGE)
set sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set report_file $::env(SHIFT_REPORT)
load_stage $stage
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "shift_timing: FAIL $message"
  incr failures
}

# Constraints and wires. A routed stage is timed on its extraction with the
# propagated tree, a placed one on placement estimates.
set spef_file $build_dir/$stage/$stage.spef
if {[file exists $spef_file]} {
  set ::clock_tree_built 1
  source $sdc_file
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
} else {
  source $sdc_file
  estimate_parasitics -placement
}
puts "shift_timing: $stage timed with $sdc_file"

# Collect the registers behind each clock gate, through the tree's buffers
# and inverters
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[clock_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $inst
    }
  }
  return $loads
}

set gated [dict create]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  foreach load [clock_loads $net] {
    dict set gated [$load getName] 1
  }
}

# A scan input with a finite hold slack is timed in shift
proc timed {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

set flops 0
set timed_flops 0
set gated_flops 0
set timed_gated_flops 0
set untimed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set behind_gate [dict exists $gated $name]
  incr flops
  incr gated_flops $behind_gate
  if {[timed [get_pins $name/SI]]} {
    incr timed_flops
    incr timed_gated_flops $behind_gate
  } elseif {[llength $untimed] < 5} {
    lappend untimed $name
  }
}
puts "shift_timing: $timed_flops of $flops scan flops timed for hold at SI, $timed_gated_flops of $gated_flops behind the $gates clock gates"
if {$flops == 0} {
  fail "no scan flops in $stage"
}
if {$gated_flops == 0} {
  fail "no scan flop found behind a clock gate"
}
if {$timed_flops < $flops} {
  fail "[expr {$flops - $timed_flops}] scan flops untimed in shift, first: [join $untimed {, }]"
}

# Time each lockup latch's hop both ways
set latches [get_cells -quiet scan_lockup_*]
if {[llength $latches] == 0} {
  fail "no lockup latch in $stage"
}
foreach latch $latches {
  set name [get_full_name $latch]
  set next_si [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/Q]] -filter "direction == input"]
  foreach {label pin} [list "into $name" [get_pins $name/D] "out of $name" $next_si] {
    if {[llength $pin] == 0 || ![timed $pin]} {
      fail "the hop $label is untimed for hold"
    } else {
      puts "shift_timing: the hop $label has [format %.1f [get_property $pin slack_min]] ps of hold slack"
    }
  }
}

# Paths for the record: a gated scan flop and each lockup latch
set sample {}
foreach name [dict keys $gated] {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set sample $name
    break
  }
}
sta::redirect_file_begin $report_file
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1
if {$sample ne ""} {
  report_checks -path_delay min -to [get_pins $sample/SI] -format full_clock_expanded -digits 1
}
foreach latch $latches {
  report_checks -path_delay min -to [get_pins [get_full_name $latch]/D] -format full_clock_expanded -digits 1
  report_checks -path_delay min -through [get_pins [get_full_name $latch]/Q] -format full_clock_expanded -digits 1
}
sta::redirect_file_end
sta::redirect_string_begin
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
  puts "shift_timing: $line"
}

if {$failures} {
  puts "shift_timing: $stage: $failures failures"
  exit 1
}
puts "shift_timing: $stage: every scan flop and lockup hop timed in shift"
