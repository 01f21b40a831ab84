# ============================================================================
# final.tcl : fill, final views, GDS and extracted timing
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)

set start    [clock seconds]
set platform [file join $::env(FLOW_HOME) platforms asap7]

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

read_db $::env(INPUT_DB)
source $::rc_file
source flow/rc_fit_$level.tcl

# Timing is reported with the functional constraints as written, scan_en
# held low, as sign-off reads them.
set ::clock_tree_built 1
read_sdc_checked constraints/$level.func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Fill
# ============================================================================

# The placer fills each gap with the flavour of its neighbours, so every
# flavour's fill is offered.
set fillers {}
foreach filler $::filler_cells {
  foreach flavour {L R SL} {
    set name [regsub {_[A-Z]+$} $filler _$flavour]
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend fillers $name
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Every site of every row must be taken, by a cell or by fill.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  if {[$master isFiller]} {
    incr fill_count
  }
}
if {$cell_area != $row_area} {
  check_fail fill [list [format "%.3f um2 of the rows stay empty" [expr {($row_area - $cell_area) / double($dbu) / $dbu}]]]
}

# ============================================================================
# Views
# ============================================================================

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v

# ============================================================================
# GDS
# ============================================================================

# The DEF is read with the platform's layer map and every LEF named by its
# full path, since the .lyt finds its LEFs relative to the DEF's folder and
# would drop the vias without an error. The LEF cells are then emptied and
# filled from the kit's GDS, so the cells stay instances. Macros without a
# GDS in the kit stay empty and are read as their LEF pins. A hardened
# block's GDS, its 6_final.gds beside its LEF, is read last and replaces the
# library cells with the same copies from the kit.
set cell_gds {}
foreach lef $::cell_lefs {
  regsub {_1x_(\d+a)\.lef$} [file tail $lef] {_\1.gds} name
  lappend cell_gds [file join $platform gds $name]
}
set black_boxes {}
foreach lef $::macro_lefs {
  set name [file rootname [file tail $lef]]
  set gds [file join $platform gds $name.gds]
  if {[file exists $gds]} {
    lappend cell_gds $gds
  } else {
    lappend black_boxes $name
  }
}
set block_gds {}
set lefs [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]
if {[info exists block_lefs]} {
  foreach lef $block_lefs {
    lappend lefs $lef
    lappend block_gds [file join [file dirname $lef] 6_final.gds]
  }
}

set stream {
import sys
import klayout.db as db

tech_file, def_file, gds_file, top_name, lefs, sources, blocks, black_boxes = sys.argv[1:9]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for source in sources.split():
    layout.read(source)
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for block in blocks.split():
    layout.read(block, replace)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top_name)
missing = [name for name in empty if name not in black_boxes.split()]
output.write(gds_file)
print("cells", sum(1 for _ in output.each_cell()), "empty", " ".join(empty) or "none")
if missing:
    sys.exit("no GDS for " + " ".join(missing))
}
set lyt [file join $platform KLayout asap7.lyt]
foreach gds [concat $cell_gds $block_gds] {
  if {![file exists $gds]} {
    check_fail gds [list "no file $gds"]
  }
}
set gds_log [exec $::env(PYTHON_EXE) -c $stream $lyt $out_dir/6_final.def $out_dir/6_final.gds \
  $top_module [join $lefs] [join $cell_gds] [join $block_gds] [join $black_boxes] 2>@1]
puts "final: GDS $gds_log"
regexp -line {empty (.*)$} $gds_log -> empty_cells

# ============================================================================
# Extraction
# ============================================================================

# One rule set serves every corner, so the SPEF files hold the same values,
# the typical one for the partition's views. Each is read for its own corner,
# since a single read leaves the fast corner on the slow one's parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
foreach corner {SS FF TT} {
  write_spef $out_dir/6_final.$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner [string tolower $corner] $out_dir/6_final.$corner.spef
}

# ============================================================================
# Report
# ============================================================================

set wns      [expr {[sta::worst_slack_scene ss max] * 1e12}]
set tns      [expr {[sta::total_negative_slack_scene_cmd ss max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene ff min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]

# Hold once more with scan_en free, which takes in the shift paths
unset_case_analysis [get_ports scan_en]
set shift_hold [expr {[sta::worst_slack_scene ff min] * 1e12}]
set_case_analysis 0 [get_ports scan_en]

# Late arrival and slew at each register clock pin by clock, macros included
set arrivals [dict create]
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  dict lappend arrivals [get_name [lindex [get_property $pin clocks] 0]] [get_property $pin arrival_max_rise]
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}

set core [$block getCoreArea]
set core_area  [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set macro_area 0.0
set std_area   0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set std_area [expr {$std_area + $area}]
    incr cells
  }
}

tee -variable lengths -quiet {report_wire_length -net * -detailed_route -summary}
set wire_length 0.0
foreach {line length} [regexp -all -inline -line {^M\d+\s+([\d.]+)um} $lengths] {
  set wire_length [expr {$wire_length + $length}]
}

set report [open $out_dir/6_final.rpt w]
puts $report "final views of $top_module ($level), OpenRCX parasitics, functional constraints\n"
puts $report [format "%-34s %10.1f ps" "setup WNS at SS" $wns]
puts $report [format "%-34s %10.1f ps" "setup TNS at SS" $tns]
puts $report [format "%-34s %10.1f ps" "hold WNS at FF" $hold_wns]
puts $report [format "%-34s %10.1f ps" "hold TNS at FF" $hold_tns]
puts $report [format "%-34s %10.1f ps" "hold WNS at FF, scan_en free" $shift_hold]
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  puts $report [format "%-34s %10.1f ps" "$clock arrival at SS, least" [lindex $values 0]]
  puts $report [format "%-34s %10.1f ps" "$clock arrival at SS, mean" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts $report [format "%-34s %10.1f ps" "$clock arrival at SS, most" [lindex $values end]]
}
puts $report [format "%-34s %10.1f ps" "clock pin slew at SS, most" $clock_slew]
puts $report [format "%-34s %10d" "cells (no tap or fill)" $cells]
puts $report [format "%-34s %10d" "fill cells" $fill_count]
puts $report [format "%-34s %10.1f um2" "cell area (no tap or fill)" $std_area]
puts $report [format "%-34s %10.1f %%" "utilization" [expr {100 * $std_area / ($core_area - $macro_area)}]]
puts $report [format "%-34s %10.0f um" "wire length" $wire_length]
puts $report [format "%-34s %s" "empty cells in the GDS" $empty_cells]
puts $report [format "%-34s %10d s" "run time" [expr {[clock seconds] - $start}]]
puts $report ""
close $report

foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1 >> $out_dir/6_final.rpt
  report_clock_skew -scenes $corner -digits 1 >> $out_dir/6_final.rpt
}
report_checks -scenes ss -path_delay max -group_path_count 20 -sort_by_slack -format end >> $out_dir/6_final.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 -sort_by_slack -format end >> $out_dir/6_final.rpt
report_checks -scenes ss -path_delay max -fields {slew cap fanout} -digits 1 >> $out_dir/6_final.rpt
report_checks -scenes ff -path_delay min -fields {slew cap fanout} -digits 1 >> $out_dir/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/6_final.rpt

# ============================================================================
# Picture
# ============================================================================

# Drawn off screen 1,000 pixels wide and cut to 12 colours, which keeps the
# dense routing under 150 kB
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $out_dir/6_final.full.png
exec convert $out_dir/6_final.full.png -colors 12 $out_dir/6_final.png
file delete $out_dir/6_final.full.png
if {[file size $out_dir/6_final.png] > 150000} {
  error "final: 6_final.png is [file size $out_dir/6_final.png] bytes"
}
