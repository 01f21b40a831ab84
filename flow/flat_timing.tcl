# ============================================================================
# flat_timing.tcl : flat timing and clock skew across both levels
# ============================================================================

set mode    $::env(MODE)
set corner  $::env(CORNER)
set top     $::env(TOP)
set out_dir $::env(OUT_DIR)
set block   [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set skew    [expr {[info exists ::env(SKEW)] && $::env(SKEW)}]
file mkdir $out_dir

set name    flat_${mode}_$corner
set faults  {}
set misses  {}
set lines   {}

# Setup is judged at SS and hold at FF, unless CHECK names the check: hold
# at SS as well, where sign-off read a shift-mode hold miss that FF did not
# show (run r23). TT serves the skew alone.
set check [dict get {SS setup FF hold TT none} $corner]
if {[info exists ::env(CHECK)] && $::env(CHECK) ne ""} {
  set check $::env(CHECK)
  if {$check ni {setup hold}} {
    puts "\[ERROR\] flat_timing $mode $corner: CHECK is $check, not setup or hold"
    exit 1
  }
  append name _$check
}
if {[info exists ::env(SKEW_ONLY)] && $::env(SKEW_ONLY)} {
  set check none
}
set side  [dict get {setup max hold min none none} $check]

set skew_clock core_clk
set skew_limit 100

# Report lines, written whether the session passes or not
proc note {label value} {
  lappend ::lines [format "%-34s %s" $label $value]
}

proc text {block} {
  lappend ::lines {*}[split [string trimright $block \n] \n]
}

proc write_report {} {
  set channel [open $::out_dir/$::name.rpt w]
  puts $channel [join $::lines \n]
  if {$::faults ne {}} {
    puts $channel "\nfailed:"
    foreach fault $::faults {
      puts $channel "  $fault"
    }
  }
  close $channel
}

proc fail {args} {
  foreach fault $args {
    lappend ::faults $fault
    puts "\[ERROR\] flat_timing $::mode $::corner: $fault"
  }
  write_report
  exit 1
}

# A timer command's printed output, as a string
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set output [sta::redirect_string_end]
  if {$status} {
    fail "$command: $result"
  }
  return [list $result $output]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# ============================================================================
# Inputs
# ============================================================================

source $::env(TECH_DIR)/setup.tcl

set netlists [list $::env(TOP_NETLIST)]
set spefs    [list $top $::env(TOP_SPEF)]
if {$block ne ""} {
  lappend netlists $::env(BLOCK_NETLIST)
  lappend spefs $block $::env(BLOCK_SPEF)
}
set sdc $::env(SDC)

set missing {}
foreach file [concat $::lib_files($corner) $netlists [dict values $spefs] [list $sdc]] {
  if {![file readable $file]} {
    lappend missing "missing input $file"
  }
}
if {$missing ne {}} {
  fail {*}$missing
}

# A SPEF names its design on one of its first lines. A partition's
# parasitics read onto the top, or the top's onto a partition, would
# otherwise leave most nets unannotated and only then fail.
dict for {module file} $spefs {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design]} {
    fail "$file has no *DESIGN line"
  }
  if {$design ne $module} {
    fail "$file holds the parasitics of $design, not of $module"
  }
}

text "flat timing of $top, $mode mode, corner $corner\n"
note "netlists" [join $netlists ", "]
note "parasitics" [join [dict values $spefs] ", "]
note "constraints" $sdc

# ============================================================================
# Libraries and design
# ============================================================================

# Timing groups on output pins in the kit's SIMPLE libraries
suppress_msg 1212

# Only the standard cells and SRAMs are read. The partition's own timing view
# is never loaded, so its instances are timed through their netlist.
#
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1
# (scan_en in shift mode), which leaves every gated register untimed. The
# condition on the ICG clock arc is therefore dropped from a session copy of
# each library that has one, as sign-off does with its own copies.
set copies $out_dir/lib_$name
file mkdir $copies
set patched 0
foreach file $::lib_files($corner) {
  set channel [open $file]
  set content [read $channel]
  close $channel
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $content {} content]
  if {$count} {
    set file $copies/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $content
    close $channel
    incr patched $count
  }
  read_liberty $file
}
file delete -force $copies
if {!$patched} {
  fail "no ICG clock arc condition found in the $corner libraries"
}
note "ICG clock arcs without condition" $patched

foreach netlist $netlists {
  read_verilog $netlist
}
lassign [captured [list link_design -no_black_boxes $top]] result output
if {![sta::network_is_linked]} {
  set reasons [regexp -all -inline -line {^Warning \d+: .*$} $output]
  fail "link of $top failed" {*}[lrange $reasons 0 9]
}

# Every leaf must have a Liberty cell, and every partition must be a
# hierarchical instance read from its netlist.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name]) has no Liberty cell"
  }
}
if {$unlinked ne {}} {
  fail {*}[lrange $unlinked 0 19] "[llength $unlinked] unlinked instances in all"
}

set instances {}
if {$block ne ""} {
  foreach instance [get_cells -hierarchical -filter "ref_name == $block" *] {
    if {[$instance is_leaf]} {
      fail "[get_full_name $instance] is a leaf cell, not the netlist of $block"
    }
    lappend instances [get_full_name $instance]
  }
  if {$instances eq {}} {
    fail "$top holds no instance of $block"
  }
}

note "leaf instances" [sta::network_leaf_instance_count]
if {$block ne ""} {
  note "$block instances" [join $instances " "]
}

# ============================================================================
# Parasitics
# ============================================================================

# The top's parasitics, then the partition's once for each instance
proc read_parasitics {file {path ""}} {
  set command [list read_spef]
  if {$path ne ""} {
    lappend command -path $path
  }
  lappend command $file
  lassign [captured $command] result output
  if {[regexp -line {^(Warning|Error).*$} $output warning]} {
    fail "$command: $warning"
  }
}

read_parasitics $::env(TOP_SPEF)
foreach instance $instances {
  read_parasitics $::env(BLOCK_SPEF) $instance
}

# A driver whose net reaches no other pin (an unread port, a dummy clock
# load, an unused SRAM output) has nothing to annotate. Every other
# unannotated driver is a fault.
lassign [captured {report_parasitic_annotation -report_unannotated}] result output
set found [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $output]
if {[llength $found] != 6} {
  fail "cannot read report_parasitic_annotation"
}
set dangling 0
set unannotated {}
foreach entry [lrange [split [string trimright $output \n] \n] 1 end] {
  set entry [string trim $entry]
  if {$entry eq "" || [string match "Found *" $entry]} continue
  set pin [sta::find_pin [string map {\\ {}} $entry]]
  if {$pin eq "NULL"} {
    fail "report_parasitic_annotation names $entry, which is no pin or port"
  }
  set others 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
      incr others
    }
  }
  $connected finish
  if {$others} {
    lappend unannotated "$entry drives $others pins without parasitics"
  } else {
    incr dangling
  }
}
if {$unannotated ne {}} {
  fail {*}[lrange $unannotated 0 19] "[llength $unannotated] unannotated drivers in all"
}
note "unannotated drivers" "0 ($dangling with nothing to drive)"

# ============================================================================
# Constraints
# ============================================================================

# The SDC takes port budgets from the mean clock arrival, which needs the
# built tree. Flat, that mean runs over the registers of both levels, and
# without a database sta counts the SRAM clock pins too, which sign-off
# leaves out. On the partition alone this moved port slacks by under 1 ps.
set ::clock_tree_built 1
lassign [captured [list source $sdc]] result output
if {[regexp -line {^.*(?:not found|no valid objects).*$} $output warning]} {
  fail "$sdc: $warning"
}
set_propagated_clock [all_clocks]

# A partition's SDC gives its typical-only SRAMs a 10% derate, which the
# top's SDC cannot name, so every cell of the typical-only views gets it
# here.
set macro_cells [lmap file $::macro_libs {file rootname [file tail $file]}]
set derated {}
foreach cell $macro_cells {
  if {[get_lib_cells -quiet */$cell] ne {}} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$cell]
    lappend derated $cell
  }
}
note "10% derate on" [join $derated ", "]

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    note "port budgets of $clock from" $pin
  }
}

# ============================================================================
# check_setup
# ============================================================================

# Registers whose clock is held constant in this mode (the readback
# registers of a partition whose readback input the top ties off) launch
# nothing, so the endpoints that they alone feed are unconstrained. Every
# other finding is a fault.
set held {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set held [$pin instance] 1
  }
}

lassign [captured {check_setup -verbose}] clean output
set heading ""
set findings {}
foreach entry [split [string trimright $output \n] \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $entry -> heading]} {
    dict set findings $heading {}
  } elseif {[regexp {^\s+(\S.*)$} $entry -> item] && $heading ne ""} {
    dict lappend findings $heading $item
  } elseif {[regexp {^Warning \d+: } $entry]} {
    continue
  } elseif {[string trim $entry] ne ""} {
    fail "check_setup: cannot read \"$entry\""
  }
}
if {!$clean && $findings eq {}} {
  fail "check_setup failed without a finding that could be read"
}

# An input without an input delay passes where a set_max_delay starts at
# it: the SDC bounds asynchronous inputs, the resets, from the pin.
set explained 0
set asynchronous {}
set setup_faults {}
dict for {heading items} $findings {
  if {[string match "input port* missing set_input_delay" $heading]} {
    foreach item $items {
      set ends [find_timing_paths -from [get_ports $item] -path_delay max -group_path_count 1]
      if {$ends eq {} || ![[lindex $ends 0] is_path_delay]} {
        lappend setup_faults "check_setup: input $item has neither an input delay nor a bound"
      } else {
        lappend asynchronous $item
      }
    }
    continue
  }
  if {![string match "unconstrained endpoint*" $heading]} {
    lappend setup_faults "check_setup: [llength $items] $heading"
    continue
  }
  foreach item $items {
    set pin [sta::find_pin $item]
    if {$pin eq "NULL"} {
      fail "check_setup names $item, which is no pin or port"
    }
    set launched 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[sta::pin_sim_logic_value $start] in {0 1}} continue
      if {[$start is_top_level_port] || ![dict exists $held [$start instance]]} {
        set launched 1
      }
    }
    if {$launched} {
      lappend setup_faults "check_setup: unconstrained endpoint $item"
    } else {
      incr explained
    }
  }
}
if {$setup_faults ne {}} {
  fail {*}[lrange $setup_faults 0 19] "[llength $setup_faults] check_setup findings in all"
}
if {$explained} {
  note "check_setup" "clean but for $explained endpoints fed only by the [dict size $held] registers whose clock is held"
} else {
  note "check_setup" "clean"
}
if {$asynchronous ne {}} {
  note "asynchronous inputs" "[join $asynchronous {, }], bounded by set_max_delay without an input delay"
}

# ============================================================================
# Slack
# ============================================================================

if {$check ne "none"} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set failing {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] < 0} {
      dict set failing [get_full_name [$end pin]] 1
    }
  }
  note "$check WNS" "[ps $wns] ps"
  note "$check TNS" "[ps $tns] ps"
  note "failing endpoints" [dict size $failing]

  # The timer's note on the asynchronous clocks is left out of the tables
  lassign [captured [list report_checks -path_delay $side -group_path_count 10 \
                       -sort_by_slack -format end]] result output
  regsub -all -line {^Warning \d+: .*\n} $output {} output
  text "\nworst endpoints\n$output"
  lassign [captured [list report_checks -path_delay $side -group_path_count 1 \
                       -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}]] result output
  regsub -all -line {^Warning \d+: .*\n} $output {} output
  text "worst paths\n$output"

  set row [list $mode $corner $check [ps $wns] [ps $tns] [dict size $failing]]
  if {$wns < 0} {
    lappend misses [format "%s WNS %s ps at %s in %s mode" $check [ps $wns] $corner $mode]
  }
}

# ============================================================================
# Clock skew
# ============================================================================

# The late arrival of the clock's active edge at every register and SRAM
# clock pin of both levels. Clock gates, whose outputs carry the clock on,
# and registers whose clock is held constant in this mode are no sinks.
proc late_latency {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$active eq ""} {
    return ""
  }

  set clock [sta::find_clock $clock_name]
  set latest ""
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
      fail "cannot read the clock tag \"[$path tag]\" at [get_full_name $pin]"
    }
    if {$name ne $clock_name} continue
    set edge_time [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set latency [expr {[$path arrival] - $edge_time}]
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
    }
  }
  $paths finish
  return $latest
}

proc sink_group {pin} {
  set name [get_full_name $pin]
  set level $::top
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      set level $instance
    }
  }
  set kind [expr {[[[$pin instance] liberty_cell] name] in $::macro_cells ? "SRAMs" : "registers"}]
  return "$level $kind"
}

if {$skew} {
  if {[sta::find_clock $skew_clock] eq "NULL"} {
    fail "no clock $skew_clock in $mode mode"
  }

  set sinks {}
  set gated 0
  set off   0
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set carries 0
    set others [$instance pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
        set carries 1
      }
    }
    $others finish
    if {$carries} {
      incr gated
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr off
      continue
    }
    set latency [late_latency $pin $skew_clock]
    if {$latency ne ""} {
      lappend sinks [list $latency [get_full_name $pin] [sink_group $pin]]
    }
  }
  if {$sinks eq {}} {
    fail "no register clock pin is reached by $skew_clock"
  }

  set sinks    [lsort -real -index 0 $sinks]
  set earliest [lindex $sinks 0]
  set latest   [lindex $sinks end]
  set spread   [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  set skew_lines {}
  lappend skew_lines "late arrival of $skew_clock at every register and SRAM clock pin, $mode mode, corner $corner\n"
  lappend skew_lines [format "%-34s %d" "sinks" [llength $sinks]]
  lappend skew_lines [format "%-34s %d" "left out, clock held constant" $off]
  lappend skew_lines [format "%-34s %d" "left out, clock gates" $gated]
  lappend skew_lines [format "%-34s %s ps  %s" "earliest" [ps [lindex $earliest 0]] [lindex $earliest 1]]
  lappend skew_lines [format "%-34s %s ps  %s" "latest" [ps [lindex $latest 0]] [lindex $latest 1]]
  lappend skew_lines [format "%-34s %s ps (limit %d ps)" "skew" [ps $spread] $skew_limit]

  set groups {}
  foreach sink $sinks {
    dict lappend groups [lindex $sink 2] [lindex $sink 0]
  }
  lappend skew_lines "" [format "%-26s %7s %10s %10s %10s" group sinks "earliest" "latest" "spread"]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend skew_lines [format "%-26s %7d %10s %10s %10s" $group [llength $values] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
  }

  set channel [open $out_dir/skew_$corner.rpt w]
  puts $channel [join $skew_lines \n]
  close $channel

  set channel [open $out_dir/skew_$corner.row w]
  puts $channel [list $corner [llength $sinks] [ps [lindex $earliest 0]] [ps [lindex $latest 0]] \
                   [ps $spread] $skew_limit]
  close $channel

  note "$skew_clock skew" "[ps $spread] ps over [llength $sinks] sinks"
  if {$spread * 1e12 > $skew_limit} {
    lappend misses [format "%s skew %s ps at %s, above %d ps" $skew_clock [ps $spread] $corner $skew_limit]
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[info exists row]} {
  set channel [open $out_dir/$name.row w]
  puts $channel $row
  close $channel
}

if {$misses ne {}} {
  fail {*}$misses
}
write_report
puts "flat_timing $mode $corner $check: passed"
