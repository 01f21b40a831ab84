# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
source flow/hold_guard.tcl
source flow/path_parts.tcl
source flow/eco_route.tcl
set_thread_count $::env(THREADS)

set start [clock seconds]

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

read_db $out_dir/5_2_route.odb
source $::rc_file
source flow/rc_fit_$level.tcl

set ::clock_tree_built 1
read_sdc_checked constraints/$level.func.sdc

# scan_en stays free, as in the earlier stages, so that the shift paths get
# hold repair too.
unset_case_analysis [get_ports scan_en]

# The functional mode holds scan_en low and the shift mode gives it half of
# the 10 ns scan clock, so its setup against core_clk is cut to keep repair
# off paths that never switch at that rate. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

set_propagated_clock [all_clocks]
set_dont_use $::dont_use
set_routing_layers \
  -signal [join $::route_layers($level) -] \
  -clock  [join $::clock_layers($level) -]

set block [ord::get_db_block]

# The margins of the repair, setup_margin and hold_margin, are set in
# flow/eco_route.tcl.

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's parasitics when a folder of them is given, else OpenRCX on the
# routed database. Extraction runs in a session of its own, because
# extract_parasitics drops the router's patches from the database it works
# on. The repair keeps these parasitics, and the nets that it adds carry
# only their pin loads until the closing extraction.
set work_dir $out_dir/5_3_eco_spef
file mkdir $work_dir
set spef_dir $::env(ECO_SPEF)
if {$spef_dir ne ""} {
  set source "sign-off SPEF from $spef_dir"
} else {
  set spef_dir $work_dir
  eco_extract $out_dir/5_2_route.odb $spef_dir/SS.spef
  file copy -force $spef_dir/SS.spef $spef_dir/FF.spef
  set source "OpenRCX on the routed database"
}
foreach corner {SS FF} {
  read_spef -corner [string tolower $corner] $spef_dir/$corner.spef
}

lassign [misses] setup_before hold_before slew_before cap_before
write_path_parts $out_dir/5_3_paths.tsv 1000
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" \
  $setup_before $hold_before $slew_before $cap_before]

# ============================================================================
# Threshold swaps
# ============================================================================

# The kit's three threshold flavours of a cell share one layout, so a swap
# between them leaves every wire where it is and needs no routing. Setup
# misses take a faster flavour on the worst path, one cell at a time from
# the latest; hold misses a slower one where setup keeps its margin.
# Registers and the clock tree keep theirs.
set flavours {R L SL}

proc swap_candidate {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} { return "" }
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} { return "" }
  if {[regexp {^(clkbuf|clkload|delaybuf|scan_delay)} [$inst getName]] || [string match ICG* $master]} { return "" }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set twin [[ord::get_db] findMaster $base[lindex $::flavours $index]]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

# The names of a path's cells, from its endpoint back.
proc path_cells {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {![string match */* [get_full_name $pin]]} continue
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# One round over the paths under the margin: on each, the first cell whose
# swap helps its endpoint without costing the worst slack of either side
# below where it stood, or below the other side's margin. The paths are
# taken by name before the first swap, which invalidates them. Returns the
# swaps.
proc swap_round {side margin} {
  if {$side eq "max"} {
    lassign {ss ff min 1 slack_max} corner other other_side step property
    set other_margin $::hold_margin
  } else {
    lassign {ff ss max -1 slack_min} corner other other_side step property
    set other_margin $::setup_margin
  }
  set block [ord::get_db_block]
  set found {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 200 \
                  -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
    lappend found [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  set swaps 0
  foreach entry $found {
    lassign $entry end_name cells
    set end   [sta::find_pin $end_name]
    if {$end eq "NULL" || $end eq ""} {
      set end [sta::find_port $end_name]
    }
    set slack [get_property $end $property]
    if {$slack >= $margin} continue
    set worst       [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
    set other_worst [expr {[sta::worst_slack_scene $other $other_side] * 1e12}]
    foreach name $cells {
      set inst [$block findInst $name]
      set twin [swap_candidate $inst $step]
      if {$twin eq ""} continue
      set old [$inst getMaster]
      $inst swapMaster $twin
      if {[get_property $end $property] >= $slack + 0.1
          && [sta::worst_slack_scene $corner $side] * 1e12 >= $worst - 0.01
          && [sta::worst_slack_scene $other $other_side] * 1e12 >= min($other_worst, $other_margin)} {
        incr swaps
        break
      }
      $inst swapMaster $old
    }
  }
  return $swaps
}

set swaps_setup 0
set swaps_hold  0
for {set round 0} {$round < 30} {incr round} {
  if {[sta::worst_slack_scene ss max] * 1e12 >= $setup_margin} break
  set swaps [swap_round max $setup_margin]
  if {!$swaps} break
  incr swaps_setup $swaps
}
# Hold swaps leave the guarded setup paths alone (flow/hold_guard.tcl).
hold_guard 1
for {set round 0} {$round < 30} {incr round} {
  if {[sta::worst_slack_scene ff min] * 1e12 >= $hold_margin} break
  set swaps [swap_round min $hold_margin]
  if {!$swaps} break
  incr swaps_hold $swaps
}
hold_guard 0
lassign [misses] setup_swapped hold_swapped slew_swapped cap_swapped
puts [format "eco: after %d threshold swaps for setup and %d for hold, setup WNS %.1f ps, hold WNS %.1f ps" \
  $swaps_setup $swaps_hold $setup_swapped $hold_swapped]

# ============================================================================
# Repair
# ============================================================================

# What the swaps leave is repaired with new and resized cells, whose nets
# are routed again. The partition repairs every kind of miss. The top
# repairs hold, with delay cells on the few endpoints under its margin,
# and slew and capacitance, but not setup: an incremental detailed route
# over the whole top took about
# 20 minutes an iteration and stopped on DRT-1231 after three when setup
# and slew were repaired as well (run r09), while hold left under the
# margin by the threshold swaps sits on scan hops from one register's
# output straight into the next one's scan input, which have no cell to
# swap (record r20: +6.0 ps at FF against 8). A routed top left one
# slew miss at a repeater's input (record r21, r21b), which only new or
# resized cells mend.
set reroute [expr {$level ne "csm_top"}]
set repaired [expr {$swaps_setup + $swaps_hold > 0}]
set rerouted 0
set touched {}
if {$reroute} {
  set fix_timing [expr {$setup_swapped < $setup_margin || $hold_swapped < $hold_margin || $slew_swapped || $cap_swapped}]
} else {
  set fix_timing [expr {$hold_swapped < $hold_margin || $slew_swapped || $cap_swapped}]
}

# Markers that the detailed router of the route stage left stand in its
# report with the nets they touch. Those nets are routed again at both
# levels, and their cells that stand within marker_reach of a block's edge
# move marker_reach further off it, so that the new route need not hug the
# edge (r10: two repeaters 0.6 and 1.3 um west of a partition left two
# spacing markers to its obstruction on M2 and M4).
set marker_reach 2.0
set marker_nets {}
set marker_report $out_dir/5_2_route_drc.rpt
if {[file exists $marker_report]} {
  set channel [open $marker_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      check_fail eco [list "$marker_report names net $name, which the database lacks"]
    }
    if {$net ni $marker_nets} {
      lappend marker_nets $net
    }
  }
  close $channel
}
puts "eco: [llength $marker_nets] nets with router markers"

if {$fix_timing || $marker_nets ne {}} {
  set rerouted 1

  eco_snapshot
  remove_fillers
  global_route -start_incremental

  # The resizer judges slew at the driver, and a long wire to an output
  # port adds 20 to 30 ps before the pin, so repair aims 20% under the limit.
  if {$fix_timing && ($slew_before || $cap_before)} {
    repair_design -slew_margin 20
  }
  if {$fix_timing && $reroute && $setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  if {$fix_timing} {
    repair_hold_guarded -hold_margin $hold_margin -setup_margin $setup_margin
    set repaired 1
  }

  # Cells of marker nets beside a block move off it, and count as changed.
  set dbu  [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {round($marker_reach * $dbu / $site) * $site}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach net $marker_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      foreach other $blocks {
        if {[$box yMax] <= [$other yMin] - $reach || [$box yMin] >= [$other yMax] + $reach} continue
        if {[$box xMax] <= [$other xMin] && [$box xMax] > [$other xMin] - $reach} {
          set x [expr {$x - $reach}]
        } elseif {[$box xMin] >= [$other xMax] && [$box xMin] < [$other xMax] + $reach} {
          set x [expr {$x + $reach}]
        }
      }
      if {$x != [lindex [$inst getLocation] 0]} {
        $inst setLocation $x $y
        puts "eco: [$inst getName] moved [expr {($x - [lindex [dict get $::eco_was [$inst getName]] 1 0]) / double($dbu)}] um off a block"
      }
    }
  }

  # Only new, resized and moved cells move in legalization; their nets and
  # the marker nets are routed again.
  eco_legalize
  set changed [eco_changed_cells]
  set touched [eco_free_nets $changed $marker_nets]
  puts "eco: [llength $changed] cells changed, [llength $touched] nets to route again"
  global_route -end_incremental

  if {$changed eq {} && $marker_nets eq {}} {
    set rerouted 0
  }
}

# ============================================================================
# Detailed route
# ============================================================================

# The router runs in a session of its own on the edited database
# (flow/eco_route.tcl).
set route_attempts 0
set drc_count      0
if {$rerouted} {
  lassign [eco_route eco 5_3_eco $work_dir touched] drc_count route_attempts
} else {
  write_db $out_dir/5_3_eco.odb
}

# ============================================================================
# Report
# ============================================================================

# The routed database is extracted in a session of its own and timed here
# on those parasitics. Swaps alone leave the wires, and the parasitics read
# before stand.
if {$rerouted} {
  eco_extract $out_dir/5_3_eco.odb $work_dir/after.spef
  foreach corner {SS FF} {
    read_spef -corner [string tolower $corner] $work_dir/after.spef
  }
}
lassign [misses] setup_after hold_after slew_after cap_after

set report [open $out_dir/5_3_eco.rpt w]
puts $report "ECO on the routed $top_module ($level), $source\n"
if {!$repaired} {
  puts $report "nothing repaired, the database is written unchanged\n"
}
puts $report [format "%-26s %10s %10s" figure before after]
puts $report [format "%-26s %10.1f %10.1f" "setup WNS at SS, ps" $setup_before $setup_after]
puts $report [format "%-26s %10.1f %10.1f" "hold WNS at FF, ps" $hold_before $hold_after]
puts $report [format "%-26s %10d %10d" "slew misses" $slew_before $slew_after]
puts $report [format "%-26s %10d %10d" "capacitance misses" $cap_before $cap_after]
puts $report [format "%-26s %10d" "nets routed again" [llength $touched]]
puts $report [format "%-26s %10d" "DRC violations" $drc_count]
puts $report [format "%-26s %10d" "route attempts" $route_attempts]
puts $report [format "%-26s %10d" "swaps for setup" $swaps_setup]
puts $report [format "%-26s %10d" "swaps for hold" $swaps_hold]
puts $report [format "%-26s %10s" "rerouting repair" [expr {$rerouted ? "run" : "not needed"}]]
puts $report [format "%-26s %10s" "repair kinds" [expr {$reroute ? "all" : "hold, slew"}]]
puts $report [format "%-26s %10d s" "run time" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_3_eco.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_3_eco.rpt
report_checks -path_delay min -corner ff -group_path_count 1 -sort_by_slack >> $out_dir/5_3_eco.rpt

if {$drc_count > 0} {
  check_fail eco [list "$drc_count DRC violations, listed in $out_dir/5_3_eco_drc.rpt"]
}
