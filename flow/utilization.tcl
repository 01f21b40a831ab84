# ============================================================================
# utilization.tcl : partition utilization of a placed or final database
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level     $::env(LEVEL)
set build_dir [setting BUILD_DIR build]
set tech_dir  [setting TECH_DIR build/tech]

source $tech_dir/setup.tcl
source flow/$level.cfg.tcl

set db_file     [setting DB     $build_dir/$level/6_final.odb]
set report_file [setting REPORT $build_dir/reports/$level.util.rpt]
set band        [setting BAND   {}]

proc fail {lines} {
  foreach line $lines {
    puts "\[ERROR\] utilization: $line"
  }
  error "utilization: [llength $lines] fault(s), listed above"
}

# Without a band the settings' range is used.
if {$band eq {} && $utilization_range ne {}} {
  set band [lmap value $utilization_range {expr {100.0 * $value}}]
}
if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] ||
    ![string is double -strict [lindex $band 1]]} {
  fail [list "BAND must be two percentages, low and high, not \"$band\""]
}
lassign $band low high
if {![file exists $db_file]} {
  fail [list "no file $db_file"]
}

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
  fail [list "$db_file has no core area"]
}

proc um2 {value} {
  expr {$value / double($::dbu) / $::dbu}
}

# ============================================================================
# Areas
# ============================================================================

set core_area    [um2 [expr {wide([$core dx]) * [$core dy]}]]
set macro_area   0.0
set logic_area   0.0
set tap_area     0.0
set spacer_area  0.0
set logic_count  0
set tap_count    0
set spacer_count 0
set keepouts     {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr tap_count
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
    incr spacer_count
  } else {
    set logic_area [expr {$logic_area + $area}]
    incr logic_count
  }
}

# Union of the macros grown by their halo, by a sweep over the distinct x
# edges, since halos of a stack overlap.
set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set keepout_area 0
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
  set spans {}
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
      lappend spans [list $y0 $y1]
    }
  }
  set covered 0
  set top -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    set y0 [expr {max($y0, $top)}]
    if {$y1 > $y0} {
      incr covered [expr {$y1 - $y0}]
      set top $y1
    }
  }
  set keepout_area [expr {$keepout_area + wide($right - $left) * $covered}]
}
set keepout_area [um2 $keepout_area]
set halo_area    [expr {$keepout_area - $macro_area}]
set free_area    [expr {$core_area - $keepout_area}]

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set row_area [um2 $row_area]

# The judged figure leaves out taps, fill and decap and the halos. The
# placement and final reports count taps in and keep the halos, as the
# floorplan was sized.
set utilization [expr {100.0 * $logic_area / $free_area}]
set floorplan_figure [expr {100.0 * ($logic_area + $tap_area) / ($core_area - $macro_area)}]

# ============================================================================
# Report
# ============================================================================

file mkdir [file dirname $report_file]
set report [open $report_file a]
puts $report "Utilization of $level in $db_file"
puts $report "Standard-cell area without taps, fill and decap, over the core less the"
puts $report "macros and their [format %.2f $macro_halo] um halos.\n"
puts $report [format "%-36s %10.1f um2" "core area" $core_area]
puts $report [format "%-36s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-36s %10.1f um2" "halo area" $halo_area]
puts $report [format "%-36s %10.1f um2" "free area" $free_area]
puts $report [format "%-36s %10.1f um2" "row area" $row_area]
puts $report [format "%-36s %10.1f um2 (%d cells)" "standard-cell area" $logic_area $logic_count]
puts $report [format "%-36s %10.1f um2 (%d cells)" "tap area" $tap_area $tap_count]
puts $report [format "%-36s %10.1f um2 (%d cells)" "fill and decap area" $spacer_area $spacer_count]
puts $report [format "%-36s %10.2f %%" "utilization (judged)" $utilization]
puts $report [format "%-36s %10.2f %%" "taps in, halos kept, as floorplanned" $floorplan_figure]

set verdict [expr {$utilization >= $low && $utilization <= $high}]
puts $report [format "%s utilization %.2f %%, band %s to %s %%\n" \
  [expr {$verdict ? "PASS" : "FAIL"}] $utilization $low $high]
close $report

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel

if {!$verdict} {
  fail [list [format "utilization %.2f %% of %s is outside %s to %s %%" $utilization $db_file $low $high]]
}
