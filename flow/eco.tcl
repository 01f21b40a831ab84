# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

set start    [clock seconds]
set platform [file join $::env(FLOW_HOME) platforms asap7]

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

# Margins of the repair, in ps. At the top, sign-off read hold 5.8 ps worse
# than the flow's final views (r08: -4.4 against +1.4 ps at an input port).
set setup_margin 5
set hold_margin  [expr {$level eq "csm_part" ? 6 : 8}]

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
  set script [open $spef_dir/extract.tcl w]
  puts $script [list read_db $out_dir/5_2_route.odb]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]]
  puts $script [list write_spef $spef_dir/SS.spef]
  close $script
  exec openroad -no_init -exit $spef_dir/extract.tcl > $spef_dir/extract.log 2>@1
  file copy -force $spef_dir/SS.spef $spef_dir/FF.spef
  set source "OpenRCX on the routed database"
}
foreach corner {SS FF} {
  read_spef -corner [string tolower $corner] $spef_dir/$corner.spef
}

proc misses {} {
  list \
    [expr {[sta::worst_slack_scene ss max] * 1e12}] \
    [expr {[sta::worst_slack_scene ff min] * 1e12}] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

lassign [misses] setup_before hold_before slew_before cap_before
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses" \
  $setup_before $hold_before $slew_before $cap_before]

# ============================================================================
# Repair
# ============================================================================

set repaired 0
set touched {}
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $slew_before || $cap_before} {
  set repaired 1

  # Cells and connections before the edits
  set was [dict create]
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }

  remove_fillers
  global_route -start_incremental

  # The resizer judges slew at the driver, and a long wire to an output
  # port adds 20 to 30 ps before the pin, so repair aims 20% under the limit.
  if {$slew_before || $cap_before} {
    repair_design -slew_margin 20
  }
  if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move in legalization.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name] && [lindex [dict get $was $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name]} {
      $inst setPlacementStatus [lindex [dict get $was $name] 2]
    }
  }

  # Cells that are new, moved or resized
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $was $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $was $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed $inst
    }
  }

  # Nets with new pins or with pins on a changed cell lose their wires and
  # are routed again. So do the nets of every cell within a row of a changed
  # one: their old wires can block all access points of a pin beside the new
  # cell, and the router then stops with DRT-1231.
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set reach [expr {round(0.3 * $dbu)}]
  set nearby [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach other [dict get $bins $x,$y] {
          set near [$other getBBox]
          if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
            dict set nearby [$other getName] $other
          }
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    set reroute 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]
      if {[dict exists $nearby [$inst getName]]} {
        set reroute 1
      }
    }
    if {$reroute || ![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort $names]} {
      lappend touched $net
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] cells changed, [llength $touched] nets to route again"

  global_route -end_incremental
  if {$changed eq {}} {
    set repaired 0
  } else {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    global_connect
  }
}

write_db $out_dir/5_3_eco.odb

# ============================================================================
# Report
# ============================================================================

# The repaired database is extracted here, after it has been written.
set drc_count 0
if {$repaired} {
  set drc_count [drt::detailed_route_num_drvs]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef $work_dir/after.spef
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
puts $report [format "%-26s %10d s" "run time" [expr {[clock seconds] - $start}]]
close $report

if {$drc_count > 0} {
  check_fail eco [list "$drc_count DRC violations, listed in $out_dir/5_3_eco_drc.rpt"]
}
