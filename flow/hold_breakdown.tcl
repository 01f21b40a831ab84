# ============================================================================
# hold_breakdown.tcl : hold buffers, their endpoints and hold slacks
# ============================================================================

set level  $::env(LEVEL)
set step   $::env(STEP)
set prefix $::env(OUT_PREFIX)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

set start [clock seconds]

proc fail {message} {
  puts "\[ERROR\] hold_breakdown: $message"
  exit 1
}

proc read_names {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  set input [open $path]
  set names [split [string trim [read $input]] \n]
  close $input
  return $names
}

proc is_register {master} {
  expr {[$master isBlock] || [$master isSequential]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

# ============================================================================
# Forward trace
# ============================================================================

# Endpoints behind a cell's output, as {pin master via}: through buffers, or
# through logic when the repairer put the buffer in front of a gate. The
# trace stops after trace_limit cells and then reports one "cut" row, so
# that a huge cone is counted and not silently dropped.
set trace_limit 2000

proc endpoints_behind {inst} {
  set found {}
  set seen [dict create]
  set queue [list [list $inst buffers]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item cell via
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
          lappend found [list [$port getName] port $via]
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next   [$load getInst]
        set master [$next getMaster]
        if {[is_register $master]} {
          lappend found [list "[$next getName]/[[$load getMTerm] getName]" [$master getName] $via]
          continue
        }
        if {[dict exists $seen [$next getName]]} continue
        if {[dict size $seen] >= $::trace_limit} {
          lappend found [list [$cell getName] cut $via]
          return $found
        }
        dict set seen [$next getName] 1
        lappend queue [list $next [expr {[is_buffer $master] ? $via : "logic"}]]
      }
    }
  }
  return $found
}

proc write_trace {path names} {
  set block [ord::get_db_block]
  set output [open $path w]
  puts $output "buffer\tendpoint\tmaster\tvia"
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name to trace"
    }
    set rows [endpoints_behind $inst]
    if {$rows eq {}} {
      puts $output "$name\t-\tnone\t-"
    }
    foreach row $rows {
      puts $output [join [concat [list $name] $row] \t]
    }
  }
  close $output
}

# ============================================================================
# Cells of one database
# ============================================================================

if {$step eq "cells"} {
  read_db $::env(INPUT_DB)
  set block [ord::get_db_block]

  set dbu [$block getDbUnitsPerMicron]
  set output [open $prefix.cells.tsv w]
  puts $output "name\tmaster\tnet_type\tarea"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type -
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set type [[$iterm getNet] getSigType]
        break
      }
    }
    puts $output [format "%s\t%s\t%s\t%.4f" [$inst getName] [$master getName] $type $area]
  }
  close $output

  set core [$block getCoreArea]
  set output [open $prefix.core.txt w]
  puts $output [format "%.3f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
  close $output

  if {[info exists ::env(TRACE)] && $::env(TRACE) ne ""} {
    write_trace $prefix.trace.tsv [read_names $::env(TRACE)]
  }
  puts [format "hold_breakdown: %d cells of %s listed in %d s" \
    [llength [$block getInsts]] $::env(INPUT_DB) [expr {[clock seconds] - $start}]]
  exit 0
}

if {$step ne "timing"} {
  fail "unknown step $step"
}

# ============================================================================
# Libraries and design
# ============================================================================

# Hold only, so the FF views alone. The shift mode reads the clock gates
# without the scan-enable condition on their clock arcs, as the shift-hold
# stage does, or the registers behind them go untimed.
set mode $::env(MODE)
set icg_condition {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$}
set freed_arcs 0
proc shift_library {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set count [regsub -all -line $::icg_condition $text {} text]
  if {$count == 0} {
    return $file
  }
  file mkdir [file dirname $::prefix]/shift_lib
  set copy [file dirname $::prefix]/shift_lib/[file tail $file]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  incr ::freed_arcs $count
  return $copy
}

define_corners ff
set files $::lib_files(FF)
if {[info exists block_libs(FF)]} {
  lappend files {*}$block_libs(FF)
}
foreach file $files {
  if {$mode eq "shift"} {
    set file [shift_library $file]
  }
  read_liberty -corner ff $file
}
if {$mode eq "shift" && $freed_arcs == 0} {
  fail "no clock-gate arc with the scan-enable condition in the libraries"
}

read_db $::env(INPUT_DB)
source $::rc_file
source flow/rc_fit_$level.tcl

# ============================================================================
# Constraints
# ============================================================================

# The functional mode is read as the clock-tree stage reads it, twice, so
# that the port budgets count from the register nearest the mean of the
# built tree with placement parasitics. scan_en stays free and the scan
# paths keep their hold checks. That register is chosen at FF alone here,
# where the stage weighs SS and FF, so port paths can read a few tenths of a
# ps apart from the stage's own figures.
if {$mode eq "func"} {
  read_sdc_checked constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set ::clock_tree_built 1
  read_sdc_checked constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set ::clock_tree_built 1
  read_sdc_checked constraints/$level.shift.sdc
} else {
  fail "unknown mode $mode"
}
set_propagated_clock [all_clocks]

# ============================================================================
# Buffers taken out
# ============================================================================

# remove_buffers takes out every buffer of the design when its list comes to
# nothing, which a name that matches no cell can cause. The names are
# therefore matched first and must all be found.
set block [ord::get_db_block]
set removed 0
if {[info exists ::env(REMOVE)] && $::env(REMOVE) ne ""} {
  set names [read_names $::env(REMOVE)]
  if {$names eq {}} {
    fail "empty list of buffers to remove in $::env(REMOVE)"
  }
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      fail "no instance $name to remove"
    }
  }
  set matched [llength [get_cells -quiet $names]]
  if {$matched != [llength $names]} {
    fail "$matched of [llength $names] buffers to remove found by name"
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed > [llength $names]} {
    fail "remove_buffers took out $removed cells for [llength $names] names"
  }
  puts "hold_breakdown: $removed of [llength $names] buffers removed"
}

estimate_parasitics -placement

# ============================================================================
# Endpoints
# ============================================================================

set buffers [dict create]
if {[info exists ::env(TRACE)] && $::env(TRACE) ne ""} {
  foreach name [read_names $::env(TRACE)] {
    dict set buffers $name 1
  }
}

proc clock_net {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return -
}

proc pin_owner {pin} {
  if {![string match */* [get_full_name $pin]]} {
    return {}
  }
  [sta::sta_to_db_pin $pin] getInst
}

# Delay of the traced buffers along a path, from each buffer's input point
# to its output point.
proc buffer_delay {path} {
  set sum 0.0
  set previous {}
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set time [get_property $point arrival]
    set inst [pin_owner $pin]
    if {$inst ne {} && $previous ne {} && [dict exists $::buffers [$inst getName]]
        && [[sta::sta_to_db_pin $pin] isOutputSignal]} {
      set sum [expr {$sum + $time - $previous}]
    }
    set previous $time
  }
  return $sum
}

set output [open $prefix.endpoints.tsv w]
puts $output "endpoint\tslack\tstartpoint\tstart_master\tstart_leaf\tend_master\tend_leaf\tbuffer_delay"
set count 0
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000000 \
                -endpoint_path_count 1] {
  set end   [get_property $path endpoint]
  set begin [get_property $path startpoint]
  set end_inst   [pin_owner $end]
  set begin_inst [pin_owner $begin]
  set end_master   [expr {$end_inst eq {} ? "port" : [[$end_inst getMaster] getName]}]
  set begin_master [expr {$begin_inst eq {} ? "port" : [[$begin_inst getMaster] getName]}]
  set end_leaf   [expr {$end_inst eq {} ? "-" : [clock_net $end_inst]}]
  set begin_leaf [expr {$begin_inst eq {} ? "-" : [clock_net $begin_inst]}]
  set delay [expr {[dict size $buffers] ? [buffer_delay $path] : 0.0}]
  puts $output [format "%s\t%.3f\t%s\t%s\t%s\t%s\t%s\t%.3f" [get_full_name $end] [get_property $path slack] \
    [get_full_name $begin] $begin_master $begin_leaf $end_master $end_leaf $delay]
  incr count
}
close $output
if {$count == 0} {
  fail "no hold path in $::env(INPUT_DB)"
}

if {[dict size $buffers] && !$removed} {
  write_trace $prefix.trace.tsv [dict keys $buffers]
}

set summary [open $prefix.summary.txt w]
puts $summary [format "%-24s %s" database $::env(INPUT_DB)]
puts $summary [format "%-24s %s" mode $mode]
puts $summary [format "%-24s %.3f" "hold WNS at FF, ps" [expr {[sta::worst_slack_scene ff min] * 1e12}]]
puts $summary [format "%-24s %d" endpoints $count]
puts $summary [format "%-24s %d" "buffers removed" $removed]
puts $summary [format "%-24s %d" "clock-gate arcs freed" $freed_arcs]
puts $summary [format "%-24s %d" "run time, s" [expr {[clock seconds] - $start}]]
close $summary
puts "hold_breakdown: $mode on $::env(INPUT_DB), $count endpoints, [expr {[clock seconds] - $start}] s"
