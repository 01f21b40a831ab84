# ============================================================================
# views_sdc.tcl : stand-alone constraints of one mode
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set view    $::env(VIEW)
set block   $::env(BLOCK_LIB)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

# The port budgets refer to the register nearest the mean clock arrival at
# every corner, so both sign-off corners are loaded, each with its own
# parasitics, as the final stage loads them.
define_corners ss ff
foreach corner {SS FF} {
  set files $::lib_files($corner)
  if {$block ne ""} {
    lappend files [string map [list % $corner] $block]
  }
  foreach file $files {
    read_liberty -corner [string tolower $corner] $file
  }
}

read_db $::env(INPUT_DB)
source $::rc_file
foreach corner {SS FF} {
  read_spef -corner [string tolower $corner] [string map [list % $corner] $::env(SPEF)]
}

set ::clock_tree_built 1
read_sdc_checked constraints/$level.$mode.sdc
write_sdc -no_timestamp $view
