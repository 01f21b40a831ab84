# ============================================================================
# eco_slew.tcl : slew and capacitance misses left on the routed database
# ============================================================================
#
# The ECO stage's repair_design sizes the repeaters that it inserts with
# only pin loads on their new nets, so a repeater can come out too weak for
# the wire that the router then gives it: in run r28 two BUFx2 repeaters
# drove about 90 and 75 um of wire into BUFx16f inputs, which read 171.9
# and 159.4 ps at SS against the 150 ps limit. This stage extracts the
# ECO's database, and for each net with a slew or capacitance miss resizes
# its driver to the smallest cell of the same function whose slew on that
# net's pins stays slew_margin percent under the limit, with both sides'
# worst slack kept at or above its margin or where it stood. The resized
# cells are legalized and their nets routed again (flow/eco_route.tcl).
# Without a miss the ECO's database passes through unchanged.

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
source flow/eco_route.tcl
source flow/limit_misses.tcl
set_thread_count $::env(THREADS)

set start [clock seconds]

# The new slew of a mended net is judged on the old net's parasitics; the
# new route of a driver that grew by a few sites changes them little.
set slew_margin 10

# ============================================================================
# Libraries and design
# ============================================================================

define_corners ss ff
foreach corner {SS FF} {
  set files $::lib_files($corner)
  if {[info exists block_libs($corner)]} {
    lappend files {*}$block_libs($corner)
  }
  foreach file $files {
    read_liberty -corner [string tolower $corner] $file
  }
}

read_db $out_dir/5_3_eco.odb
source $::rc_file
source flow/rc_fit_$level.tcl

# Constraints as in the ECO stage, so that both judge slack alike.
set ::clock_tree_built 1
read_sdc_checked constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::dont_use
set_routing_layers \
  -signal [join $::route_layers($level) -] \
  -clock  [join $::clock_layers($level) -]

set block [ord::get_db_block]
set work_dir $out_dir/5_4_slew_spef
file delete -force $work_dir
file mkdir $work_dir

eco_extract $out_dir/5_3_eco.odb $work_dir/before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $work_dir/before.spef
}
lassign [misses] setup_before hold_before slew_before cap_before
puts [format "slew: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" \
  $setup_before $hold_before $slew_before $cap_before]

# ============================================================================
# Misses
# ============================================================================

# The net of a pin or port named in a report.
proc miss_net {name} {
  set block [ord::get_db_block]
  set name [string map {\\ {}} $name]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  check_fail slew [list "no pin or port $name in the database"]
}

# The worst slew (ps) over a net's pins.
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ============================================================================
# Resizing
# ============================================================================

# Larger or faster cells of a cell's function: the kit's cells named
# BASExSIZE[f]_ASAP7_75t_FLAVOUR with the same base and pins, not barred,
# by width and then by flavour, from the cell's own flavour up.
set flavours {R L SL}
proc cell_size {text} {
  expr {double([string map {p .} [expr {[string index $text 0] eq "p" ? "0$text" : $text}]])}
}
proc upsizes {master} {
  set name [$master getName]
  if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base size fast flavour]} {
    return {}
  }
  set terms [lsort [lmap term [$master getMTerms] {$term getName}]]
  set own [lsearch $::flavours $flavour]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {$other_name eq $name} continue
      if {![regexp {^(.+)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $other_name -> other_base other_size other_fast other_flavour]} continue
      if {$other_base ne $base} continue
      if {[lsort [lmap term [$other getMTerms] {$term getName}]] ne $terms} continue
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $other_name]} { set barred 1 }
      }
      if {$barred} continue
      set step [expr {[lsearch $::flavours $other_flavour] - $own}]
      if {$step < 0} continue
      if {[cell_size $other_size] < [cell_size $size] || ([cell_size $other_size] == [cell_size $size] && $step == 0)} continue
      lappend found [list [$other getWidth] $step $other]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

set misses_found [limit_misses]
set mended {}
set unmended {}
set nets {}
foreach miss $misses_found {
  lassign $miss kind pin limit value
  set net [miss_net $pin]
  if {$net eq "NULL"} {
    lappend unmended [list $pin $kind $value "no net"]
    continue
  }
  if {[lsearch -exact -index 0 $nets $net] < 0} {
    lappend nets [list $net $pin $kind $limit $value]
  }
}

if {$nets ne {}} {
  eco_snapshot
  remove_fillers
  global_route -start_incremental
}

foreach entry $nets {
  lassign $entry net pin kind limit value
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  set reason ""
  if {[$net getSigType] ne "SIGNAL"} {
    set reason "a [string tolower [$net getSigType]] net"
  } elseif {$driver eq ""} {
    set reason "driven by a port"
  } elseif {[[$driver getMaster] isBlock] || [[$driver getMaster] isSequential] || [$driver isDoNotTouch]} {
    set reason "driven by [$driver getName], which is not resized"
  }
  if {$reason ne ""} {
    lappend unmended [list $pin $kind $value $reason]
    continue
  }
  set old      [$driver getMaster]
  set target   [expr {$limit * (100 - $slew_margin) / 100.0}]
  set before   [net_slew $net]
  set slews    [sta::max_slew_violation_count]
  set caps     [sta::max_capacitance_violation_count]
  set setup_ws [expr {[sta::worst_slack_scene ss max] * 1e12}]
  set hold_ws  [expr {[sta::worst_slack_scene ff min] * 1e12}]
  set chosen ""
  foreach twin [upsizes $old] {
    $driver swapMaster $twin
    set after [net_slew $net]
    if {($kind ne "slew" || $after <= $target)
        && [sta::max_slew_violation_count] < $slews + ($kind eq "slew" ? 0 : 1)
        && [sta::max_capacitance_violation_count] < $caps + ($kind eq "cap" ? 0 : 1)
        && [sta::worst_slack_scene ss max] * 1e12 >= min($setup_ws, $setup_margin)
        && [sta::worst_slack_scene ff min] * 1e12 >= min($hold_ws, $hold_margin)} {
      set chosen $twin
      break
    }
  }
  if {$chosen eq ""} {
    $driver swapMaster $old
    lappend unmended [list $pin $kind $value "no larger cell of [$old getName] meets [format %.1f $target] ps with the slack kept"]
    continue
  }
  lappend mended [list $pin $kind $value [$driver getName] [$old getName] [$chosen getName] $before $after]
  puts [format "slew: %s %s %.1f, driver %s %s -> %s, net slew %.1f -> %.1f ps" \
    $pin $kind $value [$driver getName] [$old getName] [$chosen getName] $before $after]
}

# ============================================================================
# Legalization and route
# ============================================================================

set touched {}
set drc_count 0
set route_attempts 0
if {$mended ne {}} {
  eco_legalize
  set changed [eco_changed_cells]
  set touched [eco_free_nets $changed {}]
  puts "slew: [llength $changed] cells changed, [llength $touched] nets to route again"
  global_route -end_incremental
  lassign [eco_route slew 5_4_slew $work_dir touched] drc_count route_attempts
  eco_extract $out_dir/5_4_slew.odb $work_dir/after.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $work_dir/after.spef
  }
} else {
  file copy -force $out_dir/5_3_eco.odb $out_dir/5_4_slew.odb
}
lassign [misses] setup_after hold_after slew_after cap_after

# ============================================================================
# Report
# ============================================================================

set report [open $out_dir/5_4_slew.rpt w]
puts $report "Slew and capacitance misses on the routed $top_module ($level), after the ECO stage\n"
if {$mended eq {}} {
  puts $report "nothing resized, the ECO's database is passed on unchanged\n"
}
puts $report [format "%-26s %10s %10s" figure before after]
puts $report [format "%-26s %10.1f %10.1f" "setup WNS at SS, ps" $setup_before $setup_after]
puts $report [format "%-26s %10.1f %10.1f" "hold WNS at FF, ps" $hold_before $hold_after]
puts $report [format "%-26s %10d %10d" "slew misses" $slew_before $slew_after]
puts $report [format "%-26s %10d %10d" "capacitance misses" $cap_before $cap_after]
puts $report [format "%-26s %10d" "drivers resized" [llength $mended]]
puts $report [format "%-26s %10d" "nets routed again" [llength $touched]]
puts $report [format "%-26s %10d" "DRC violations" $drc_count]
puts $report [format "%-26s %10d" "route attempts" $route_attempts]
puts $report [format "%-26s %10d s" "run time" [expr {[clock seconds] - $start}]]
puts $report "\nResized drivers (slew over the net's pins on the ECO's parasitics, ps)"
puts $report [format "%-28s %-5s %8s  %-14s %-22s %-22s %8s %8s" pin kind value driver was now "net" "resized"]
foreach entry $mended {
  lassign $entry pin kind value driver was now before after
  puts $report [format "%-28s %-5s %8.1f  %-14s %-22s %-22s %8.1f %8.1f" $pin $kind $value $driver $was $now $before $after]
}
puts $report "\nMisses not mended"
if {$unmended eq {}} {
  puts $report "none"
}
foreach entry $unmended {
  lassign $entry pin kind value reason
  puts $report [format "%-28s %-5s %8.1f  %s" $pin $kind $value $reason]
}
puts $report "\nMisses after the stage, on its closing extraction"
close $report
report_check_types -max_slew -max_capacitance -violators >> $out_dir/5_4_slew.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_4_slew.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_4_slew.rpt

if {$drc_count > 0} {
  check_fail slew [list "$drc_count DRC violations, listed in $out_dir/5_4_slew_drc.rpt"]
}
