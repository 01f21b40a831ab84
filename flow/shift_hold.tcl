# ============================================================================
# shift_hold.tcl : hold repair in the scan shift mode, after the clock tree
# ============================================================================
#
# The earlier stages time the functional mode only. In shift mode the scan
# clock passes every clock multiplexer, so the csi and core trees and the
# delay chain in front of the csi multiplexer clock the registers, and the
# ports count from the mean arrival over all of them. Paths that meet hold
# in the functional mode can then miss it: the ingress inputs into the csi
# registers that lie later than the mean, and the crossing toggles into the
# synchronizers' first stages. This stage reads the shift constraints as
# sign-off does, repairs hold at SS and FF, and legalizes the new buffers
# only. The functional setup and hold that the buffers may touch are
# repaired again after global routing.

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
source flow/hold_guard.tcl
set_thread_count $::env(THREADS)

set start [clock seconds]

# ============================================================================
# Libraries and design
# ============================================================================

# OpenSTA passes no clock edge through an ICG cell whose SE is held at 1, as
# the shift mode holds scan_en, because the cell's CLK to GCLK arcs carry the
# condition "(ENA) + (!ENA * SE)". The registers behind every clock gate then
# go untimed here, though sign-off times them: the ingress inputs into
# u_ingress.stage1_data went untimed here and read -50.3 ps at sign-off
# (r10). This stage therefore reads copies of the cell libraries without that
# condition, in $out_dir/shift_lib, and fails if no library had one to take
# off.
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
  file mkdir $::out_dir/shift_lib
  set copy $::out_dir/shift_lib/[file tail $file]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  incr ::freed_arcs $count
  return $copy
}

define_corners ss ff
foreach corner {SS FF} {
  set files $::lib_files($corner)
  if {[info exists block_libs($corner)]} {
    lappend files {*}$block_libs($corner)
  }
  foreach file $files {
    read_liberty -corner [string tolower $corner] [shift_library $file]
  }
}
if {$freed_arcs == 0} {
  error "shift_hold: no clock-gate arc with the scan-enable condition in the libraries"
}
puts "shift_hold: $freed_arcs clock-gate arcs read without their scan-enable condition"

read_db $out_dir/5_1_cts.odb
source $::rc_file
source flow/rc_fit_$level.tcl

set ::clock_tree_built 1
read_sdc_checked constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::dont_use
set_routing_layers \
  -signal [join $::route_layers($level) -] \
  -clock  [join $::clock_layers($level) -]

set block [ord::get_db_block]

# Hold margins in shift mode, in ps. Paths between registers of one tree
# keep the base margin: they drift little from the tree to sign-off. Paths
# that start at a port, whose budget counts from the mean over every tree,
# or at a register of another tree keep the cross margin: at the top such
# paths read 17 ps (SS) and 15 ps (FF) worse on the routed layout than
# after the tree, and sign-off about 15 ps worse again (run r09). A margin
# of 30 ps on every path added 1,504 buffers on r09's tree, most of them on
# scan paths between neighbours at FF. The partition met shift-mode hold at
# sign-off without repair (run r08) and is repaired only where it misses.
#
# Paths from an input port into a tree whose scan clock passes the scan delay
# chain keep the port margin. Their budget counts from the register nearest
# the mean, on the core tree, whose scan clock runs through the long repeated
# net to the spine's multiplexer; that net read 37 ps slower here than on the
# routed layout, and the chain stayed as it was. The ingress inputs into the
# csi registers thus read 42 ps worse at sign-off than here (r10: -7.9 ps
# here once the gated registers were timed, -50.3 ps at sign-off).
#
# With 30 ps of cross margin, input wgt3_credit into u_part3 still read
# -2.4 ps at sign-off at FF (r12, 2 endpoints), so the cross margin is 40.
#
# Paths from an input port into a partition keep the port margin too. Flat
# timing counts their budget from the register nearest the mean over both
# levels, which at FF lies 16 ps earlier than the mean of the top's own
# registers, and the routed trunk to u_part0 reached its clock pin some
# 40 ps later than the others, though the tree had balanced them here. At
# 40 ps of margin here, wgt0_credit and scan_in[0] to [5] into u_part0 read
# +20.0 ps at the top's sign-off and -5.1 ps in flat timing at FF (r14). At
# the port margin, on r14's tree, one more buffer took the worst of them to
# +2.1 ps in flat timing (r15): the repair stops once this stage's estimate
# reads 60 ps, and the path lost 58 ps from here to flat timing.
if {$level eq "csm_top"} {
  set base_margin  10
  set cross_margin 40
  set port_margin  60
} else {
  set base_margin  0
  set cross_margin 0
  set port_margin  0
}

# The tree a register hangs on: the first cell up its clock net that is no
# buffer, inverter or clock gate, such as a clock multiplexer.
proc tree_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set net [$input getNet]
      continue
    }
    return [$inst getName]
  }
  return ""
}

# Takes back a set_false_path -hold -to PINS, as reset_path would.
proc reset_hold_to {pins} {
  set keys(-to) $pins
  array set flags {}
  set arg_error 0
  set to [sta::parse_to_arg keys flags arg_error]
  if {$arg_error} {
    error "reset_hold_to: pins not found"
  }
  sta::reset_path_cmd NULL {} $to min
}

# Whether a pin lies on a hardened partition
set block_module [expr {[info exists partition_settings] ? [$partition_settings eval set top_module] : ""}]
proc on_partition {pin} {
  if {![string match */* [get_full_name $pin]]} { return 0 }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  expr {[[$inst getMaster] getName] eq $::block_module}
}

# Register clock pin of an endpoint or a startpoint pin, or "" for a port.
proc register_root {pin} {
  if {![string match */* [get_full_name $pin]]} { return "" }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return "" }
  return [tree_root $clock]
}

# The class of a hold path: "port" from an input port into a tree behind the
# scan delay chain or into a partition, "cross" from another port or tree or
# into a port or a partition, "base" between registers of one tree.
proc hold_class {path} {
  set end   [get_property $path endpoint]
  set begin [get_property $path startpoint]
  set end_root   [register_root $end]
  set start_root [register_root $begin]
  if {$start_root eq "" && ($end_root in $::delayed_roots || [on_partition $end])} {
    return port
  }
  if {$end_root eq "" || $start_root eq "" || $start_root ne $end_root} {
    return cross
  }
  return base
}

# Worst hold slack of each class at each corner, over the paths under limit
# ps; a class without such a path reads "none".
proc class_slacks {limit} {
  set worst [dict create]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $limit] {
      set key [hold_class $path]/$corner
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  return $worst
}

proc shift_hold {} {
  list \
    [expr {[sta::worst_slack_scene ss min] * 1e12}] \
    [expr {[sta::worst_slack_scene ff min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd ss min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]
}

estimate_parasitics -placement
lassign [shift_hold] ss_before ff_before ss_tns_before ff_tns_before
puts [format "shift_hold: before, hold WNS %.1f ps at SS, %.1f ps at FF" $ss_before $ff_before]

# ============================================================================
# Repair
# ============================================================================

# SHIFT_HOLD_REPAIR=0 leaves the repair out, so that the closing check can
# be seen to fail on a tree that misses shift-mode hold.
set repair [expr {![info exists ::env(SHIFT_HOLD_REPAIR)] || $::env(SHIFT_HOLD_REPAIR)}]

set cells_before [llength [$block getInsts]]
set cross_count 0
set port_count 0

# The clock multiplexers behind the scan delay chain that the clock tree
# stage puts in front of the earlier domains.
set delayed_roots {}
foreach inst [$block getInsts] {
  if {![string match scan_delay_* [$inst getName]]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![string match scan_delay_* [[$load getInst] getName]]} {
      lappend delayed_roots [[$load getInst] getName]
    }
  }
}
set delayed_roots [lsort -unique $delayed_roots]
puts "shift_hold: trees behind the scan delay chain: [expr {$delayed_roots eq {} ? "none" : [join $delayed_roots ", "]}]"
set top_margin [expr {max($cross_margin, $port_margin)}]
if {$repair && min($ss_before, $ff_before) < $top_margin} {
  set was [dict create]
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [$inst getPlacementStatus]
  }
  repair_hold_guarded -hold_margin $base_margin

  # Endpoints of paths from a port into a tree behind the scan delay chain
  # or into a partition under the port margin; of other paths from a port or another tree, or
  # into a port or a partition, under the cross margin.
  set ports [dict create]
  set cross [dict create]
  set others {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $top_margin] {
      set end   [get_property $path endpoint]
      set slack [get_property $path slack]
      set name  [get_full_name $end]
      set class [hold_class $path]
      if {$class eq "port" && $slack < $port_margin} {
        dict set ports $name $end
      } elseif {$class ne "base" && $slack < $cross_margin} {
        dict set cross $name $end
      } else {
        lappend others $end
      }
    }
  }
  set cross [dict merge $cross $ports]
  set cross_count [dict size $cross]
  set port_count  [dict size $ports]
  puts "shift_hold: $cross_count endpoints from ports or other trees under $cross_margin ps"
  puts "shift_hold: $port_count endpoints from ports under $port_margin ps"

  # A second round at the cross margin, with the other endpoints' hold cut
  # for its length only, and a third at the port margin, with every other
  # endpoint's hold cut.
  set others [lsort -unique $others]
  set others [lmap pin $others {expr {[dict exists $cross [get_full_name $pin]] ? [continue] : $pin}}]
  if {$cross_count} {
    if {$others ne {}} {
      set_false_path -hold -to $others
    }
    repair_hold_guarded -hold_margin $cross_margin
    if {$port_count && $port_margin > $cross_margin} {
      set cut [dict values [dict filter $cross script {name pin} {expr {![dict exists $ports $name]}}]]
      if {$cut ne {}} {
        set_false_path -hold -to $cut
      }
      repair_hold_guarded -hold_margin $port_margin
      if {$cut ne {}} {
        reset_hold_to $cut
      }
    }
    if {$others ne {}} {
      reset_hold_to $others
    }
  }

  # Only the new buffers move in legalization.
  foreach inst [$block getInsts] {
    if {[dict exists $was [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name]} {
      $inst setPlacementStatus [dict get $was $name]
    }
  }
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
}
lassign [shift_hold] ss_after ff_after ss_tns_after ff_tns_after
set class_worst [class_slacks $top_margin]
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "shift_hold: after, hold WNS %.1f ps at SS, %.1f ps at FF, %d cells added" $ss_after $ff_after $added]

write_db $out_dir/5_1_shift.odb

# ============================================================================
# Report
# ============================================================================

set report [open $out_dir/5_1_shift.rpt w]
puts $report "shift-mode hold of $top_module ($level) after the clock tree, placement parasitics\n"
puts $report [format "%-30s %10s %10s" figure before after]
puts $report [format "%-30s %10.1f %10.1f" "hold WNS at SS, ps" $ss_before $ss_after]
puts $report [format "%-30s %10.1f %10.1f" "hold TNS at SS, ps" $ss_tns_before $ss_tns_after]
puts $report [format "%-30s %10.1f %10.1f" "hold WNS at FF, ps" $ff_before $ff_after]
puts $report [format "%-30s %10.1f %10.1f" "hold TNS at FF, ps" $ff_tns_before $ff_tns_after]
puts $report [format "%-30s %10d" "base hold margin, ps" $base_margin]
puts $report [format "%-30s %10d" "cross hold margin, ps" $cross_margin]
puts $report [format "%-30s %10d" "port hold margin, ps" $port_margin]
foreach class {base cross port} {
  set values {}
  foreach corner {ss ff} {
    lappend values [expr {[dict exists $class_worst $class/$corner]
                          ? [format %.1f [dict get $class_worst $class/$corner]] : "none"}]
  }
  puts $report [format "%-30s %10s %10s" "$class hold WNS at SS, FF, ps" {*}$values]
}
puts $report [format "%-30s %10d" "classes timed under, ps" $top_margin]
puts $report [format "%-30s %10d" "cross endpoints repaired" $cross_count]
puts $report [format "%-30s %10d" "port endpoints repaired" $port_count]
puts $report [format "%-30s %10d" "clock-gate arcs freed" $freed_arcs]
puts $report [format "%-30s %10d" "cells added" $added]
puts $report [format "%-30s %10d s" "run time" [expr {[clock seconds] - $start}]]
puts $report ""
close $report
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay min -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_1_shift.rpt
}

# The stage fails if the repair leaves shift-mode hold negative.
set misses {}
foreach {corner slack} [list SS $ss_after FF $ff_after] {
  if {$slack < 0} {
    lappend misses [format "shift-mode hold WNS %.1f ps at %s after repair" $slack $corner]
  }
}
if {$misses ne {}} {
  check_fail shift_hold $misses
}
