# ============================================================================
# hold_guard.tcl : port nets kept out of hold repair
# ============================================================================
#
# repair_timing -hold pads a path at the first driver along it whose loads
# miss hold, and it buffers all of that driver's missing loads together. On
# an input whose net, or the net of its port buffer, feeds both short paths
# and the port's setup-critical path, the delay then lands in front of both.
# The level's settings name such inputs in hold_guard_ports. Their nets, from
# the port through single-load buffers up to the first fan-out, are set
# dont_touch while hold is repaired, so the delay goes onto the branches that
# miss hold. Setup repair and repair_design still see them.

# The guarded nets of every port in hold_guard_ports
proc hold_guard_nets {} {
  set nets {}
  if {![info exists ::hold_guard_ports]} {
    return $nets
  }
  set block [ord::get_db_block]
  foreach port $::hold_guard_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "hold_guard: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "hold_guard: port $port has no net"
    }
    for {set depth 0} {$depth < 16} {incr depth} {
      lappend nets $net
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set next [$iterm getNet]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
  }
  return $nets
}

# Sets (1) or clears (0) dont_touch on the guarded nets.
proc hold_guard {on} {
  set nets [hold_guard_nets]
  foreach net $nets {
    $net setDoNotTouch $on
  }
  if {$on && [llength $nets]} {
    puts "hold_guard: [llength $nets] nets kept out of hold repair: [join [lmap net $nets {$net getName}] {, }]"
  }
}

# repair_timing -hold with the guarded nets kept out
proc repair_hold_guarded {args} {
  hold_guard 1
  set failed [catch {repair_timing -hold {*}$args} message options]
  hold_guard 0
  if {$failed} {
    return -options $options $message
  }
}
