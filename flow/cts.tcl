# ============================================================================
# cts.tcl : clock tree, post-tree timing repair
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

source $::env(TECH_DIR)/setup.tcl
source flow/$level.cfg.tcl
source flow/checks.tcl
source flow/hold_guard.tcl
set_thread_count $::env(THREADS)

set start [clock seconds]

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
read_sdc_checked constraints/$level.func.sdc
source $::rc_file
source flow/rc_fit_$level.tcl

set_routing_layers \
  -signal [join $::route_layers($level) -] \
  -clock  [join $::clock_layers($level) -]
set_dont_use $::dont_use

set block [ord::get_db_block]

# ============================================================================
# Settings
# ============================================================================

# Tree buffers and clock gates are SLVT. The reset ports' bound caps the
# clock latency at the top (about 450 ps at SS), and the LVT tree left the
# top's registers near 510 ps.
set clock_buffer    BUFx12_ASAP7_75t_SL
set delay_buffers   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# A gated group is left alone while its mean arrival at SS is this close to
# the mean of all registers, in ps.
set balance_tolerance 6

# SRAM clock taps are looked for among tree nets that arrive this early
# before the register mean, in ps.
set tap_window      {30 140}
set tap_candidates  8
set sram_sizes      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Tapped registers sit on port paths, which are held to the mean at every
# corner. Their taps are SLVT like the tree, since LVT taps that met the mean
# at SS left a mask register 52 and 63 ps early at TT and FF (r08 sign-off).
set port_sizes      {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# A tap size or net whose link to the pin buffer leaves a slower edge than
# this at SS, in ps, is taken only when no other is in reach. With placement
# parasitics the mask register of wgt2_tx saw 151.7 ps there, and 221.5 ps
# at sign-off (r09, against the 150 ps limit).
set tap_slew_limit  90

# Delay cell of the scan clock's alignment chain, SLVT like the tree
set scan_delay_buffer BUFx2_ASAP7_75t_SL

# Sizes tried on the delay buffers in front of the ungated registers
set chain_sizes     {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Setup and hold margins of this stage, in ps. The partition keeps 12 ps of
# hold: the plan's 6 ps at sign-off, and about 6 ps that hold inside a block
# reads worse in flat timing than alone. The top keeps 6 for its own
# registers' paths to the partitions.
set setup_margin    27
set hold_margin     [expr {$level eq "csm_part" ? 12 : 6}]

# ============================================================================
# Tree queries
# ============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_tree_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# The clock gate in front of a register clock pin, or "root NET" for the
# ungated tree that starts at NET.
proc group_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return [list root [$net getName]]
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [$inst getName]
    }
    if {![is_tree_buffer $inst] || [string match clkbuf_tap_* [$inst getName]]} {
      return [list root [$net getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Register clock pins by group, macros left out, and the clock of each group.
proc register_groups {} {
  global group_clock
  set groups [dict create]
  set group_clock [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    set group [group_of $iterm]
    dict lappend groups $group $pin
    dict set group_clock $group [get_name [lindex [get_property $pin clocks] 0]]
  }
  return $groups
}

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Parasitics of the named nets only, which keeps each trial below to a few
# milliseconds of timing update.
proc refresh {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

proc group_means {groups} {
  set means [dict create]
  dict for {group pins} $groups {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [late_arrival $pin]}]
    }
    dict set means $group [expr {$sum / [llength $pins]}]
  }
  return $means
}

# Balance point of each clock: the latest mean of its groups of at least 16
# registers. Early groups can be delayed, while a late one can hardly be
# sped up, so balancing to the mean of all left the largest gated group
# 30 ps late inside the partition.
proc register_means {groups means} {
  global group_clock
  set points [dict create]
  dict for {group pins} $groups {
    if {[llength $pins] < 16} continue
    set clock [dict get $group_clock $group]
    set mean [dict get $means $group]
    if {![dict exists $points $clock] || $mean > [dict get $points $clock]} {
      dict set points $clock $mean
    }
  }
  return $points
}

# Buffers and nets of the tree below a net, not past a clock gate.
proc tree_below {net} {
  set buffers {}
  set nets [list $net]
  set next [list $net]
  while {$next ne {}} {
    set level $next
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst] || [$inst findITerm A] ne $iterm} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend buffers $inst
        lappend nets $out
        lappend next $out
      }
    }
  }
  list $buffers $nets
}

# Moves every load of a net behind a new buffer and returns the buffer.
proc buffer_loads {net master name location} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  set behind [odb::dbNet_create $block ${name}_net]
  $behind setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm connect $behind
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $behind
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc unbuffer {buffer} {
  set in  [[$buffer findITerm A] getNet]
  set out [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [$out getITerms] {
    $iterm connect $in
  }
  odb::dbNet_destroy $out
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well before the flops. Their clock pins come off the net here and are
# hung on the register tree once it is built.
set sram_masters {}
foreach file $::macro_lefs {
  lappend sram_masters [file rootname [file tail $file]]
}

set sram_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] ni $sram_masters} continue
  lappend sram_clocks [list $iterm [$iterm getNet] [get_name [lindex [get_property $pin clocks] 0]]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# A register that stands alone, far from the others, gets a short branch of
# its own from the tree builder and its clock well before the mean: the top's
# weight-port mask registers beside their ports reached them 150 to 200 ps
# early (r08 clock tree). The settings name such registers in
# tapped_registers; they come off the net here and are hung on the balanced
# tree as the SRAMs are.
if {[info exists tapped_registers]} {
  foreach pattern $tapped_registers {
    set matched 0
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![string match $pattern [[$iterm getInst] getName]]} continue
      lappend sram_clocks [list $iterm [$iterm getNet] [get_name [lindex [get_property $pin clocks] 0]]]
      $iterm disconnect
      incr matched
    }
    if {!$matched} {
      error "cts: no register matches $pattern of tapped_registers"
    }
    puts "cts: $matched clock pins of $pattern taken off the tree"
  }
}

# ============================================================================
# Partition clock pins
# ============================================================================

# The tree builder would also pad the top's registers to the partitions'
# insertion delay behind a slow macro tree (registers at 830 to 920 ps at SS,
# the partition pins at 590 to 620). The partition clock pins come off the
# net here and get a trunk of their own once the register tree is built.
set block_clocks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] || [$master getName] in $sram_masters} continue
  lappend block_clocks [list $iterm [$iterm getNet] [get_name [lindex [get_property $pin clocks] 0]]]
  $iterm disconnect
}
puts "cts: [llength $block_clocks] partition clock pins taken off the tree"

# ============================================================================
# Clock roots
# ============================================================================

# A clock port that drives one logic cell, a clock multiplexer, gets that
# cell beside it at its largest size. The placer puts the cell among its
# other loads, away from the port, and the whole tree starts behind it. Once
# the tree is built the cell is kept from repair, which would otherwise clone
# it for the paths that start at the partitions' clock pins.
set clock_roots {}
set root_clock [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    set master [$root getMaster]
    if {[is_tree_buffer $root] || [$master isSequential] || [$master isBlock]} continue

    regexp {^(.*?)x[0-9p]+(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family fast suffix
    set largest $master
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set name [$candidate getName]
        if {![regexp "^${family}x\\d+${fast}_$suffix\$" $name]} continue
        if {[$candidate getWidth] > [$largest getWidth]} {
          set largest $candidate
        }
      }
    }
    $root swapMaster $largest
    set box [$port getBBox]
    $root setLocation [$box xMin] [$box yMin]
    puts "cts: [$root getName] ([$largest getName]) moved beside port [$port getName]"
    lappend clock_roots $root
    dict set root_clock [$root getName] [get_name $clock]
  }
}
if {$clock_roots ne {}} {
  detailed_placement
}

# ============================================================================
# Clock tree
# ============================================================================

# ============================================================================
# Register trunk
# ============================================================================

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name in_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $out
  return $buffer
}

proc output_net {buffer} {
  [$buffer findITerm Y] getNet
}

# A chain of trunk buffers from a net to a point, along the lane at lane_y,
# the first at the start and one for every trunk_spacing um after it.
# Returns the last buffer.
proc trunk_chain {net name from_x to_x lane_y} {
  global trunk_buffer trunk_spacing
  set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / $trunk_spacing)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [new_buffer $trunk_buffer ${name}_$stage $net]
    place_at $buffer [expr {$from_x + ($to_x - $from_x) * ($stage - 1) / $stages}] $lane_y
    set net [output_net $buffer]
  }
  puts [format "cts: trunk %s, %.0f um in %d stages" $name [expr {abs($to_x - $from_x)}] $stages]
  return $buffer
}

set trunk_buffer  BUFx24_ASAP7_75t_SL
set trunk_spacing 140.0
set clock_nets    {}
set dbu           [$block getDbUnitsPerMicron]

# The top's registers sit at the west end, 300 um from the clock root at the
# middle of the north edge. The tree builder left that distance to one weak
# wire from the clock multiplexer (registers at 530 ps at SS). Registers at
# the west end get a trunk of their own along the spine strip, and those
# near the middle (the spine station) a tap of their own at the root.
# Buffers that placement's repair put on a clock net, while the clock
# multiplexer still stood among the registers, come out first.
proc strip_buffers {net} {
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_buffer $inst] || [string match clkbuf* [$inst getName]]} continue
      puts "cts: repair buffer [$inst getName] taken off [$net getName]"
      unbuffer $inst
      set found 1
      break
    }
  }
}

if {[info exists register_trunk]} {
  lassign $register_trunk clock middle_radius
  foreach root $clock_roots {
    set net [[$root findITerm Y] getNet]
    if {[$net getName] ne $clock} continue
    strip_buffers $net
    lassign [$root getLocation] root_x root_y
    set root_x [expr {$root_x / double($dbu)}]
    set lane_y [expr {$spine_top + 1.5}]

    set west {}
    set middle {}
    set west_x 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x / double($dbu) - $root_x) > $middle_radius} {
        lappend west $iterm
        set west_x [expr {$west_x + $x / double($dbu)}]
      } else {
        lappend middle $iterm
      }
    }
    set west_x [expr {$west_x / [llength $west]}]

    # One root buffer beside the multiplexer drives every trunk, which
    # took 85 ps at SS from the multiplexer alone.
    set root_buffer [new_buffer $trunk_buffer clkbuf_root $net]
    place_at $root_buffer $root_x $lane_y
    set net [output_net $root_buffer]
    set trunk_net $net

    # The west chain keeps a lane of its own, 1.5 um north of the partition
    # trunk's, so that no other clock net runs beside the trunk.
    set last [trunk_chain $net clkbuf_trunk_west $root_x $west_x [expr {$lane_y + 1.5}]]
    foreach iterm $west {
      $iterm connect [output_net $last]
    }
    lappend clock_nets [output_net $last]

    set tap [new_buffer $trunk_buffer clkbuf_tap_middle $net]
    place_at $tap $root_x $lane_y
    foreach iterm $middle {
      $iterm connect [output_net $tap]
    }
    lappend clock_nets [output_net $tap]
    puts [format "cts: %d loads of %s behind the west trunk, %d at the middle" [llength $west] $clock [llength $middle]]
  }
  detailed_placement
}

# ============================================================================
# Gate taps
# ============================================================================

# Left to itself, the tree builder put the clock gates behind three levels
# of its own tree and two delay buffers, and built three more levels below
# each gate (297 ps at SS inside the partition). Each root's gates now hang
# on one strong buffer of their own and its registers on another, so that a
# gated register sees a tap, its gate and the tree below the gate. The tree
# is then built only on the register taps and the gated nets.
set tap_buffer BUFx24_ASAP7_75t_SL

proc centroid {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]
}

# Moves the loads onto a new tap buffer at their centroid, returns its net.
proc tap_onto {net loads name} {
  global tap_buffer
  set tap [new_buffer $tap_buffer $name $net]
  place_at $tap {*}[centroid $loads]
  foreach iterm $loads {
    $iterm connect [output_net $tap]
  }
  return [output_net $tap]
}

# Tree roots: each clock port's net, or the net behind its clock
# multiplexer, and for the register trunk the nets behind its taps.
set tree_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set net [$port getNet]
    foreach root $clock_roots {
      foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
          set net [[$root findITerm Y] getNet]
          break
        }
      }
    }
    if {[info exists register_trunk] && [$net getName] eq [lindex $register_trunk 0]} {
      lappend tree_roots {*}$clock_nets
    } else {
      lappend tree_roots $net
    }
  }
}

# The roots go in the order of their database ids. Sorted as text, their
# handles sorted by memory address, and six runs from the same inputs built
# one of two trees (record r21); by id they build r20's tree, byte for
# byte, from either of the placement stage's two results.
set clock_nets {}
set roots_by_id [dict create]
foreach net $tree_roots {
  dict set roots_by_id [$net getId] $net
}
foreach id [lsort -integer [dict keys $roots_by_id]] {
  set net [dict get $roots_by_id $id]
  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_gate [$iterm getInst]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set name [regsub -all {[^A-Za-z0-9]} [$net getName] _]
  set driver [driver_of $net]
  if {$gates eq {} && $driver ne {} && [string match clkbuf_tap_* [[$driver getInst] getName]]} {
    lappend clock_nets $net
  } elseif {$registers ne {}} {
    lappend clock_nets [tap_onto $net $registers clkbuf_tap_${name}_regs]
  }
  if {$gates ne {}} {
    tap_onto $net $gates clkbuf_tap_${name}_gates
  }
  puts "cts: $name, [llength $gates] gates and [llength $registers] registers on taps"
}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend clock_nets $gated
    }
  }
}
detailed_placement

foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set fast [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    $inst swapMaster [[ord::get_db] findMaster $fast]
  }
}

repair_clock_inverters

set tree_options [list -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets]
if {$clock_nets ne {}} {
  lappend tree_options -clk_nets [join [lmap net $clock_nets {$net getName}] " "]
  puts "cts: tree built on [llength $clock_nets] nets"
}
clock_tree_synthesis {*}$tree_options

set_propagated_clock [all_clocks]
foreach root $clock_roots {
  $root setDoNotTouch 1
}

# ============================================================================
# Leaf split
# ============================================================================

# A leaf net whose sinks the builder spread widely reads a clock slew over
# sign-off's 60 ps at TT once routed (r11: 62.2 ps on a 30-sink leaf 64 um
# wide, which read 56.4 ps here at SS; the next leaf read 47.3 ps here and
# 46.4 ps at sign-off; in r12 a 9-sink net of u_store read 48.8 ps here
# and 59.6 ps at sign-off). Such a net is cut in two along its longer side, and
# its second half gets a twin of its buffer, fed from the same net. Nets
# that clock no register, such as the clock gates' tap, answer to the
# general slew limit of 150 ps: r12's gate tap in the partition read
# 123.4 ps here and 167.7 ps at sign-off, so they are split over 100 ps.
set leaf_slew_bound 45
set gate_slew_bound 100

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set worst [tcl::mathfunc::max $worst [get_property $pin slew_max]]
  }
  return $worst
}

# The slew bound of a buffered clock net of four sinks or more, or "" for
# any other net: the leaf bound when it clocks a register, else the gates'.
proc split_bound {net} {
  if {[$net getSigType] ne "CLOCK"} { return "" }
  set driver [driver_of $net]
  if {$driver eq {}} { return "" }
  set inst [$driver getInst]
  if {![is_tree_buffer $inst] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { return "" }
  set sinks 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$sinks < 4} { return "" }
  expr {$registers ? $::leaf_slew_bound : $::gate_slew_bound}
}

proc split_leaf {net} {
  set driver [driver_of $net]
  set buffer [$driver getInst]
  set sinks [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
  }} $axis] $sinks]
  set half [expr {[llength $ordered] / 2}]
  set first  [lrange $ordered 0 [expr {$half - 1}]]
  set second [lrange $ordered $half end]
  set twin [new_buffer [[$buffer getMaster] getName] [$buffer getName]_split[incr ::split_count] [[$buffer findITerm A] getNet]]
  foreach iterm $second {
    $iterm connect [output_net $twin]
  }
  place_at $twin {*}[centroid $second]
  place_at $buffer {*}[centroid $first]
  list [$net getName] [llength $first] [llength $second]
}

# A new half that still reads over its bound is split again, up to three
# rounds in all. A net that kept its slew once split is left: its slew
# comes from its driver's input, and splitting it again gained nothing in
# a trial on the top (49.2 ps after each of two more rounds).
set split_count 0
set split_nets {}
set split_done [dict create]
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach net [$block getNets] {
    if {[dict exists $split_done [$net getName]]} continue
    set bound [split_bound $net]
    if {$bound eq ""} continue
    set slew [leaf_slew $net]
    if {$slew > $bound} {
      lappend over [list $net $slew]
    }
  }
  if {$over eq {}} break
  foreach pair $over {
    lassign $pair net slew
    lassign [split_leaf $net] name first second
    dict set split_done $name 1
    puts [format "cts: clock net %s at %.1f ps split into %d and %d sinks (round %d)" $name $slew $first $second $round]
  }
  lappend split_nets {*}$over
  detailed_placement
  estimate_parasitics -placement
}
set leaf_slew_after 0.0
set gate_slew_after 0.0
foreach net [$block getNets] {
  set bound [split_bound $net]
  if {$bound eq ""} continue
  if {$bound == $leaf_slew_bound} {
    set leaf_slew_after [tcl::mathfunc::max $leaf_slew_after [leaf_slew $net]]
  } else {
    set gate_slew_after [tcl::mathfunc::max $gate_slew_after [leaf_slew $net]]
  }
}
puts [format "cts: %d clock nets split, worst slew %.1f ps at SS on register nets (bound %d), %.1f ps on others (bound %d)" \
  [llength $split_nets] $leaf_slew_after $leaf_slew_bound $gate_slew_after $gate_slew_bound]

# ============================================================================
# Balance
# ============================================================================

proc goal {group} {
  global target group_clock
  dict get $target [dict get $group_clock $group]
}

proc off_target {group} {
  global means
  expr {abs([dict get $means $group] - [goal $group])}
}

proc pin_arrival {inst pin} {
  late_arrival [sta::find_pin [$inst getName]/$pin]
}

# Late arrival at FF, which the timer gives only in its report
proc fast_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene ff $pin
  set text [sta::redirect_string_end]
  set latest {}
  foreach {match value} [regexp -all -inline {\^\) r [-\d.]+:([-\d.]+)} $text] {
    if {$latest eq {} || $value > $latest} {
      set latest $value
    }
  }
  if {$latest eq {}} {
    error "cts: no arrival at FF on [get_full_name $pin]"
  }
  return $latest
}

# Mean arrival of a clock's registers at SS and FF, macros left out, which
# sign-off holds the port registers to at every corner
proc corner_means {clock} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {$clocks eq {} || [get_name [lindex $clocks 0]] ne $clock} continue
    set slow [expr {$slow + [late_arrival $pin]}]
    set fast [expr {$fast + [fast_arrival $pin]}]
    incr count
  }
  list [expr {$slow / $count}] [expr {$fast / $count}]
}

# Single-fanout buffers between the root of a tree and its ungated
# registers, nearest the registers first.
proc root_chain {net} {
  set chain {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst] || [$inst findITerm A] ne $iterm} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lassign [tree_below $out] buffers
      set gates 0
      foreach buffer [concat [list $inst] $buffers] {
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
          if {[is_gate [$load getInst]]} { incr gates }
        }
      }
      if {!$gates} { set next $inst }
    }
    if {$next eq {}} break
    set chain [linsert $chain 0 $next]
    set net [[$next findITerm Y] getNet]
    if {[llength [$net getITerms]] != 2} break
  }
  return $chain
}

# Whole delay buffers come out of a late ungated group while that brings it
# nearer the mean, and the chain is then resized one buffer at a time.
proc balance_root {groups group} {
  global means balance_tolerance chain_sizes delay_buffers
  set net [[ord::get_db_block] findNet [lindex $group 1]]
  set chain [root_chain $net]
  set target [goal $group]

  # An early group behind a trunk tap gets delay buffers below the tap. A
  # group on a clock root net is left alone, since its buffers would delay
  # every trunk.
  set count 0
  set driver [driver_of $net]
  set tapped [expr {$driver ne {} && [string match clkbuf_tap_* [[$driver getInst] getName]]}]
  while {$tapped && [dict get $means $group] < $target - $balance_tolerance && $count < 16} {
    set driver [[driver_of $net] getInst]
    set name "clkbuf_balance_[regsub -all {[^A-Za-z0-9]} [lindex $group 1] _]_$count"
    set buffer [buffer_loads $net [lindex $delay_buffers 0] $name [$driver getLocation]]
    set behind [[$buffer findITerm Y] getNet]
    set best {}
    foreach master $delay_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      refresh [list $net $behind]
      set means [group_means $groups]
      if {$best eq {} || [off_target $group] < [lindex $best 0]} {
        set best [list [off_target $group] $master]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    refresh [list $net $behind]
    set means [group_means $groups]
    puts [format "cts: %s early, %s added below the tap, %.1f ps off" [lindex $group 1] [lindex $best 1] [lindex $best 0]]
    set net $behind
    incr count
  }
  while {[dict get $means $group] > $target + $balance_tolerance && [llength $chain] > 1} {
    set buffer [lindex $chain 0]
    set mean [dict get $means $group]
    set delay [expr {[pin_arrival $buffer Y] - [pin_arrival $buffer A]}]
    if {abs($mean - $delay - $target) >= abs($mean - $target)} break
    set in [[$buffer findITerm A] getNet]
    puts [format "cts: %s %.1f ps late, %s (%.1f ps) taken out" $group [expr {$mean - $target}] [$buffer getName] $delay]
    unbuffer $buffer
    refresh [list $in]
    set means [group_means $groups]
    set chain [lrange $chain 1 end]
  }
  foreach buffer $chain {
    if {[off_target $group] <= $balance_tolerance} break
    set nets [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]
    set original [$buffer getMaster]
    set best $original
    set best_off [off_target $group]
    foreach name $chain_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      refresh $nets
      set means [group_means $groups]
      if {[off_target $group] < $best_off} {
        set best [$buffer getMaster]
        set best_off [off_target $group]
      }
    }
    $buffer swapMaster $best
    refresh $nets
    set means [group_means $groups]
    if {$best ne $original} {
      puts [format "cts: %s, %s resized to %s, %.1f ps off" $group [$buffer getName] [$best getName] $best_off]
    }
  }
}

# An early gated group gets a delay buffer behind its gate, and a late one a
# larger gate.
proc balance_gate {groups group} {
  global means delay_buffers
  set target [goal $group]
  set block [ord::get_db_block]
  set gate [$block findInst $group]
  set clock_in [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  set mean [dict get $means $group]
  regexp {_(ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> suffix

  if {$mean < $target} {
    set net $gated
    set count 0
    while {[dict get $means $group] < $target - $::balance_tolerance && $count < 6} {
      set name "clkbuf_balance_[regsub -all {[^A-Za-z0-9]} $group _]_$count"
      set buffer [buffer_loads $net [lindex $delay_buffers 0] $name [$gate getLocation]]
      set behind [[$buffer findITerm Y] getNet]
      set best {}
      foreach master $delay_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        refresh [list $net $behind]
        set means [group_means $groups]
        if {$best eq {} || [off_target $group] < [lindex $best 0]} {
          set best [list [off_target $group] $master]
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      refresh [list $net $behind]
      set means [group_means $groups]
      puts [format "cts: %s early, %s added behind the gate, %.1f ps off" $group [lindex $best 1] [lindex $best 0]]
      set net $behind
      incr count
    }
  } else {
    set original [$gate getMaster]
    set best $original
    set best_off [off_target $group]
    foreach size {2 3 4 5} {
      set master [[ord::get_db] findMaster ICGx${size}_$suffix]
      if {$master eq "NULL"} continue
      $gate swapMaster $master
      refresh [list $clock_in $gated]
      set means [group_means $groups]
      if {[off_target $group] < $best_off} {
        set best $master
        set best_off [off_target $group]
      }
      if {[dict get $means $group] < $target} break
    }
    $gate swapMaster $best
    if {$best ne $original} {
      puts [format "cts: %s %.1f ps late, gate upsized to %s" $group [expr {$mean - $target}] [$best getName]]
    }
  }
  refresh [list $clock_in $gated]
  set means [group_means $groups]
}

# Each SRAM clock pin gets two buffers of its own. The tap buffer stands
# beside the nearest load of an ungated tree net, so that the tree sees only
# a short stub, and of the nearest nets in the arrival window the net and tap
# size that bring the SRAM closest to the register mean are kept. The pin
# buffer, always the largest, stands at the clock pin and drives its 25 fF
# with a sharp edge.
# The point nearest (x, y) in dbu that lies outside every macro and its
# rows' halo, for a repeater whose midpoint falls on a partition: there
# legalization would move it, and the link's slew would be judged on a place
# that it never takes (r10: tx_enable[1]'s repeater went 52 um south, and its
# input slew read 58 ps at the tree and 213 ps at sign-off).
proc off_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {[info exists ::macro_halo_x] ? $::macro_halo_x : $::macro_halo}]
  set gap_x [expr {round(($halo_x + 0.5) * $dbu)}]
  set gap_y [expr {round(($::macro_halo + 0.5) * $dbu)}]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $gap_x}]
    set x1 [expr {[$box xMax] + $gap_x}]
    set y0 [expr {[$box yMin] - $gap_y}]
    set y1 [expr {[$box yMax] + $gap_y}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set exits {}
    if {$x0 >= [$core xMin]} { lappend exits [list [expr {$x - $x0}] $x0 $y] }
    if {$x1 <= [$core xMax]} { lappend exits [list [expr {$x1 - $x}] $x1 $y] }
    if {$y0 >= [$core yMin]} { lappend exits [list [expr {$y - $y0}] $x $y0] }
    if {$y1 <= [$core yMax]} { lappend exits [list [expr {$y1 - $y}] $x $y1] }
    if {$exits eq {}} continue
    lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
  }
  return [list $x $y]
}

proc tap_sram {iterm root clock} {
  global tap_window tap_candidates sram_buffers tap_slew_limit
  set block [ord::get_db_block]
  set sram [$iterm getInst]

  # Port registers named in port_tap_registers aim past the mean by
  # port_tap_offset, for the rise of the tree's mean with routed parasitics.
  set target [dict get $::target $clock]
  set offset 0.0
  if {[info exists ::port_tap_registers]} {
    foreach pattern $::port_tap_registers {
      if {[string match $pattern [$sram getName]]} {
        set offset $::port_tap_offset
      }
    }
  }
  set mean $target
  set target [expr {$target + $offset}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set prefix [expr {[[$sram getMaster] isBlock] ? "clkbuf_sram" : "clkbuf_port"}]
  set sram_sizes [expr {$prefix eq "clkbuf_sram" ? $::sram_sizes : $::port_sizes}]
  set name "${prefix}_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]"

  if {![dict exists $sram_buffers $name]} {
    set clock_net [odb::dbNet_create $block ${name}_net]
    set link [odb::dbNet_create $block ${name}_tap_net]
    $clock_net setSigType CLOCK
    $link setSigType CLOCK
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_sizes end]] $name]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_sizes end]] ${name}_tap]
    [$tap findITerm Y] connect $link
    # A port register's link crosses a long way to the register beside its
    # port, so a repeater halves it.
    if {$prefix eq "clkbuf_port"} {
      set far [odb::dbNet_create $block ${name}_link_net]
      $far setSigType CLOCK
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_sizes end]] ${name}_link]
      [$repeater findITerm A] connect $link
      [$repeater findITerm Y] connect $far
      [$driver findITerm A] connect $far
      $repeater setPlacementStatus PLACED
    } else {
      [$driver findITerm A] connect $link
    }
    [$driver findITerm Y] connect $clock_net
    $iterm connect $clock_net
    $driver setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $driver setPlacementStatus PLACED
    $tap setPlacementStatus PLACED
    dict set sram_buffers $name $tap
  }
  set buffer [dict get $sram_buffers $name]
  set link [[$buffer findITerm Y] getNet]
  set repeater [$block findInst ${name}_link]
  set far_nets {}
  set link_ends [list [sta::find_pin $name/A]]
  if {$repeater ne "NULL"} {
    set far_nets [list [[$repeater findITerm Y] getNet]]
    set link_ends [list [sta::find_pin ${name}_link/A] [sta::find_pin $name/A]]
  }
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL"} {
    [$buffer findITerm A] disconnect
    refresh [list $old]
  }

  lassign [tree_below $root] buffers nets
  set ranked {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne {} && [regexp {^clkbuf_(sram|port)_} [[$driver getInst] getName]]} continue
    set arrival 0.0
    if {$driver ne {}} {
      set arrival [pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
    }
    if {$arrival < $target - [lindex $tap_window 1] || $arrival > $target - [lindex $tap_window 0]} continue
    set nearest {}
    foreach load [$net getITerms] {
      if {$load eq $driver || [$load getInst] eq $buffer} continue
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    if {$nearest ne {}} {
      lappend ranked [concat $nearest [list $net]]
    }
  }
  if {$ranked eq {}} {
    error "cts: no tree net of [$root getName] to clock [$sram getName] from"
  }

  set clock_net [$iterm getNet]
  set sram_pin [sta::find_pin [$sram getName]/[[$iterm getMTerm] getName]]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_candidates - 1}]] {
    lassign $candidate distance x y net
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    if {$repeater ne "NULL"} {
      $repeater setLocation {*}[off_macros [expr {round(($x + $pin_x) / 2)}] [expr {round(($y + $pin_y) / 2)}]]
    }
    foreach size $sram_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      refresh [concat [list $net $link $clock_net] $far_nets]
      set off  [expr {abs([late_arrival $sram_pin] - $target)}]
      if {$prefix eq "clkbuf_port" && [dict exists $::port_means $clock]} {
        lassign [dict get $::port_means $clock] slow fast
        set off [expr {max(abs([late_arrival $sram_pin] - $slow - $offset), abs([fast_arrival $sram_pin] - $fast - $offset))}]
      }
      set slew [tcl::mathfunc::max {*}[lmap end $link_ends {get_property $end slew_max}]]
      # Candidates over the slew limit rank after all others, slowest last.
      set rank [expr {$slew > $tap_slew_limit ? 1e6 + $slew : $off}]
      if {$best eq {} || $rank < [lindex $best 0]} {
        set best [list $rank $x $y $net $size]
      }
    }
    [$buffer findITerm A] disconnect
    refresh [list $net]
  }
  lassign $best rank x y net size
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  if {$repeater ne "NULL"} {
    $repeater setLocation {*}[off_macros [expr {round(($x + $pin_x) / 2)}] [expr {round(($y + $pin_y) / 2)}]]
  }
  $buffer swapMaster [[ord::get_db] findMaster $size]
  refresh [concat [list $net $link $clock_net] $far_nets]
  puts [format "cts: %s clocked through %s from %s at %.1f ps, register mean %.1f ps, target %.1f ps, link slew %.1f ps" \
    [$sram getName] $size [$net getName] [late_arrival $sram_pin] $mean $target \
    [tcl::mathfunc::max {*}[lmap end $link_ends {get_property $end slew_max}]]]
  if {$prefix eq "clkbuf_port" && [dict exists $::port_means $clock]} {
    lassign [dict get $::port_means $clock] slow fast
    puts [format "cts: %s at %.1f ps against a mean of %.1f ps at SS, %.1f against %.1f ps at FF" \
      [$sram getName] [late_arrival $sram_pin] $slow [fast_arrival $sram_pin] $fast]
  }
}

# The tree builder balances the gated branches only to within a delay buffer
# or two, and knows nothing of the SRAMs. The SRAMs are hung on the tree,
# every group of registers is moved toward the mean of all registers, and the
# SRAMs are placed again on the balanced tree.
estimate_parasitics -placement
set groups [register_groups]
set means  [group_means $groups]
set target [register_means $groups $means]
set before $means
set sram_buffers [dict create]

# Port registers' taps are chosen at SS and FF against the mean of all
# registers, as sign-off judges them. Chosen at SS against the balance
# point alone, the port registers read 41.5 ps from the mean at FF (record
# r16, limit 45.2 ps).
proc port_means_now {} {
  set values [dict create]
  if {![info exists ::port_tap_registers]} {
    return $values
  }
  foreach pair $::sram_clocks {
    set clock [lindex $pair 2]
    if {![dict exists $values $clock]} {
      dict set values $clock [corner_means $clock]
    }
  }
  return $values
}
set port_means [port_means_now]

foreach pair $sram_clocks {
  tap_sram {*}$pair
}

set means [group_means $groups]
dict for {group pins} $groups {
  if {[off_target $group] <= $balance_tolerance} continue
  if {[lindex $group 0] eq "root"} {
    balance_root $groups $group
  } else {
    balance_gate $groups $group
  }
}

estimate_parasitics -placement
set means  [group_means $groups]
set target [register_means $groups $means]
set port_means [port_means_now]
foreach pair $sram_clocks {
  tap_sram {*}$pair
}

# ============================================================================
# Partition trunk
# ============================================================================

# Insertion delay of the partitions' registers behind their clock pin, from
# the slow view
proc block_insertion {} {
  set channel [open [lindex $::block_libs(SS) 0]]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> value]} {
    error "cts: no max_clock_tree_path in [lindex $::block_libs(SS) 0]"
  }
  return $value
}

# Buffers that move every load of a net but the named ones behind them
proc delay_loads {net master name keep} {
  set block [ord::get_db_block]
  set driver [driver_of $net]
  set behind [odb::dbNet_create $block ${name}_net]
  $behind setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getInst] ni $keep} {
      $iterm connect $behind
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $behind
  return $buffer
}

if {$block_clocks ne {}} {
  # Delays between the root and the trunk or the register tree are SLVT,
  # like the tree, so that they scale with it from SS to FF.
  set insertion      [block_insertion]
  set partition_lead 10.0
  set trunk_delays   [lmap master $delay_buffers {regsub {_L$} $master _SL}]

  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }

  # The partition pins are fed by an H-tree along the spine strip, just above
  # the partitions' north edges. A buffer at the pins' centre drives one
  # branch buffer for each half of the pins, and so on down to one buffer
  # above each pin, so that every pin sees the same buffers and the same
  # wire lengths on the same layer. Chains of their own, one per partition,
  # left the pins 40 to 58 ps apart after routing, because the router put
  # some segments on M4 and the estimate gave every segment M5's value.
  proc trunk_tree {net pins name lane_y} {
    if {[llength $pins] == 1} {
      lassign [lindex $pins 0] iterm pin_x
      set pin_name [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
      set buffer [new_buffer $::trunk_buffer clkbuf_pin_$pin_name $net]
      place_at $buffer $pin_x $lane_y
      $iterm connect [output_net $buffer]
      return
    }
    set half [expr {[llength $pins] / 2}]
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {w e} {
      set centre [expr {[tcl::mathop::+ {*}[lmap pin $part {lindex $pin 1}]] / [llength $part]}]
      if {[llength $part] == 1} {
        trunk_tree $net $part $name $lane_y
        continue
      }
      set buffer [new_buffer $::trunk_buffer ${name}_$side $net]
      place_at $buffer $centre $lane_y
      puts [format "cts: trunk branch %s at %.1f um" ${name}_$side $centre]
      trunk_tree [output_net $buffer] $part ${name}_$side $lane_y
    }
  }

  set root_net  [expr {[info exists trunk_net] ? $trunk_net : [lindex $block_clocks 0 1]}]
  set root_cell [[driver_of $root_net] getInst]
  lassign [$root_cell getLocation] root_x root_y
  set root_x [expr {$root_x / double($dbu)}]
  set root_y [expr {$root_y / double($dbu)}]
  set lane_y [expr {$spine_top + 1.5}]
  set pins {}
  foreach entry $block_clocks {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend pins [list $iterm [expr {$pin_x / double($dbu)}]]
  }
  set pins [lsort -real -index 1 $pins]
  if {[llength $pins] & ([llength $pins] - 1)} {
    error "cts: the H-tree needs a power of two of partition pins, not [llength $pins]"
  }
  set centre [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set centre_buffer [new_buffer $trunk_buffer clkbuf_trunk_centre $root_net]
  place_at $centre_buffer $centre $lane_y
  puts [format "cts: trunk centre at %.1f um, %.1f um from the root" $centre [expr {abs($centre - $root_x)}]]
  trunk_tree [output_net $centre_buffer] $pins clkbuf_trunk $lane_y
  set trunk_roots [list $centre_buffer]

  proc block_arrivals {} {
    set arrivals {}
    foreach entry $::block_clocks {
      set iterm [lindex $entry 0]
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [late_arrival $pin]
    }
    return $arrivals
  }

  estimate_parasitics -placement
  set means  [group_means $groups]
  set target [register_means $groups $means]
  set goal   [expr {[dict get $target core_clk] - $insertion}]
  set arrivals [block_arrivals]
  puts [format "cts: partition pins at %s ps, registers at %.1f ps, insertion %.1f ps" \
    [join [lmap a $arrivals {format %.1f $a}] " "] [dict get $target core_clk] $insertion]

  # Registers that are early against the latest partition get delay buffers
  # between the clock root and their tree, until the partitions are at most
  # partition_lead ps behind their goal. The reset ports' bound ignores clock
  # latency, so delaying the registers costs it nothing.
  set late [tcl::mathfunc::max {*}$arrivals]
  set count 0
  while {$late > $goal + $partition_lead && $count < 12} {
    set buffer [delay_loads $root_net [lindex $trunk_delays end] clkbuf_register_delay_$count $trunk_roots]
    place_at $buffer $root_x [expr {$root_y - 1.0}]
    set best {}
    foreach master $trunk_delays {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set means  [group_means $groups]
      set target [register_means $groups $means]
      set goal   [expr {[dict get $target core_clk] - $insertion}]
      set late   [tcl::mathfunc::max {*}[block_arrivals]]
      set off [expr {abs($late - $goal)}]
      if {$best eq {} || $off < [lindex $best 0]} {
        set best [list $off $master]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set means  [group_means $groups]
    set target [register_means $groups $means]
    set goal   [expr {[dict get $target core_clk] - $insertion}]
    set late   [tcl::mathfunc::max {*}[block_arrivals]]
    puts [format "cts: register tree delayed by %s, goal for the partition pins %.1f ps" [lindex $best 1] $goal]
    incr count
  }

  # Early partitions are delayed together, by buffers in front of the
  # trunk's centre buffer, so that the four pins stay matched.
  set count 0
  while {[mean [block_arrivals]] < $goal - $balance_tolerance && $count < 6} {
    set net [[$centre_buffer findITerm A] getNet]
    set buffer [new_buffer [lindex $trunk_delays 0] clkbuf_trunk_delay_$count $net]
    [$centre_buffer findITerm A] connect [output_net $buffer]
    place_at $buffer $centre $lane_y
    set best {}
    foreach master $trunk_delays {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      refresh [list $net [output_net $buffer]]
      set off [expr {abs([mean [block_arrivals]] - $goal)}]
      if {$best eq {} || $off < [lindex $best 0]} {
        set best [list $off $master]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    refresh [list $net [output_net $buffer]]
    incr count
  }
  foreach entry $block_clocks arrival [block_arrivals] {
    puts [format "cts: %s clock pin at %.1f ps, goal %.1f ps" [[[lindex $entry 0] getInst] getName] $arrival $goal]
  }

  # The nets along the lane take double spacing, the rule that the tree
  # builder gives its own upper levels, so that their coupling to the spine
  # buses is low and alike on all four branches.
  create_ndr -name clock_lane -spacing *2
  set lane_nets 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(root|trunk_|pin_|register_delay_)} [$inst getName]]} continue
    set net [output_net $inst]
    if {$net ne "NULL"} {
      assign_ndr -ndr clock_lane -net [$net getName]
      incr lane_nets
    }
  }
  puts "cts: $lane_nets lane nets with double spacing"
}

# ============================================================================
# Scan clock
# ============================================================================

# In shift mode the scan clock passes every clock multiplexer, and the trees
# behind them differ by some 200 ps. Hold between the domains and at the
# scan ports then failed by up to 0.6 ns (r08 sign-off). Delay buffers in
# front of the scan input of each early multiplexer bring every domain to
# the latest one in shift mode; the functional clocks never pass them. The
# shift mode is timed here on a clock of its own, which goes again after.
proc shift_means {} {
  set means [dict create]
  set counts [dict create]
  dict for {group pins} $::groups {
    set clock [dict get $::group_clock $group]
    foreach pin $pins {
      dict incr counts $clock
      set sum [expr {[dict exists $means $clock] ? [dict get $means $clock] : 0.0}]
      dict set means $clock [expr {$sum + [late_arrival $pin]}]
    }
  }
  dict for {clock sum} $means {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}

# The clock multiplexers, once beside their ports, leave their select and
# scan nets hundreds of um long. Those nets sit under case analysis, which
# the resizer leaves alone, so they are repaired once here with the inputs
# that the settings free, and the multiplexers open to buffering (r09 clock
# tree: 1.25 ns edges at a multiplexer's select).
if {[info exists repair_free_inputs]} {
  foreach root $clock_roots {
    $root setDoNotTouch 0
  }
  dict for {port value} $repair_free_inputs {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -placement
  repair_design
  dict for {port value} $repair_free_inputs {
    set_case_analysis $value [get_ports $port]
  }
  foreach root $clock_roots {
    $root setDoNotTouch 1
  }
}

set shift_report {}
if {[info exists scan_clock_port] && [llength $clock_roots] > 1} {
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_align -period 10000 [get_ports $scan_clock_port]
  set_propagated_clock [get_clocks scan_align]
  estimate_parasitics -placement
  set shift [shift_means]
  set latest [tcl::mathfunc::max {*}[dict values $shift]]
  lappend shift_report [format "%-30s %s" "shift-mode means before, ps" \
    [join [lmap {c m} $shift {format "%s %.1f" $c $m}] ", "]]

  foreach root $clock_roots {
    set clock [dict get $root_clock [$root getName]]
    if {![dict exists $shift $clock]} continue
    set scan_pin {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::find_pin [$root getName]/[[$iterm getMTerm] getName]]
      if {"scan_align" in [lmap c [get_property $pin clocks] {get_name $c}]} {
        set scan_pin $iterm
      }
    }
    if {$scan_pin eq {}} {
      error "cts: no scan clock input found on [$root getName]"
    }
    lassign [$root getLocation] x y
    set touch [$root isDoNotTouch]
    $root setDoNotTouch 0
    set off  [expr {$latest - [dict get $shift $clock]}]
    set count 0
    while {$off > $balance_tolerance && $count < 60} {
      set net [$scan_pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_delay_buffer] scan_delay_${clock}_$count]
      set behind [odb::dbNet_create $block scan_delay_${clock}_${count}_net]
      $scan_pin connect $behind
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $behind
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      refresh [list $net $behind]
      set shift [shift_means]
      set was $off
      set off [expr {$latest - [dict get $shift $clock]}]
      incr count
      if {$off < 0 && abs($off) > abs($was)} {
        unbuffer $buffer
        refresh [list $net]
        set shift [shift_means]
        set off $was
        incr count -1
        break
      }
    }
    $root setDoNotTouch $touch
    puts [format "cts: %d scan delay buffers in front of %s, %s %.1f ps before the latest domain in shift mode" \
      $count [$root getName] $clock $off]
  }

  estimate_parasitics -placement
  set shift [shift_means]
  lappend shift_report [format "%-30s %s" "shift-mode means after, ps" \
    [join [lmap {c m} $shift {format "%s %.1f" $c $m}] ", "]]
  delete_clock [get_clocks scan_align]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
}

global_connect
detailed_placement
estimate_parasitics -placement
set means [group_means $groups]

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

source flow/scan.tcl
lassign [group_chains_by_leaf $scan_groups $sync_pattern] hops_before hops_after chains_moved scan_buffers_removed
puts "cts: scan hops between clock leaves $hops_before before, $hops_after after, $chains_moved chains reordered, $scan_buffers_removed nets left without loads"

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc_checked constraints/$level.func.sdc

# scan_en stays free, as in placement, so that the shift paths get hold
# repair too.
unset_case_analysis [get_ports scan_en]

# The functional mode holds scan_en low and the shift mode gives it half of
# the 10 ns scan clock, so its setup against core_clk is cut to keep repair
# off paths that never switch at that rate. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_wns  [expr {[sta::worst_slack_scene ss max] * 1e12}]
set tree_hold [expr {[sta::worst_slack_scene ff min] * 1e12}]
puts [format "cts: after the tree, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $tree_wns $tree_hold]

# ============================================================================
# Repair
# ============================================================================

repair_design

# Legalization moves the new buffers off their ideal spots and costs some
# of what repair gains, so repair runs twice.
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_hold_guarded -hold_margin $hold_margin
  detailed_placement
  estimate_parasitics -placement
}

check_placement -verbose
global_connect

# ============================================================================
# Save
# ============================================================================

write_db  $out_dir/5_1_cts.odb
write_sdc $out_dir/5_1_cts.sdc

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set means [group_means $groups]

set wns      [expr {[sta::worst_slack_scene ss max] * 1e12}]
set tns      [expr {[sta::total_negative_slack_scene_cmd ss max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene ff min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd ff min] * 1e12}]

# Late arrival at SS of every register clock pin by clock, macros included
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend arrivals [get_name [lindex [get_property $pin clocks] 0]] [late_arrival $pin]
}

set counts [dict create]
foreach inst [$block getInsts] {
  foreach {kind pattern} {tree clkbuf* dummy clkload* delay delaybuf* hold hold*} {
    if {[string match $pattern [$inst getName]]} {
      dict incr counts $kind
    }
  }
}

set report [open $out_dir/5_1_cts.rpt w]
puts $report "clock tree of $top_module ($level), placement parasitics\n"
puts $report [format "%-30s %10.1f ps" "setup WNS at SS, before repair" $tree_wns]
puts $report [format "%-30s %10.1f ps" "hold WNS at FF, before repair" $tree_hold]
puts $report [format "%-30s %10.1f ps (margin %d)" "setup WNS at SS" $wns $setup_margin]
puts $report [format "%-30s %10.1f ps" "setup TNS at SS" $tns]
puts $report [format "%-30s %10.1f ps (margin %d)" "hold WNS at FF" $hold_wns $hold_margin]
puts $report [format "%-30s %10.1f ps" "hold TNS at FF" $hold_tns]
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  puts $report [format "%-30s %10.1f ps" "$clock arrival at SS, least" [lindex $values 0]]
  puts $report [format "%-30s %10.1f ps" "$clock arrival at SS, mean" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts $report [format "%-30s %10.1f ps" "$clock arrival at SS, most" [lindex $values end]]
}
foreach kind {tree delay dummy hold} {
  puts $report [format "%-30s %10d" "$kind buffers" [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $report [format "%-30s %10d" "clock nets split" [llength $split_nets]]
puts $report [format "%-30s %10d" "scan hops between leaves" $hops_after]
puts $report [format "%-30s %10d" "  before grouping" $hops_before]
puts $report [format "%-30s %10.1f ps (bound %d, at the split)" "worst leaf slew at SS" $leaf_slew_after $leaf_slew_bound]
puts $report [format "%-30s %10.1f ps (bound %d, at the split)" "worst gate-net slew at SS" $gate_slew_after $gate_slew_bound]
puts $report [format "%-30s %10d s" "run time" [expr {[clock seconds] - $start}]]
foreach line $shift_report {
  puts $report $line
}

puts $report "\nmean late arrival at SS by register group, ps"
puts $report [format "%-44s %6s %10s %10s" group flops "tree" balanced]
dict for {group pins} $groups {
  puts $report [format "%-44s %6d %10.1f %10.1f" $group [llength $pins] [dict get $before $group] [dict get $means $group]]
}
puts $report ""
close $report

foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1 >> $out_dir/5_1_cts.rpt
  report_clock_skew -scenes $corner -digits 1 >> $out_dir/5_1_cts.rpt
}
report_checks -scenes ss -path_delay max -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_1_cts.rpt
report_checks -scenes ff -path_delay min -group_path_count 10 -sort_by_slack -format end >> $out_dir/5_1_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/5_1_cts.rpt
