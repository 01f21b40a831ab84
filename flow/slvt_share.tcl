# ============================================================================
# slvt_share.tcl : SLVT share of a level's cells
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

set design_file [setting DB     $build_dir/$level/6_final.odb]
set report_file [setting REPORT $build_dir/reports/$level.slvt.rpt]
set limit       [setting LIMIT  25]

proc fail {lines} {
  foreach line $lines {
    puts "\[ERROR\] slvt_share: $line"
  }
  error "slvt_share: [llength $lines] fault(s), listed above"
}

if {![file exists $design_file]} {
  fail [list "no file $design_file"]
}

# ============================================================================
# Instances
# ============================================================================

# A netlist is read as text against the LEF masters, so that no link or
# Liberty is needed. Each instance is a pair {master name}.
set instances {}
if {[file extension $design_file] eq ".v"} {
  set lefs [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]
  if {[info exists block_lefs]} {
    lappend lefs {*}$block_lefs
  }
  foreach lef $lefs {
    read_lef $lef
  }
  set channel [open $design_file]
  set text [read $channel]
  close $channel
  set unknown {}
  foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$master in {module input output inout wire assign}} continue
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      lappend unknown $master
      continue
    }
    lappend instances [list $master $name]
  }
  if {$unknown ne {}} {
    fail [list "masters in no LEF: [lsort -unique $unknown]"]
  }
} else {
  read_db $design_file
  foreach inst [[ord::get_db_block] getInsts] {
    lappend instances [list [[$inst getMaster] getName] [$inst getName]]
  }
}
if {$instances eq {}} {
  fail [list "$design_file holds no instances"]
}

# ============================================================================
# Counts
# ============================================================================

# Fill and decap (CORE SPACER) and taps (CORE WELLTAP) are physical only and
# stay out of the share. Macros and hardened blocks are not cells.
set counts [dict create cells 0 slvt 0 physical 0 blocks 0]
set areas  [dict create cells 0.0 slvt 0.0 physical 0.0]
set slvt_masters [dict create]
set physical_masters [dict create]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pair $instances {
  set master [[ord::get_db] findMaster [lindex $pair 0]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts blocks
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr counts physical
    dict set areas physical [expr {[dict get $areas physical] + $area}]
    dict incr physical_masters [lindex $pair 0]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match $::slvt_pattern [lindex $pair 0]]} {
      dict incr counts slvt
      dict set areas slvt [expr {[dict get $areas slvt] + $area}]
      dict incr slvt_masters [lindex $pair 0]
    }
  }
}

set cells [dict get $counts cells]
if {$cells == 0} {
  fail [list "$design_file holds no standard cells"]
}
set share      [expr {100.0 * [dict get $counts slvt] / $cells}]
set area_share [expr {100.0 * [dict get $areas slvt] / [dict get $areas cells]}]

# ============================================================================
# Report
# ============================================================================

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "SLVT share of $level"
puts $report "design      $design_file"
puts $report "Taps, fill and decap are counted apart and left out of the share.\n"
puts $report [format "%-24s %10d" "cells" $cells]
puts $report [format "%-24s %10d" "SLVT cells" [dict get $counts slvt]]
puts $report [format "%-24s %10.2f %%  (limit %s %%)" "SLVT share by count" $share $limit]
puts $report [format "%-24s %10.1f um2" "cell area" [dict get $areas cells]]
puts $report [format "%-24s %10.1f um2" "SLVT area" [dict get $areas slvt]]
puts $report [format "%-24s %10.2f %%" "SLVT share by area" $area_share]
puts $report [format "%-24s %10d" "physical-only cells" [dict get $counts physical]]
puts $report [format "%-24s %10.1f um2" "physical-only area" [dict get $areas physical]]
puts $report [format "%-24s %10d" "macros and blocks" [dict get $counts blocks]]

puts $report "\nSLVT masters by count"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $slvt_masters] {
  puts $report [format "  %-32s %8d" $master $count]
}
puts $report "\nPhysical-only masters by count"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $physical_masters] {
  puts $report [format "  %-32s %8d" $master $count]
}

set verdict [expr {$share <= $limit}]
puts $report [format "\n%s SLVT share %.2f %% of %d cells, limit %s %%" \
  [expr {$verdict ? "PASS" : "FAIL"}] $share $cells $limit]
close $report

set channel [open $report_file]
puts -nonewline [read $channel]
close $channel

if {!$verdict} {
  fail [list [format "SLVT share %.2f %% of %d cells is over the limit of %s %%" $share $cells $limit]]
}
