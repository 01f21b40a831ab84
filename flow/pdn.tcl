# ============================================================================
# pdn.tcl : power grid, supply pins and grid check
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.cfg.tcl"}]
source flow/checks.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]

proc add_straps {grid straps} {
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset -extend_to_core_ring
  }
}

proc macro_masters {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend names [$master getName]
    }
  }
  lsort -unique $names
}

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_straps core $core_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the cut spacing above M6, so the cuts are
# spread to the pitches that pass the kit's rules.
if {[lsearch -index 0 $core_straps M7] >= 0} {
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ============================================================================
# Memory grids
# ============================================================================

# The core straps stop this far from a macro. With the rows' own cut (the
# macro halo) the last rail under a macro edge lay in the straps' gap and was
# fed only along the rail from the straps beside the macro: 4.6 mV of VSS drop
# in the partition's row under the directory macro (run r06). Half the row cut
# takes the straps over that rail.
set strap_halo [expr {$macro_halo / 2}]

# The memories have their supply on M4, so M5 straps cross them.
set memories [macro_masters fake*]
if {$memories ne {}} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo [lrepeat 4 $strap_halo]
  add_straps memories $macro_straps
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# ============================================================================
# Partition grids
# ============================================================================

set partitions [macro_masters csm_partition]
if {$partitions ne {}} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
    -halo [lrepeat 4 $strap_halo]
  add_straps partitions $block_straps
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partitions -layers {M7 M8}
}

pdngen

# ============================================================================
# Check and save
# ============================================================================

global_connect
write_db $out_dir/3_pdn.odb
check_supply $out_dir/3_pdn

# ============================================================================
# Report
# ============================================================================

set report [open $out_dir/3_pdn.rpt w]
puts $report "power grid of $top_module ($level)\n"
puts $report "supply pins on $supply_pin_layer"
puts $report "\nstraps (layer, width, spacing, pitch, offset)"
foreach strap $core_straps {
  puts $report [format "  core        %-4s %7.3f %7.3f %7.3f %7.3f" {*}$strap]
}
foreach strap $macro_straps {
  puts $report [format "  memories    %-4s %7.3f %7.3f %7.3f %7.3f" {*}$strap]
}
if {[info exists block_straps]} {
  foreach strap $block_straps {
    puts $report [format "  partitions  %-4s %7.3f %7.3f %7.3f %7.3f" {*}$strap]
  }
}

puts $report "\nwires by net and layer (count, um2)"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set area [dict create]
  set count [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict incr count $layer
      set um2 [expr {[$box getDX] * [$box getDY] / 1e6}]
      dict set area $layer [expr {[dict exists $area $layer] ? [dict get $area $layer] + $um2 : $um2}]
    }
  }
  foreach layer [lsort [dict keys $area]] {
    puts $report [format "  %-4s %-4s %7d %10.1f" $net_name $layer [dict get $count $layer] [dict get $area $layer]]
  }
}

# Feed points for the static drop analysis: every M9 strap of a rail under
# each bump of that rail's array.
if {[info exists bump_pitch]} {
  set sources [open $out_dir/3_pdn.sources w]
  set dbu [$block getDbUnitsPerMicron]
  puts $report "\nbump feed points (net, layer, x, y) in 3_pdn.sources"
  foreach net_name {VDD VSS} {
    lassign $bump_origin($net_name) x0 y0
    set points 0
    for {set bx $x0} {$bx < $die_width} {set bx [expr {$bx + $bump_pitch}]} {
      for {set by $y0} {$by < $die_height} {set by [expr {$by + $bump_pitch}]} {
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {abs($x - $bx) <= $bump_size / 2} {
              puts $sources [format "%s M9 %.3f %.3f" $net_name $x $by]
              incr points
            }
          }
        }
      }
    }
    puts $report [format "  %-4s %5d points" $net_name $points]
  }
  close $sources
}
close $report
