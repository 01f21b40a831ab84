# ============================================================================
# route.tcl : global route, repair, antennas and detailed route
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
source flow/hold_guard.tcl
source flow/endpoints.tcl
source flow/path_parts.tcl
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

read_db $out_dir/5_1_shift.odb
source $::rc_file
source flow/rc_fit_$level.tcl

set ::clock_tree_built 1
read_sdc_checked constraints/$level.func.sdc

# scan_en stays free, as in placement, so that the shift paths get hold
# repair too.
unset_case_analysis [get_ports scan_en]

# The functional mode holds scan_en low and the shift mode gives it half of
# the 10 ns scan clock, so its setup against core_clk is cut to keep repair
# off paths that never switch at that rate. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

set_propagated_clock [all_clocks]
set_dont_use $::dont_use

set block [ord::get_db_block]

# ============================================================================
# Clock parasitics
# ============================================================================

# With route_clock_estimate placement (the level's settings), each clock net
# gets the tree stage's estimate again after every global-route estimate,
# one net at a time (est::estimate_parasitic_net), so that repair times the
# clocks as the tree stage built them. The layer values are centred on
# signal nets and read the top's clock nets 29 to 36 ps late against
# extraction at the partition pins and the top's registers, where the tree
# stage's estimate reads them within 12 ps (record r17); the routed top then
# lost 27 to 47 ps of setup, most of it in the capturing clocks (records r17
# and r18). The signal nets keep their global-route estimate. A net that
# repair changes gets the global-route estimate again until the next round.
set ::route_clock_nets {}
if {[info exists ::route_clock_estimate] && $::route_clock_estimate eq "placement"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend ::route_clock_nets [$net getName]
    }
  }
  if {$::route_clock_nets eq {}} {
    check_fail "clock parasitics" [list "route_clock_estimate is placement, but no net is a clock net"]
  }
} elseif {[info exists ::route_clock_estimate] && $::route_clock_estimate ne "global_routing"} {
  check_fail "clock parasitics" [list "route_clock_estimate is $::route_clock_estimate, not placement or global_routing"]
}

proc estimate_routes {} {
  estimate_parasitics -global_routing
  foreach name $::route_clock_nets {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      check_fail "clock parasitics" [list "clock net $name not found in the timing graph"]
    }
    est::estimate_parasitic_net $net
  }
}

# ============================================================================
# Settings
# ============================================================================

# Setup and hold margins of this stage, in ps. The partition keeps 12 ps of
# hold: the plan's 6 ps at sign-off, and about 6 ps that hold inside a block
# reads worse in flat timing than alone. The top's register paths read
# 6.4 ps worse at sign-off than here (r12: u_select.result_data[1][20]/D,
# +6.3 ps here, -0.04 ps at sign-off; r08 5.8 ps at an input port), so the
# former 6 ps left nothing. With its clock nets timed as the tree stage
# built them, the top lost 7.1 ps of hold from here to the routed database
# (12.0 to 4.9 ps at FF, on u_select's register and scan paths) and 27.5 ps
# of setup (+16.0 to -11.5 ps at SS), all of it in the data: the readback
# chains from u_config in the west end to u_spine_stage, about 25
# repeaters and 700 ps long, read up to 37 ps slower routed (record r19).
# The top therefore aims 40 ps of setup and 16 ps of hold here, so that
# the routed database meets its margins before the ECO stage's swaps.
set setup_margin [expr {$level eq "csm_part" ? 18 : 40}]
set hold_margin  [expr {$level eq "csm_part" ? 12 : 16}]

# Detailed routing starts only from a global route without overflow and
# with setup and hold at least this close to met, in ps.
set setup_limit  -10
set hold_limit   0

set_routing_layers \
  -signal [join $::route_layers($level) -] \
  -clock  [join $::clock_layers($level) -]

# ============================================================================
# Global route
# ============================================================================

# The usage table of the global router's last report: {layer usage
# overflow}, Total last.
proc route_globally {args} {
  tee -variable messages [concat global_route $args -verbose]
  set table {}
  foreach {line layer usage overflow} [regexp -all -inline -line \
      {^(M\d+|Total)\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages] {
    lappend table [list $layer $usage $overflow]
  }
  if {[lindex $table end 0] ne "Total"} {
    error "route: no usage table in the global router's report"
  }
  return [lrange $table end-[llength $::route_layer_names] end]
}

set ::route_layer_names {}
set last_layer [[[ord::get_db_tech] findLayer [lindex $::route_layers($level) 1]] getRoutingLevel]
for {set index 1} {$index <= $last_layer} {incr index} {
  lappend ::route_layer_names [[[ord::get_db_tech] findRoutingLayer $index] getName]
}

# The first routes of both levels left every layer below a third of its
# capacity (M2 at 32% in the partition and 25% at the top, M3 at 26% and
# 12%) with no congested cell, so the layers keep their full capacity.
pin_access
set first_route [route_globally -congestion_report_file $out_dir/5_2_congestion.rpt]
estimate_routes

set first_wns  [expr {[sta::worst_slack_scene ss max] * 1e12}]
set first_hold [expr {[sta::worst_slack_scene ff min] * 1e12}]

# ============================================================================
# Repair on global routes
# ============================================================================

# Extraction reads slower edges than global routes: at the top, repeaters of
# long nets that met the 150 ps limit here saw up to 191 ps at sign-off
# (r09), and with repair aimed 20% under the limit still 187.0 ps (r12:
# 13 pins, so those nets read up to 1.56 times their estimate). Repair aims
# route_slew_margin percent under the limit (the level's settings), as placement
# does, where the repeaters are planned.
repair_design -slew_margin $::route_slew_margin

global_route -start_incremental
detailed_placement
route_globally -end_incremental
estimate_routes

# Legalization and the rerouted nets cost some of what repair gains, so
# repair runs twice, each time on the routes of the round before.
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_hold_guarded -hold_margin $hold_margin

  global_route -start_incremental
  detailed_placement
  set final_route [route_globally -end_incremental -congestion_report_file $out_dir/5_2_congestion.rpt]
  estimate_routes
}

# ============================================================================
# Antennas
# ============================================================================

set antennas [check_antennas -report_file $out_dir/5_2_antenna.rpt]
if {$antennas} {
  global_route -start_incremental
  repair_antennas -iterations 5
  check_placement -verbose
  set final_route [route_globally -end_incremental -congestion_report_file $out_dir/5_2_congestion.rpt]
  estimate_routes
  set antennas [check_antennas -report_file $out_dir/5_2_antenna.rpt]
}

# ============================================================================
# Global route figures
# ============================================================================

set overflow [lindex $final_route end 2]
set wns      [expr {[sta::worst_slack_scene ss max] * 1e12}]
set tns      [expr {[sta::total_negative_slack_scene_cmd ss max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene ff min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]

write_db $out_dir/5_2_grt.odb
write_endpoint_slacks $out_dir/5_2_endpoints
write_path_parts $out_dir/5_2_paths.tsv 1000

set report [open $out_dir/5_2_route.rpt w]
puts $report "routing of $top_module ($level)\n"
puts $report "global route, global-route parasitics"
puts $report [format "%-34s %10.1f ps" "setup WNS at SS, first route" $first_wns]
puts $report [format "%-34s %10.1f ps" "hold WNS at FF, first route" $first_hold]
puts $report [format "%-34s %10.1f ps (margin %d)" "setup WNS at SS" $wns $setup_margin]
puts $report [format "%-34s %10.1f ps" "setup TNS at SS" $tns]
puts $report [format "%-34s %10.1f ps (margin %d)" "hold WNS at FF" $hold_wns $hold_margin]
puts $report [format "%-34s %10.1f ps" "hold TNS at FF" $hold_tns]
puts $report [format "%-34s %10d" "overflow" $overflow]
puts $report [format "%-34s %10d" "antenna violations" $antennas]
puts $report [format "%-34s %10d" "clock nets, tree stage's estimate" [llength $::route_clock_nets]]
puts $report [format "%-34s %10d s" "run time to here" [expr {[clock seconds] - $start}]]
puts $report "\nlayer usage, first and last global route"
foreach first $first_route last $final_route {
  puts $report [format "%-8s %8.2f %% %8.2f %%" [lindex $first 0] [lindex $first 1] [lindex $last 1]]
}
close $report

report_checks -scenes ss -path_delay max -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_2_route.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_2_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/5_2_route.rpt

# Detailed routing takes most of the run, so it starts only from a clean
# global route with timing nearly met.
set faults {}
if {$overflow > 0} {
  lappend faults "$overflow overflowing global-route edges"
}
# Bounds from the ports named in route_gate_ports leave the gate; they stay
# in the reports and in sign-off.
set gate_wns $wns
if {[info exists route_gate_ports] && $route_gate_ports ne {}} {
  set gate_wns {}
  foreach end [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    set from [get_full_name [get_property $end startpoint]]
    if {[$end is_path_delay] && $from in $route_gate_ports} continue
    set gate_wns [expr {[$end slack] * 1e12}]
    break
  }
  if {$gate_wns eq {}} {
    set gate_wns $wns
  }
  set report [open $out_dir/5_2_route.rpt a]
  puts $report [format "\nsetup WNS at SS without the bounds from %s: %.1f ps" [join $route_gate_ports ", "] $gate_wns]
  close $report
}
if {$gate_wns < $setup_limit} {
  lappend faults [format "setup WNS %.1f ps at SS, below %d" $gate_wns $setup_limit]
}
if {$hold_wns < $hold_limit} {
  lappend faults [format "hold WNS %.1f ps at FF, below %d" $hold_wns $hold_limit]
}
if {$faults ne {}} {
  set report [open $out_dir/5_2_route.rpt a]
  puts $report "\nstopped before detailed routing:"
  foreach fault $faults {
    puts $report "  $fault"
  }
  close $report
  check_fail "global route" $faults
}

# ============================================================================
# Detailed route
# ============================================================================

set_thread_count $::env(ROUTE_THREADS)
set route_start [clock seconds]

detailed_route \
  -output_drc $out_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
set drc_count [drt::detailed_route_num_drvs]

set antennas_after [check_antennas -report_file $out_dir/5_2_antenna.rpt]

write_db $out_dir/5_2_route.odb

# ============================================================================
# Report
# ============================================================================

tee -variable lengths -quiet {report_wire_length -net * -detailed_route -summary}
set wire_length 0.0
foreach {line length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $lengths] {
  set wire_length [expr {$wire_length + $length}]
}

set report [open $out_dir/5_2_route.rpt a]
puts $report "\ndetailed route"
puts $report [format "%-34s %10d" "DRC violations" $drc_count]
puts $report [format "%-34s %10d" "antenna violations" $antennas_after]
puts $report [format "%-34s %10.0f um" "wire length" $wire_length]
puts $report [format "%-34s %10d" "threads" $::env(ROUTE_THREADS)]
puts $report [format "%-34s %10d s" "detailed route time" [expr {[clock seconds] - $route_start}]]
puts $report [format "%-34s %10d s" "run time" [expr {[clock seconds] - $start}]]
close $report

# With the ECO stage to follow (ROUTE_HANDOFF, set by make's ECO=1), a few
# markers pass to it: it routes their nets again and fails on any left. The
# top's r11 route left one (an M2 wire against a partition's obstruction),
# which the ECO stage cleared. Without it, or beyond the handoff, the stage
# fails, and flow/route_clean.sh keeps final views off a marked database.
set handoff [expr {[info exists ::env(ROUTE_HANDOFF)] ? $::env(ROUTE_HANDOFF) : 0}]
if {$drc_count > $handoff} {
  check_fail "detailed route" [list "$drc_count DRC violations, listed in $out_dir/5_2_route_drc.rpt (at most $handoff handed to the ECO stage)"]
} elseif {$drc_count > 0} {
  puts "route: $drc_count DRC violations handed to the ECO stage, listed in $out_dir/5_2_route_drc.rpt"
}
