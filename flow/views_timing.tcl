# ============================================================================
# views_timing.tcl : hand-off timing model of one corner
# ============================================================================

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set view    $::env(VIEW)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

# Only this corner's libraries are loaded. With a second corner in the
# session, the fast model would carry the slow clock-to-output and hide hold
# misses at the top.
foreach file [concat $::lib_files($corner) $::env(BLOCK_LIBS)] {
  read_liberty $file
}

read_db $::env(INPUT_DB)
source $::rc_file
read_spef $::env(SPEF)
set ::clock_tree_built 1

# The model leaves the input drivers to the reader. The top's functional
# constraints set a driving cell without asking for ::abstract_view, so the
# command is silenced while they are read.
set ::abstract_view 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc_checked constraints/$level.func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

write_timing_model -library_name [file rootname [file tail $view]] -cell_name $top_module $view
