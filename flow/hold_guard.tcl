# ============================================================================
# hold_guard.tcl : an input's setup paths kept out of hold repair
# ============================================================================
#
# repair_timing -hold pads a path at the first driver along it whose loads
# miss hold, and it buffers all of that driver's missing loads together; it
# and the ECO stage's threshold swaps judge setup by the level's worst
# slack. On an input whose short paths share their first cells with its
# setup paths, hold repair then slows the setup paths, which the level's
# own slack does not show but the pin's setup in the timing view does. The
# level's settings name such inputs in hold_guard_ports. Their nets from the
# port through single-load buffers, and the nets and driving cells of their
# setup paths within hold_guard_window ps of the input's worst, are set
# dont_touch while hold is repaired, so that hold delay goes onto the
# branches that miss hold alone. Setup repair and repair_design still see
# them.

# The guarded nets and cells, as {nets insts}
proc hold_guard_objects {} {
  set nets  {}
  set insts {}
  if {![info exists ::hold_guard_ports] || ![llength $::hold_guard_ports]} {
    return [list $nets $insts]
  }
  if {![info exists ::hold_guard_window]} {
    error "hold_guard: hold_guard_window is not set"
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

    # The port's net and those of single-load buffers after it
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
      lappend insts $inst
      set net $next
    }

    # The nets and drivers of its setup paths near its worst
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "hold_guard: no setup path from $port"
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
      if {[get_property $path slack] > $worst + $::hold_guard_window} {
        break
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![string match */* [get_full_name $pin]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        lappend insts $inst
        lappend nets [$iterm getNet]
      }
    }
  }
  return [list [lsort -unique $nets] [lsort -unique $insts]]
}

# Sets dont_touch on the guarded objects (1), on their nets alone (nets), or
# puts back what they had (0).
proc hold_guard {on} {
  if {$on ne "0"} {
    lassign [hold_guard_objects] nets insts
    if {$on eq "nets"} {
      set insts {}
    }
    set ::hold_guard_saved {}
    foreach object [concat $nets $insts] {
      lappend ::hold_guard_saved [list $object [$object isDoNotTouch]]
      $object setDoNotTouch 1
    }
    if {[llength $nets]} {
      puts "hold_guard: [llength $nets] nets and [llength $insts] cells kept out of hold repair"
    }
  } elseif {[info exists ::hold_guard_saved]} {
    foreach entry $::hold_guard_saved {
      lassign $entry object was
      $object setDoNotTouch $was
    }
    set ::hold_guard_saved {}
  }
}

# Guarded endpoints left by hold repair are padded to this floor, in ps. It
# is not 0, because sign-off read the credit's hold paths 0.9 ps under the
# ECO stage (run r29).
set ::hold_guard_floor   3
set ::hold_guard_padding BUFx2_ASAP7_75t_R

proc hold_guard_slack {pin min_max} {
  set paths [find_timing_paths -to $pin -path_delay $min_max]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Pads each endpoint under the floor with buffers on its own input pin, at
# most 4, while its setup slack stays above setup_margin.
proc hold_guard_pad {floor setup_margin} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set added 0
  set index 1
  # Paths found before an insertion are stale after it: keep names only.
  set names [lmap path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    lassign [[$iterm getInst] getLocation] x y
    for {set count 0} {$count < 4} {incr count} {
      set hold  [hold_guard_slack $pin min]
      set setup [hold_guard_slack $pin max]
      if {$hold >= $floor || $setup < $setup_margin + 20} {
        break
      }
      while {[$block findInst hold_pad$index] ne "NULL" || [$block findNet hold_pad_net$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $::hold_guard_padding -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_pad$index -net_name hold_pad_net$index
      incr added
    }
    puts [format "hold_guard: %s padded with %d buffers, hold %.1f ps, setup %.1f ps" \
            $name $count [hold_guard_slack $pin min] [hold_guard_slack $pin max]]
  }
  return $added
}

# repair_timing -hold with the guarded objects kept out. An endpoint whose
# short path runs through guarded objects alone cannot be repaired so. It
# is padded to the floor, or to the stage's own margin where that is lower,
# by buffers on its own input pin, which slow no other path. Repair without
# the guard put one buffer on the credit's shared nets, which took 17 ps of
# setup from every wgt_data path (third attempt of run r30), and with the
# guarded nets kept it left wgt_data[61] at -4.3 ps after the detailed
# route (a trial on the fourth attempt's routed partition).
#
# OpenROAD stops hold repair with RSZ-3009 on a driver whose missing loads
# are all guarded cells, since it has no load left to buffer. That driver's
# net then joins the guard and repair starts again from where it stopped.
proc repair_hold_guarded {args} {
  hold_guard 1
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {repair_timing -hold {*}$args} message options]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt > 20 || ![regexp {insert_buffer failed on drvr_pin '([^']+)'} $log -> pin]} {
      hold_guard 0
      return -options $options $message
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    lappend ::hold_guard_saved [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 1
    puts "hold_guard: [$net getName] from $pin kept out of hold repair, which stopped on it"
  }
  hold_guard 0
  if {[info exists ::hold_guard_ports] && [llength $::hold_guard_ports]} {
    set floor [expr {min($::hold_guard_floor, [dict get $args -hold_margin])}]
    set setup_margin [expr {[dict exists $args -setup_margin] ? [dict get $args -setup_margin] : 0}]
    hold_guard_pad $floor $setup_margin
  }
}
