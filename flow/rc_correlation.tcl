# ============================================================================
# rc_correlation.tcl : layer RC estimate against OpenRCX, net by net
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level     $::env(LEVEL)
set build_dir [setting BUILD_DIR build]
set tech_dir  [setting TECH_DIR build/tech]

source $tech_dir/setup.tcl
source flow/$level.cfg.tcl

set db_file      [setting DB      $build_dir/$level/6_final.odb]
set spef_file    [setting SPEF    $build_dir/$level/6_final.TT.spef]
set current_files [setting RC_FILE [list $tech_dir/rc.tcl flow/rc_fit_$level.tcl]]
set fit_file     [setting FIT     ""]
set report_file  [setting REPORT  $build_dir/reports/$level.rc.rpt]
set table_file   [setting TABLE   $build_dir/reports/$level.rc.csv]

# Nets are judged above this routed length, and a net agrees when both
# figures lie within the tolerance of the extraction.
set min_length 20.0
set tolerance  0.10
set goal       0.90

proc fail {lines} {
  foreach line $lines {
    puts "\[ERROR\] rc_correlation: $line"
  }
  error "rc_correlation: [llength $lines] fault(s), listed above"
}

foreach file [concat [list $db_file $spef_file] $current_files] {
  if {![file exists $file]} {
    fail [list "no file $file"]
  }
}

# ============================================================================
# Layer values
# ============================================================================

# Values as the flow gives them: kohm/um and fF/um for wires, kohm a cut.
proc read_rc {path} {
  set values [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      dict set values r,$layer [expr {$r * 1e3}]
      dict set values c,$layer $c
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
      dict set values r,$via [expr {$r * 1e3}]
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
      dict set values r,$kind [expr {$r * 1e3}]
      dict set values c,$kind $c
    }
  }
  close $channel
  return $values
}

# The set-up's values, then the level's fit, as every stage reads them
set current [dict create]
foreach file $current_files {
  set current [dict merge $current [read_rc $file]]
}
set have_fit [expr {$fit_file ne ""}]
if {$have_fit && ![file exists $fit_file]} {
  fail [list "no file $fit_file"]
}
if {$have_fit} {
  set fitted [dict merge $current [read_rc $fit_file]]
}

# ============================================================================
# Routed lengths
# ============================================================================

# Pin loads come from the typical views, as the extraction is typical.
set libs $::lib_files(TT)
if {[info exists block_libs(TT)]} {
  lappend libs {*}$block_libs(TT)
}
foreach lib $libs {
  read_liberty $lib
}

if {[file extension $db_file] eq ".def"} {
  set channel [open $tech_dir/lef.list]
  foreach lef [split [read $channel] \n] {
    if {$lef ne "" && ![string match #* $lef]} {
      read_lef $lef
    }
  }
  close $channel
  if {[info exists block_lefs]} {
    foreach lef $block_lefs {
      read_lef $lef
    }
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Wire layers M1 to M9 and the cuts between them, by layer number
set wire_layers {}
set via_layers  {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[regexp {^M[1-9]$} $name]} {
    lappend wire_layers [list [$layer getNumber] $name]
  } elseif {[regexp {^V[1-8]$} $name]} {
    lappend via_layers [list [$layer getNumber] $name]
  }
}

# Macros and hardened blocks carry no signal metal below their own pins, so
# a net over them sees less coupling than one over standard cells.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Share of a box's area that lies over macros
proc over_macros {x0 y0 x1 y1} {
  set area [expr {max(1.0, double($x1 - $x0) * ($y1 - $y0))}]
  set covered 0.0
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
    set dy [expr {min($y1, $my1) - max($y0, $my0)}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  expr {min(1.0, $covered / $area)}
}

# Escapes differ between the database and SPEF, so names are compared bare.
set nets [dict create]
set boxes [dict create]
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set counts [drt::route_layer_lengths $wire]
  set lengths {}
  set total 0.0
  foreach pair $wire_layers {
    set length [expr {[lindex $counts [lindex $pair 0]] / double($dbu)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set vias {}
  foreach pair $via_layers {
    lappend vias [lindex $counts [lindex $pair 0]]
  }
  set name [string map {\\ {}} [$net getName]]
  dict set nets $name [list [string tolower $kind] $total $lengths $vias]
  set box [$net getTermBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set boxes $name [concat [lmap value $corners {format %.2f [expr {$value / double($dbu)}]}] \
    [format %.3f [over_macros {*}$corners]]]
}

set pin_caps [dict create]
foreach net [get_nets *] {
  set name [string map {\\ {}} [[sta::sta_to_db_net $net] getName]]
  if {[dict exists $nets $name]} {
    dict set pin_caps $name [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
  }
}

# ============================================================================
# Extraction
# ============================================================================

# Totals of each D_NET: resistance as the sum of its resistors, capacitance
# as the net's own figure, which is wire only (ground and coupling, no pins).
set channel [open $spef_file]
set lines [split [read $channel] \n]
close $channel

set design ""
set r_scale 1.0
set c_scale 1e3
set names [dict create]
set extracted [dict create]
set faults {}
set section header
foreach line $lines {
  switch -glob -- $line {
    {\*D_NET *} {
      set section net
      lassign [split [string trim $line]] - index stated
      set net [string map {\\ {}} [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
      set res_sum 0.0
      set cap_sum 0.0
    }
    {\*CAP*} { set section cap }
    {\*RES*} { set section res }
    {\*CONN*} { set section conn }
    {\*END*} {
      if {abs($cap_sum - $stated) > 1e-3 * abs($stated) + 1e-9} {
        lappend faults "net $net states [format %.4g $stated] but its capacitors sum to [format %.4g $cap_sum]"
      }
      if {[dict exists $extracted $net]} {
        lappend faults "net $net appears twice"
      }
      dict set extracted $net [list [expr {$res_sum * $r_scale}] [expr {$stated * $c_scale}]]
      set section between
    }
    {\*NAME_MAP*} { set section map }
    {\*DESIGN *} { regexp {"(.*)"} $line -> design }
    {\*R_UNIT *} {
      lassign $line - value unit
      set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
    }
    {\*C_UNIT *} {
      lassign $line - value unit
      set c_scale [expr {$value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
    }
    default {
      switch -- $section {
        cap {
          if {$line ne ""} {
            set cap_sum [expr {$cap_sum + [lindex $line end]}]
          }
        }
        res {
          if {$line ne ""} {
            set res_sum [expr {$res_sum + [lindex $line end]}]
          }
        }
        map {
          if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index $name
          }
        }
      }
    }
  }
}
unset lines

set top [$block getName]
if {$design ne $top} {
  lappend faults "SPEF is of design \"$design\", the database of \"$top\""
}

# ============================================================================
# Comparison
# ============================================================================

set layer_names {}
foreach pair $wire_layers {
  lappend layer_names [lindex $pair 1]
}
set via_names {}
foreach pair $via_layers {
  lappend via_names [lindex $pair 1]
}

# Estimate of one net from a set of layer values: {ohm fF}
proc estimate {values lengths vias} {
  set r 0.0
  set c 0.0
  foreach layer $::layer_names length $lengths {
    if {$length > 0} {
      if {![dict exists $values r,$layer]} {
        fail [list "no value for $layer in the RC file"]
      }
      set r [expr {$r + $length * [dict get $values r,$layer]}]
      set c [expr {$c + $length * [dict get $values c,$layer]}]
    }
  }
  foreach via $::via_names count $vias {
    if {$count > 0} {
      set r [expr {$r + $count * [dict get $values r,$via]}]
    }
  }
  return [list $r $c]
}

# The layer holding most of a net's length
proc main_layer {lengths} {
  set best 0
  for {set index 1} {$index < [llength $lengths]} {incr index} {
    if {[lindex $lengths $index] > [lindex $lengths $best]} {
      set best $index
    }
  }
  return [lindex $::layer_names $best]
}

set judged {}
set missing 0
foreach {net record} $nets {
  lassign $record kind total lengths vias
  if {$total <= $min_length} continue
  if {![dict exists $extracted $net]} {
    incr missing
    if {$missing <= 10} {
      lappend faults "routed net $net ([format %.1f $total] um) is not in the SPEF"
    }
    continue
  }
  lappend judged $net
}
if {$missing > 10} {
  lappend faults "[expr {$missing - 10}] more routed nets are not in the SPEF"
}
if {$judged eq {}} {
  lappend faults "no routed net is longer than $min_length um"
}
if {$faults ne {}} {
  fail $faults
}

# Per-net ratios of estimate to extraction, for one set of values
proc compare {values} {
  set rows {}
  foreach net $::judged {
    lassign [dict get $::nets $net] kind total lengths vias
    lassign [dict get $::extracted $net] r_rcx c_rcx
    lassign [estimate $values $lengths $vias] r_est c_est
    set r_ratio [expr {$r_rcx > 0 ? $r_est / $r_rcx : 1e9}]
    set c_ratio [expr {$c_rcx > 0 ? $c_est / $c_rcx : 1e9}]
    set pins [expr {[dict exists $::pin_caps $net] ? [dict get $::pin_caps $net] : 0.0}]
    set load_ratio [expr {($c_est + $pins) / max(1e-9, $c_rcx + $pins)}]
    lappend rows [list $net $kind $total [main_layer $lengths] $r_est $r_rcx $r_ratio $c_est $c_rcx $c_ratio $load_ratio]
  }
  return $rows
}

proc within {ratio} {
  expr {abs($ratio - 1.0) <= $::tolerance}
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

# Share within tolerance, and the 10th, 50th and 90th percentile of the
# error, over the rows of one group
proc summary {rows column} {
  set good 0
  set errors {}
  foreach row $rows {
    set ratio [lindex $row $column]
    if {[within $ratio]} {
      incr good
    }
    lappend errors [expr {100.0 * ($ratio - 1.0)}]
  }
  set sizes [lsort -real [lmap error $errors {expr {abs($error)}}]]
  set errors [lsort -real $errors]
  list [llength $rows] [expr {100.0 * $good / max(1, [llength $rows])}] \
    [percentile $errors 0.1] [percentile $errors 0.5] [percentile $errors 0.9] \
    [percentile $sizes $::goal]
}

set sets [list current $current]
if {$have_fit} {
  lappend sets fitted $fitted
}
foreach {label values} $sets {
  set rows($label) [compare $values]
}

# ============================================================================
# Table for the fit
# ============================================================================

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel [join [concat net kind length_um [lmap layer $layer_names {set _ L_$layer}] \
  [lmap via $via_names {set _ N_$via}] r_rcx_ohm c_rcx_ff x0_um y0_um x1_um y1_um over_macro] ,]
foreach {net record} $nets {
  lassign $record kind total lengths vias
  if {![dict exists $extracted $net]} continue
  lassign [dict get $extracted $net] r_rcx c_rcx
  puts $channel [join [concat [list $net $kind [format %.3f $total]] \
    [lmap length $lengths {format %.3f $length}] $vias \
    [list [format %.4f $r_rcx] [format %.6f $c_rcx]] [dict get $boxes $net]] ,]
}
close $channel

# ============================================================================
# Report
# ============================================================================

file mkdir [file dirname $report_file]
set report [open $report_file w]

puts $report "RC correlation of $top ($level)"
puts $report "database    $db_file"
puts $report "extraction  $spef_file"
puts $report "current     [join $current_files {, }]"
puts $report "fitted      [expr {$have_fit ? $fit_file : "none"}]"
puts $report ""
puts $report "Nets longer than $min_length um, signal and clock, with detailed-route lengths."
puts $report "R is wire and vias. C is wire only, ground and coupling, and is judged."
puts $report "C and pins adds the typical pin loads to both sides and is not judged."
puts $report "Error is estimate over extraction less one."
puts $report ""

set verdict {}
puts $report "The table gives the share of nets within 10%, and the error that 90% of"
puts $report "nets stay within."
puts $report [format "\n%-8s %6s   %8s %8s   %8s %8s   %8s %8s" values nets "R in" "R 90%" "C in" "C 90%" "C+pin in" "C+pin 90%"]
foreach {label values} $sets {
  set all $rows($label)
  lassign [summary $all 6] count r_share - - - r_bound
  lassign [summary $all 9] count c_share - - - c_bound
  lassign [summary $all 10] count load_share - - - load_bound
  puts $report [format "%-8s %6d   %7.1f%% %7.1f%%   %7.1f%% %7.1f%%   %7.1f%% %7.1f%%" \
    $label $count $r_share $r_bound $c_share $c_bound $load_share $load_bound]
  if {$label eq "current"} {
    if {$r_share < 100 * $goal} {
      lappend verdict [format "R within 10%% for %.1f %% of nets, goal %.0f %%" $r_share [expr {100 * $goal}]]
    }
    if {$c_share < 100 * $goal} {
      lappend verdict [format "C within 10%% for %.1f %% of nets, goal %.0f %%" $c_share [expr {100 * $goal}]]
    }
  }
}

foreach {label values} $sets {
  puts $report "\nSpread by main layer and kind, $label values (error in %)"
  puts $report [format "%-12s %6s   %6s %7s %7s %7s   %6s %7s %7s %7s" \
    group nets "R in" "R p10" "R p50" "R p90" "C in" "C p10" "C p50" "C p90"]
  set groups [dict create]
  foreach row $rows($label) {
    lassign $row net kind total layer
    if {$kind eq "clock"} {
      dict lappend groups clock $row
    } else {
      dict lappend groups $layer $row
    }
  }
  foreach group [concat $layer_names clock] {
    if {![dict exists $groups $group]} continue
    set group_rows [dict get $groups $group]
    lassign [summary $group_rows 6] count r_share r10 r50 r90
    lassign [summary $group_rows 9] count c_share c10 c50 c90
    puts $report [format "%-12s %6d   %5.1f%% %+7.1f %+7.1f %+7.1f   %5.1f%% %+7.1f %+7.1f %+7.1f" \
      $group $count $r_share $r10 $r50 $r90 $c_share $c10 $c50 $c90]
  }
}

foreach {label values} $sets {
  foreach {name column} {R 6 C 9} {
    set unit [expr {$name eq "R" ? "ohm" : "fF"}]
    puts $report "\nWorst nets by $name, $label values"
    puts $report [format "%-48s %-6s %8s %-5s %10s %10s %8s" net kind um layer "est $unit" "rcx $unit" error]
    set worst [lsort -decreasing -command {apply {{a b} {
      expr {abs($a - 1.0) < abs($b - 1.0) ? -1 : (abs($a - 1.0) > abs($b - 1.0) ? 1 : 0)}
    }}} -index $column $rows($label)]
    foreach row [lrange $worst 0 9] {
      lassign $row net kind total layer r_est r_rcx r_ratio c_est c_rcx c_ratio
      set est [expr {$name eq "R" ? $r_est : $c_est}]
      set rcx [expr {$name eq "R" ? $r_rcx : $c_rcx}]
      puts $report [format "%-48s %-6s %8.1f %-5s %10.2f %10.2f %+7.1f%%" \
        [string range $net 0 47] $kind $total $layer $est $rcx [expr {100.0 * ([lindex $row $column] - 1.0)}]]
    }
  }
}

puts $report ""
if {$verdict eq {}} {
  puts $report "PASS current values within 10% for at least [expr {round(100 * $goal)}]% of nets in R and C"
} else {
  foreach line $verdict {
    puts $report "FAIL $line"
  }
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel

if {$verdict ne {}} {
  fail $verdict
}
