# ============================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set corner  $::env(CORNER)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
foreach file $::lib_files($corner) {
  read_liberty $file
}

read_db $::env(INPUT_DB)
source $::rc_file
source flow/rc_fit_$level.tcl

# A routed database comes with its extracted parasitics and a built tree,
# whose insertion delay the views must carry.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
}

# The views leave out the driving cell, which write_timing_model would add to
# every arc.
set ::abstract_view 1
read_sdc constraints/$level.func.sdc
if {$::env(SPEF) eq ""} {
  estimate_parasitics -placement
}

set view $out_dir/${top_module}_$corner.lib
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef
}

# ============================================================================
# Report
# ============================================================================

set report [open $out_dir/abstract_$corner.rpt w]
puts $report "timing view of $top_module at $corner from $::env(INPUT_DB)\n"
puts $report [format "%-12s %s" view $view]
puts $report [format "%-12s %d bytes" size [file size $view]]

set channel [open $view]
set text [read $channel]
close $channel
puts $report [format "%-12s %d" pins [regexp -all {\n\s*pin\s*\(} $text]]
puts $report [format "%-12s %d" arcs [regexp -all {\n\s*timing\s*\(} $text]]

if {$corner eq "SS"} {
  set channel [open $out_dir/$top_module.lef]
  set text [read $channel]
  close $channel
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
  puts $report [format "\n%-12s %s" lef $out_dir/$top_module.lef]
  puts $report [format "%-12s %s x %s um" size $width $height]
  puts $report [format "%-12s %d" pins [regexp -all {\n\s*PIN\s} $text]]
  foreach supply {VDD VSS} {
    set layers [lsort -unique [regexp -all -inline "PIN $supply\\M.*?END $supply" $text]]
    set found [regexp -all -inline {LAYER\s+(\w+)} [lindex $layers 0]]
    puts $report [format "%-12s %s" $supply [lsort -unique [dict values $found]]]
  }
}
close $report
