# ============================================================================
# place.tcl : placement, scan stitching and timing repair
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.cfg.tcl"}]
source flow/scan.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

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

read_db $out_dir/3_pdn.odb
read_sdc_checked constraints/$level.func.sdc
source $::rc_file

# Every stage estimates with the level's values fitted to OpenRCX. With the
# platform's, the top's M6 spine nets carried 25% less capacitance than
# extracted (median, run r09), and R was within 10% for 30% of the nets.
source flow/rc_fit_$level.tcl

# scan_en is freed here, so that repair buffers its 6,000 loads and hold
# repair sees the shift paths. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en only changes in test mode, where every flop runs on the 10 ns
# scan_clk, and neither sign-off mode times it. Its setup against core_clk is
# cut, so that only slew, load and hold shape its buffer tree.
set_false_path -setup -from [get_ports scan_en]

set_routing_layers \
  -signal [join $::route_layers($level) -] \
  -clock  [join $::clock_layers($level) -]
set_dont_use $::dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area  [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
  set macro_area 0.0
  set cell_area  0.0
  set cells      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* $name]} {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] ne "CORE_WELLTAP" && ![string match TIE* $name]} {
        incr cells
      }
    }
  }
  list $core_area $macro_area $cell_area $cells
}

# ============================================================================
# Global placement
# ============================================================================

# Cells held in boxes through global placement: flops by name, and the gates
# that drive the listed nets back to the nearest registers and ports. The
# names are collected before buffer removal, which can rename the nets.
set held_names {}
if {[info exists held_groups]} {
  foreach group $held_groups {
    lassign $group box patterns nets
    set names {}
    foreach pattern $patterns {
      set matched 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
          lappend names [$inst getName]
          incr matched
        }
      }
      if {!$matched} {
        error "place: no flop matches $pattern"
      }
    }
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "place: no net $net_name"
      }
      set pending [list $net]
      set cone {}
      while {$pending ne {}} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [$inst getName] in $cone} continue
          lappend cone [$inst getName]
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend pending [$input getNet]
            }
          }
        }
      }
      lappend names {*}$cone
    }
    lappend held_names [list $box [lsort $names]]
  }
}

# Synthesis buffers go before placement. The repair below sizes and buffers
# the nets again with placed wires.
remove_buffers

lassign [area_figures] core_area macro_area cell_area
if {[info exists place_density]} {
  set density $place_density
} else {
  set density [expr {$cell_area / ($core_area - $macro_area) + $density_margin}]
}

if {[info exists placement_keepouts]} {
  foreach box $placement_keepouts {
    create_blockage -region $box
  }
}

# Held cells, spread 2 um apart in rows that fill their box
set held {}
set held_report {}
foreach group $held_names {
  lassign $group box names
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(($x1 - $x0) / 2.0))}]
  set rows    [expr {max(1, ([llength $insts] + $columns - 1) / $columns)}]
  set index 0
  foreach inst $insts {
    set x [expr {$x0 + ($index % $columns) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($index / $columns) * ($y1 - $y0) / $rows}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    lappend held $inst
    incr index
  }
  lappend held_report [format "held cells         %10d in %.2f %.2f %.2f %.2f" [llength $insts] $x0 $y0 $x1 $y1]
}

set placement_options {}
if {[info exists keep_resize_below_overflow]} {
  lappend placement_options -keep_resize_below_overflow $keep_resize_below_overflow
}
global_placement -timing_driven -routability_driven -density $density {*}$placement_options

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The hold-buffer bands and keep-outs have done their work once the logic is
# spread. The detailed placer would take them for hard blockages, so they go
# here.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ============================================================================
# Scan chains
# ============================================================================

stitch_scan_chains $scan_groups $scan_max_length $sync_pattern $out_dir/4_place.scan
global_connect

# ============================================================================
# Tie cells
# ============================================================================

# Synthesis leaves one tie cell for each constant, which at the top drove
# up to 224 pins across the die. Where the settings ask, every load gets a
# tie cell of its own beside it.
if {[info exists tie_separation]} {
  set tie_ports {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
      set lib [get_name [get_property $lib_cell library]]
      dict set tie_ports $lib/[$master getName]/[$mterm getName] 1
    }
  }
  foreach port [dict keys $tie_ports] {
    repair_tie_fanout -separation $tie_separation $port
  }
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement

# The resizer leaves ports and nets under case analysis alone. Inputs that
# the settings name are freed for the buffering and the electrical repair,
# and held again for timing repair, since they open paths that the mode
# never times.
if {[info exists repair_free_inputs]} {
  dict for {port value} $repair_free_inputs {
    unset_case_analysis [get_ports $port]
  }
}

# Every switching port gets a buffer of its own, so that a port never meets
# logic directly and the outside load sees one known driver.
buffer_ports -inputs -outputs

# Long nets get their repeaters here, aimed place_slew_margin percent under the
# slew limit (the level's settings), since extraction reads the far pins of
# long repeated nets slower than this estimate.
repair_design -slew_margin $::place_slew_margin

if {[info exists repair_free_inputs]} {
  dict for {port value} $repair_free_inputs {
    set_case_analysis $value [get_ports $port]
  }
}
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Save
# ============================================================================

write_db  $out_dir/4_place.odb
write_sdc $out_dir/4_place.sdc

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
lassign [area_figures] core_area macro_area cell_area cells
set free_area [expr {$core_area - $macro_area}]
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double($dbu)}]
set margin [expr {([[$block getDieArea] dx] - [$core dx]) / double($dbu)}]
set utilization [expr {$cell_area / $free_area}]

set wns [expr {[sta::worst_slack_scene ss max] * 1e12}]
set tns [expr {[sta::total_negative_slack_scene_cmd ss max] * 1e12}]

set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {kind pattern} {scan SDFH* gate ICG* buffer BUF* inverter INV* tap TAPCELL* tie TIE* slvt *_SL} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
}

set report [open $out_dir/4_place.rpt w]
puts $report "placement of $top_module ($level), setup at SS with placement parasitics\n"
puts $report [format "WNS                %10.1f ps" $wns]
puts $report [format "TNS                %10.1f ps" $tns]
puts $report [format "placed cells       %10d (no tap, tie, fill or decap)" $cells]
puts $report [format "cell area          %10.1f um2 (taps included)" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "core area          %10.1f um2" $core_area]
puts $report [format "utilization        %10.1f %%" [expr {100 * $utilization}]]
puts $report [format "placement density  %10.3f" $density]
foreach line $held_report {
  puts $report $line
}
if {$utilization_target ne {}} {
  set width [expr {($cell_area / $utilization_target + $macro_area) / $core_height + $margin}]
  puts $report [format "width at %2.0f%%       %10.1f um (core height %.2f um)" \
    [expr {100 * $utilization_target}] $width $core_height]
}
puts $report ""
foreach kind {scan gate buffer inverter tap tie slvt} {
  puts $report [format "%-18s %10d" "$kind cells" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $report "\nscan chains"
set scan [open $out_dir/4_place.scan]
puts $report [read $scan]
close $scan
close $report

report_checks -scenes ss -path_delay max -group_path_count 20 -sort_by_slack -format end >> $out_dir/4_place.rpt
report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 >> $out_dir/4_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/4_place.rpt

# ============================================================================
# Picture
# ============================================================================

# The picture is drawn off screen at 10 pixels a micron, since smaller cells
# are left out, then scaled down, softened and cut to 16 colours. The cells'
# texture would otherwise take the file over 150 KB. Macro names are written
# on at a fixed size afterwards, since the viewer's own labels shrink with
# the picture.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $out_dir/4_place.full.png

set die    [$block getDieArea]
set width  1000
set height [expr {$width * [$die dy] / double([$die dx])}]
set labels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set w [expr {[$box getDX] * $width / double([$die dx])}]
  set h [expr {[$box getDY] * $height / double([$die dy])}]
  if {max($w, $h) < 80} continue
  set dx [expr {round((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $width / [$die dx] - $width / 2.0)}]
  set dy [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $height / [$die dy] - $height / 2.0)}]
  set angle [expr {$h > $w ? 270 : 0}]
  set size  [expr {min(14, int(0.9 * max($w, $h) / (0.62 * [string length [$inst getName]])))}]
  lappend labels -pointsize $size -annotate [format "%dx%d%+d%+d" $angle $angle $dx $dy] [$inst getName]
}
exec convert $out_dir/4_place.full.png -resize ${width}x -blur 0x0.6 \
  -font DejaVu-Sans -fill black -gravity center {*}$labels \
  -colors 16 $out_dir/4_place.png
file delete $out_dir/4_place.full.png
if {[file size $out_dir/4_place.png] > 150000} {
  error "place: 4_place.png is [file size $out_dir/4_place.png] bytes"
}
