# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and scan flops
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set netlist $::env(NETLIST)

source $::env(TECH_DIR)/setup.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.cfg.tcl"}]
source flow/checks.tcl
set_thread_count $::env(THREADS)

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Side of a macro that holds its signal pins, after orientation.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [dict create \
      west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr sides $nearest
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0
}

# ============================================================================
# Design
# ============================================================================

read_lef $::tech_lef
foreach file [concat $::cell_lefs $::macro_lefs] {
  read_lef $file
}
if {[info exists block_lefs]} {
  foreach file $block_lefs {
    read_lef $file
  }
}

read_verilog $netlist
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Outline and rows
# ============================================================================

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $::site

source $::tracks_file

set core      [$block getCoreArea]
set core_llx  [um [$core xMin]]
set core_lly  [um [$core yMin]]
set core_urx  [um [$core xMax]]
set core_ury  [um [$core yMax]]

# ============================================================================
# Macros
# ============================================================================

# Stacks run down from the north edge of the core, flush with its side.
set stack_top(west_stack) $core_ury
set stack_top(east_stack) $core_ury
set dealt [dict create]
set macro_report {}

foreach entry $macro_plan {
  lassign $entry master_name slot orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no master $master_name"
  }

  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend candidates [$inst getName]
    }
  }
  set candidates [lsort -dictionary $candidates]
  dict incr dealt $master_name
  set index [dict get $dealt $master_name]
  if {$index > [llength $candidates]} {
    error "floorplan: $master_name has [llength $candidates] instances, the plan places more"
  }
  set name [lindex $candidates [expr {$index - 1}]]

  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  switch [lindex $slot 0] {
    west_stack {
      set x [expr {ceil($core_llx / $macro_grid_x - 1e-6) * $macro_grid_x}]
      set y [snap [expr {$stack_top(west_stack) - $height}] $macro_grid_y]
      set stack_top(west_stack) $y
    }
    east_stack {
      set x [snap [expr {$core_urx - $width}] $macro_grid_x]
      set y [snap [expr {$stack_top(east_stack) - $height}] $macro_grid_y]
      set stack_top(east_stack) $y
    }
    north_middle {
      set x [snap [expr {($core_llx + $core_urx - $width) / 2}] $macro_grid_x]
      set y [snap [expr {$core_ury - $height}] $macro_grid_y]
    }
    at {
      lassign [lrange $slot 1 2] x y
    }
    default {
      error "floorplan: unknown slot $slot for $name"
    }
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend macro_report [format "%-28s %-20s %-6s %9.3f %9.3f %8.3f %8.3f" \
    $name $master_name [$inst getOrient] $x $y $width $height]
}

check_macros

# ============================================================================
# Rows, taps and keep-outs
# ============================================================================

# A level may cut its rows further off the macros' sides (macro_halo_x).
set halo_x [expr {[info exists macro_halo_x] ? $macro_halo_x : $macro_halo}]
tapcell \
  -distance       $tap_distance \
  -tapcell_master $::tap_cell \
  -endcap_master  $::tap_cell \
  -halo_width_x   $halo_x \
  -halo_width_y   $macro_halo

# Half-density band in front of each memory's pin edge, so that hold buffers
# on its inputs find room next to the pins.
set band_report {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "csm_partition"} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  switch [pin_side $inst] {
    west  { set region [list [expr {$x0 - $halo_x - $pin_band_width}] $y0 [expr {$x0 - $halo_x}] $y1] }
    east  { set region [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + $pin_band_width}] $y1] }
    south { set region [list $x0 [expr {$y0 - $macro_halo - $pin_band_width}] $x1 [expr {$y0 - $macro_halo}]] }
    north { set region [list $x0 [expr {$y1 + $macro_halo}] $x1 [expr {$y1 + $macro_halo + $pin_band_width}]] }
  }
  create_blockage -region $region -max_density $pin_band_density
  lappend band_report [format "%-28s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [pin_side $inst] {*}$region]
}

# ============================================================================
# Pins
# ============================================================================

# Ports in the order of the plan, bus bits in ascending order.
proc ordered_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> bit]} {
        lappend bits [list $bit $port]
      }
    }
    if {$bits eq {}} {
      error "floorplan: no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

set pin_report {}
set planned {}
foreach entry $pin_plan {
  lassign $entry edge from to layer_name names
  set layer  [[$db getTech] findLayer $layer_name]
  set pitch  [um [$layer getPitch]]
  set width  [um [$layer getWidth]]
  set offset [um [$layer getOffset]]
  set ports  [ordered_ports $names]
  set count  [llength $ports]
  set step   [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set start  [expr {$count > 1 ? $from : ($from + $to) / 2}]

  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$start + $i * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      north { set location [list $along $die_height]; set size [list $width 0.2] }
      south { set location [list $along 0];           set size [list $width 0.2] }
      west  { set location [list 0 $along];           set size [list 0.2 $width] }
      east  { set location [list $die_width $along];  set size [list 0.2 $width] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
  lappend planned {*}$ports
  lappend pin_report [format "%-6s %8.3f %8.3f %-3s %4d  %s" $edge $from $to $layer_name $count $names]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $planned} {
    error "floorplan: port [$bterm getName] has no place in the pin plan"
  }
}

# ============================================================================
# Scan flops
# ============================================================================

# Every plain flop becomes a scan flop of the same threshold voltage, with SE
# on scan_en. SI is stitched after global placement. Flops with an
# asynchronous reset (the reset synchronizers) have another master and stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set kept    [dict create]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} $master_name -> suffix]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx1_$suffix]
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  dict incr swapped $master_name
}

# ============================================================================
# Save and report
# ============================================================================

write_db $out_dir/2_floorplan.odb

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set free_area [expr {$core_area - $macro_area}]

set report [open $out_dir/2_floorplan.rpt w]
puts $report "floorplan of $top_module ($level)\n"
puts $report [format "die              %9.3f x %7.3f um" $die_width $die_height]
puts $report [format "core             %9.3f %9.3f %9.3f %9.3f um" $core_llx $core_lly $core_urx $core_ury]
puts $report [format "core area        %9.1f um2" $core_area]
puts $report [format "macro area       %9.1f um2" $macro_area]
puts $report [format "cell area        %9.1f um2 (netlist, taps and scan flops)" $cell_area]
puts $report [format "utilization      %9.1f %%" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "rows             %9d" [llength [$block getRows]]]
puts $report "\nmacros (instance, master, orientation, x, y, width, height)"
foreach line $macro_report {
  puts $report "  $line"
}
puts $report "\nhold-buffer bands (instance, pin side, x0, y0, x1, y1)"
foreach line $band_report {
  puts $report "  $line"
}
puts $report "\npins (edge, from, to, layer, count, ports)"
foreach line $pin_report {
  puts $report "  $line"
}
puts $report "\nscan flops swapped"
dict for {master count} $swapped {
  puts $report [format "  %-28s %6d" $master $count]
}
puts $report "sequential cells left as they are"
dict for {master count} $kept {
  puts $report [format "  %-28s %6d" $master $count]
}
close $report
