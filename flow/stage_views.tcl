# ============================================================================
# stage_views.tcl : netlist and estimated parasitics of an unrouted stage
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage   $::env(STAGE_NAME)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
file mkdir $out_dir

# ============================================================================
# Libraries and design
# ============================================================================

set files $::lib_files(SS)
if {[info exists block_libs(SS)]} {
  lappend files {*}$block_libs(SS)
}
foreach file $files {
  read_liberty $file
}

read_db $::env(INPUT_DB)
source $::rc_file
source flow/rc_fit_$level.tcl

set ::clock_tree_built 1
read_sdc_checked constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

# The estimate is the one the stage timed with. Its wire values do not
# depend on the corner, so one file serves every corner.
estimate_parasitics -placement -spef_file $out_dir/$stage.SS.spef
foreach corner {FF TT} {
  file copy -force $out_dir/$stage.SS.spef $out_dir/$stage.$corner.spef
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$stage.v
puts "stage_views: wrote $out_dir/$stage.v and $out_dir/$stage.{SS,FF,TT}.spef"
