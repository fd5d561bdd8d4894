# Scan hops grouped by leaf clock net
#
# The scan stage orders each chain by location before the tree exists, so
# consecutive registers of a chain often hang on different leaf buffers. A
# hop between leaves shares less of the tree, the 5% derating of the
# branches that it does not share comes off its hold slack, and shift-mode
# hold repair then puts buffers on the hop. With the tree built,
# order_scan_hops re-threads each run of freely movable registers of a chain
# so that the registers of one leaf net follow each other, the leaf nets in
# the order in which the run first reaches them, and the registers of each
# leaf in their stitched order. A chain's first and last registers, its
# lockup latches and the stages of each synchronizer keep their places, so
# chain lengths, chain ends and clock domain changes stay as the scan stage
# made them. Buffers, hold buffers and inverters that fed only a rewired
# scan input are removed.

# Scan load of a net: the SI pin or lockup latch D pin that it feeds,
# through buffers, hold buffers and inverters, or a scan_out port.
# Returns {inst pin} or {bterm OUT}, or {} if the net feeds no scan load.
proc scan_order_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
      return [list $inst $pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm OUT]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set load [scan_order_load $out]
        if {[llength $load]} {
          return $load
        }
      }
    }
  }
  return {}
}

# Output net of a chain element: QN of a scan flop, Q of a lockup latch
proc scan_order_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "scan_order: [$inst getName] has no Q or QN"
}

# Hops between different leaf clock nets, and the hops' Manhattan length in
# database units
proc scan_order_measure {elements} {
  set changes 0
  set length 0
  set previous ""
  foreach inst $elements {
    if {$previous ne ""} {
      if {[[[$inst findITerm CLK] getNet] getName] ne [[[$previous findITerm CLK] getNet] getName]} {
        incr changes
      }
      lassign [$previous getLocation] px py
      lassign [$inst getLocation] x y
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous $inst
  }
  return [list $changes $length]
}

proc order_scan_hops {chains sync_pattern} {
  set block [ord::get_db_block]
  set moved 0
  set changed 0
  set old_nets {}
  set changes_before 0
  set changes_after 0
  set length_before 0
  set length_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Trace the chain as stitched
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan_order: no port scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set elements {}
    while {1} {
      set load [scan_order_load $net]
      if {![llength $load]} {
        error "scan_order: chain $chain ends without scan_out after [llength $elements] elements"
      }
      lassign $load inst pin
      if {$pin eq "OUT"} break
      lappend elements $inst
      set net [scan_order_output $inst]
      if {[llength $elements] > 100000} {
        error "scan_order: chain $chain does not end"
      }
    }
    lassign [scan_order_measure $elements] changes length
    incr changes_before $changes
    incr length_before $length

    # Fixed elements: the ends, lockup latches and synchronizer stages
    set count [llength $elements]
    set fixed {}
    set index 0
    foreach inst $elements {
      lappend fixed [expr {$index == 0 || $index == $count - 1
        || ![string match SDF* [[$inst getMaster] getName]] || [string match $sync_pattern [$inst getName]]}]
      incr index
    }

    # Group each run of movable registers by leaf clock net
    set order {}
    set index 0
    while {$index < $count} {
      if {[lindex $fixed $index]} {
        lappend order [lindex $elements $index]
        incr index
        continue
      }
      set groups [dict create]
      while {$index < $count && ![lindex $fixed $index]} {
        set inst [lindex $elements $index]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        incr index
      }
      dict for {leaf members} $groups {
        lappend order {*}$members
      }
    }
    if {[llength $order] != $count} {
      error "scan_order: chain $chain lost registers ([llength $order] of $count)"
    }

    # Rewire each scan input whose launching element changed
    set position [dict create]
    set index 0
    foreach inst $elements {
      dict set position $inst $index
      incr index
    }
    for {set k 1} {$k < $count} {incr k} {
      set inst [lindex $order $k]
      set launch [lindex $order [expr {$k - 1}]]
      if {[lindex $elements [expr {[dict get $position $inst] - 1}]] eq $launch} continue
      set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "SI" : "D"}]
      set iterm [$inst findITerm $pin]
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [scan_order_output $launch]
      incr changed
    }
    foreach inst $order old $elements {
      if {$inst ne $old} {
        incr moved
      }
    }
    lassign [scan_order_measure $order] changes length
    incr changes_after $changes
    incr length_after $length
  }

  # Remove the buffers and inverters that fed only a rewired scan input
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq ""} break
      set master [[$driver getMaster] getName]
      if {!([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])} break
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  set dbu [$block getDefUnits]
  puts "scan_order: $moved registers moved in their chains, $changed scan inputs joined to another register"
  puts "scan_order: hops between leaf clock nets $changes_before before, $changes_after after"
  puts "scan_order: scan hop length [expr {$length_before / $dbu}] um before, [expr {$length_after / $dbu}] um after"
  puts "scan_order: $removed buffers and inverters that fed only a rewired scan input removed"
}
