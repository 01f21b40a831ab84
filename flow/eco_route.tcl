# ============================================================================
# eco_route.tcl : edits, legalization and routing shared by the ECO stages
# ============================================================================
#
# The ECO stages (flow/eco.tcl, flow/eco_slew.tcl) edit a routed database in
# one session: eco_snapshot before the edits, eco_legalize and eco_free_nets
# after them between global_route -start_incremental and -end_incremental,
# then eco_route and eco_extract, each in a session of its own.

# Margins of the repairs, in ps. At the top, sign-off read hold 5.8 ps worse
# than the flow's final views (r08: -4.4 against +1.4 ps at an input port).
set setup_margin 5
set hold_margin  [expr {$::env(LEVEL) eq "csm_part" ? 6 : 8}]

set eco_platform [file join $::env(FLOW_HOME) platforms asap7]

# Worst setup slack at SS, worst hold slack at FF (ps), and the counts of
# slew and capacitance misses.
proc misses {} {
  list \
    [expr {[sta::worst_slack_scene ss max] * 1e12}] \
    [expr {[sta::worst_slack_scene ff min] * 1e12}] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

# Cells and connections before the edits, for eco_legalize and eco_free_nets.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_was [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_was [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set ::eco_pins [$net getName] [lsort $names]
  }
}

# Legalization in which only new, resized and moved cells move.
proc eco_legalize {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_was $name] && [lindex [dict get $::eco_was $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $::eco_was $name] 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_was $name]} {
      $inst setPlacementStatus [lindex [dict get $::eco_was $name] 2]
    }
  }
}

# Cells that are new, moved or resized since eco_snapshot.
proc eco_changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_was $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $::eco_was $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets with new pins or with pins on a changed cell, and the nets given,
# lose their wires to be routed again. (Routing the nets of every cell
# within a row of a changed one as well took 7,143 nets on the top, r09,
# and had not converged after an hour.) Returns those nets.
proc eco_free_nets {changed extra} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $::eco_pins [$net getName]] || [dict get $::eco_pins [$net getName]] ne [lsort $names]} {
      lappend touched $net
    }
  }
  lappend touched {*}$extra
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $touched
}

# Detailed route of the edited database into $out_dir/$name.odb, in a
# session of its own, with the router's markers in $out_dir/${name}_drc.rpt.
# It can stop with DRT-1231 on a pin that has lost every access point to
# the old wires around it, on a net that was not touched. The nets of that
# pin's cell then lose their wires too, and the route runs again. The nets
# freed are added to the caller's variable touched_var. Returns the
# router's violation count and the number of attempts.
proc eco_route {check name work_dir touched_var} {
  upvar 1 $touched_var touched
  set out_dir $::env(OUT_DIR)
  set level   $::env(LEVEL)
  set block   [ord::get_db_block]
  set attempts 0
  set limit    4
  while 1 {
    incr attempts
    write_db $out_dir/${name}_edit.odb
    set script [open $work_dir/route.tcl w]
    puts $script [list read_db $out_dir/${name}_edit.odb]
    puts $script [list set_thread_count $::env(ROUTE_THREADS)]
    puts $script [list set_routing_layers \
      -signal [join $::route_layers($level) -] \
      -clock  [join $::clock_layers($level) -]]
    puts $script [list detailed_route -output_drc $out_dir/${name}_drc.rpt -verbose 1]
    puts $script {puts "eco route: [drt::detailed_route_num_drvs] violations"}
    puts $script [list write_db $out_dir/$name.odb]
    close $script
    set log $work_dir/route_$attempts.log
    file delete -force $out_dir/$name.odb
    set failed [catch {exec openroad -no_init -exit $work_dir/route.tcl > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {!$failed && [file exists $out_dir/$name.odb]} {
      if {![regexp {eco route: (\d+) violations} $text -> drc_count]} {
        check_fail $check [list "no violation count in $log"]
      }
      return [list $drc_count $attempts]
    }
    set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$stuck eq {} || $attempts >= $limit} {
      check_fail $check [list "detailed route failed in attempt $attempts, see $log"]
    }
    set freed 0
    foreach {match pin} $stuck {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        check_fail $check [list "DRT-1231 names $pin, which matches no cell"]
      }
      # The cell's clock net keeps its wires unless the stuck pin is on
      # it. Routed again, a leaf moves its registers' arrivals: in r12's
      # partition, hold repaired to 6 ps before the route read -8.4 ps
      # after it, from a register on the freed leaf straight into a scan
      # input, a path with no cell to repair.
      set stuck_pin [string range $pin [expr {[string last / $pin] + 1}] end]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $stuck_pin} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
        lappend touched $net
      }
    }
    set touched [lsort -unique $touched]
    puts "$check: route attempt $attempts stopped on [expr {[llength $stuck] / 2}] pins without access, $freed more nets freed"
  }
}

# OpenRCX on a database, in a session of its own, because
# extract_parasitics drops the router's patches from the database it works
# on. Writes the SPEF given, with its script and log beside it.
proc eco_extract {db spef} {
  set stem [file rootname $spef]
  set script [open $stem.tcl w]
  puts $script [list read_db $db]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file [file join $::eco_platform rcx_patterns.rules]]
  puts $script [list write_spef $spef]
  close $script
  exec openroad -no_init -exit $stem.tcl > $stem.log 2>@1
}
