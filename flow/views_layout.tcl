# ============================================================================
# views_layout.tcl : hand-off abstract and netlists
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(VIEW_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)

write_abstract_lef -bloat_occupied_layers $out_dir/$top_module.lef

# ============================================================================
# Netlists
# ============================================================================

# Physical-only masters: fill and decap (spacers), taps, end caps and
# antenna diodes, none of which has a logic function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[$master isFiller] || $type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

set used [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts [format "views: %-28s %7d physical-only" $name $count]
}

write_verilog -remove_cells $physical $out_dir/$top_module.v

# The physical netlist keeps every instance and its supply pins, as the
# layout holds them.
write_verilog -include_pwr_gnd $out_dir/$top_module.physical.v
