# ============================================================================
# check_place.tcl : placed database against constraints, macros and supply
# ============================================================================

set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
set mode     $::env(MODE)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$out_dir/4_place.odb"}]
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
set report   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out_dir/4_check_$mode.rpt"}]

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    check_fail inputs [list "no file $file"]
  }
}

# ============================================================================
# Design
# ============================================================================

set files $::lib_files(SS)
if {[info exists block_libs(SS)]} {
  lappend files {*}$block_libs(SS)
}
foreach file $files {
  read_liberty $file
}
read_db $database

# ============================================================================
# Checks
# ============================================================================

read_sdc_checked $sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every register behind it unclocked in scan shift. Such gates
# get SE held at 0 in this session instead, with ENA left free, so that the
# clock reaches their registers as it does in the silicon.
set open_gates {}
foreach cell [get_cells -quiet -filter "ref_name=~ICG*"] {
  set pin [get_pins [get_full_name $cell]/SE]
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend open_gates $pin
  }
}
if {$open_gates ne {}} {
  set_case_analysis 0 $open_gates
  puts "check_place: [llength $open_gates] clock gates held open by SE, timed with SE at 0"
}

# An asynchronous input carries a bound from its pin and no input delay,
# which check_setup reports as a missing delay. Such a port passes only if a
# set_max_delay starts at it, and it then gets a zero delay in this session.
tee -variable messages -quiet {check_setup -verbose}
set lines [split $messages \n]
set index [lsearch -regexp $lines {input ports? missing set_input_delay}]
if {$index >= 0} {
  set unbounded {}
  foreach line [lrange $lines [expr {$index + 1}] end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} break
    set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
    if {$ends eq {} || ![[lindex $ends 0] is_path_delay]} {
      lappend unbounded $name
      continue
    }
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $name]
    puts "check_place: $name has no input delay and is bounded by set_max_delay, taken as asynchronous"
  }
  if {$unbounded ne {}} {
    check_fail "constraints ($mode, $sdc)" [concat [list "inputs with neither an input delay nor a bound"] $unbounded]
  }
}

check_constraints "$mode, $sdc"
check_macros
check_supply [file rootname $report]

set channel [open $report w]
puts $channel "checks of $database in $mode mode ($sdc)\n"
puts $channel [format "%-12s %s" sdc "every name matches"]
puts $channel [format "%-12s %s" constraints "check_setup clean"]
puts $channel [format "%-12s %s" macros "placed, fixed, inside the core, on the grids, apart"]
puts $channel [format "%-12s %s" supply "every supply pin on its net, grids connected"]
close $channel
puts "check_place: every check passed"
