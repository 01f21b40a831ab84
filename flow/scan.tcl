# ============================================================================
# scan.tcl : scan chain stitching by location
# ============================================================================

# Cell that drives a net, looking back through buffers and inverters.
proc source_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# First stages of the two-flop synchronizers: flops under a synchronizer
# instance whose D comes from outside that instance.
proc sync_first_stages {pattern} {
  set block [ord::get_db_block]
  set first {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || [$inst findITerm D] eq "NULL"} continue
    set prefix [string range $name 0 [string last . $name]]
    set driver [source_driver [[$inst findITerm D] getNet]]
    if {$driver eq {} || [string first $prefix [$driver getName]] != 0} {
      lappend first $name
    }
  }
  return $first
}

proc distance {location box} {
  lassign $location x y
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Chains of each clock group are cut from a serpentine walk through vertical
# slices of the core, so neighbouring flops share a chain. Every chain ends on
# a scan_out buffer that replaces the netlist's tie cell.
proc stitch_scan_chains {groups max_length sync_pattern report_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set first_stages [sync_first_stages $sync_pattern]
  set report [open $report_file w]
  puts $report [format "%-6s %-10s %-14s %-14s %7s %-14s %s" \
    chain clock scan_in scan_out length parity "last flop"]

  array set stitched {}
  foreach group $groups {
    lassign $group clock first_chain last_chain
    set chains [expr {$last_chain - $first_chain + 1}]

    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
      if {[info exists stitched([$inst getName])]} {
        error "scan: [$inst getName] is clocked by $stitched([$inst getName]) and $clock"
      }
      lassign [$inst getLocation] x y
      lappend flops [list [$inst getName] $x $y]
      set stitched([$inst getName]) $clock
    }
    set count [llength $flops]
    if {$count < $chains} {
      error "scan: $count flops on $clock for $chains chains"
    }
    # Chains over the limit are still stitched, so that the placement can be
    # judged, and the floorplan check fails on them.
    set longest [expr {($count + $chains - 1) / $chains}]
    if {$longest > $max_length} {
      puts "\[WARNING\] scan: $count flops on $clock need chains of $longest, above $max_length"
      puts $report "over the limit: $count flops on $clock in $chains chains of up to $longest, limit $max_length"
    }

    set flops [lsort -integer -index 1 $flops]
    set band [expr {round(2.16 * $dbu)}]
    set start 0
    for {set k 0} {$k < $chains} {incr k} {
      set length [expr {$count / $chains + ($k < $count % $chains ? 1 : 0)}]
      set slice [lrange $flops $start [expr {$start + $length - 1}]]
      incr start $length

      set chain [expr {$first_chain + $k}]
      set walk {}
      foreach flop $slice {
        lassign $flop name x y
        set row [expr {$y / $band}]
        lappend walk [list $name $row [expr {$row % 2 ? -$x : $x}]]
      }
      set order {}
      foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $walk]] {
        lappend order [lindex $flop 0]
      }

      # The chain ends at whichever end of the walk lies nearer its scan_out
      # port, which keeps the port path short in both modes.
      set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      set first_location [[$block findInst [lindex $order 0]] getLocation]
      set last_location  [[$block findInst [lindex $order end]] getLocation]
      if {[distance $first_location $out_box] < [distance $last_location $out_box]} {
        set order [lreverse $order]
      }

      # A chain must not end on a synchronizer's first stage.
      set last [expr {[llength $order] - 1}]
      for {set i $last} {$i >= 0} {incr i -1} {
        if {[lindex $order $i] ni $first_stages} break
      }
      if {$i < 0} {
        error "scan: chain [expr {$first_chain + $k}] holds only synchronizer first stages"
      }
      set keep [lindex $order $i]
      lset order $i [lindex $order $last]
      lset order $last $keep

      set previous [port_net "scan_in\[$chain\]"]
      foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block ${name}_scan]
          [$inst findITerm QN] connect $previous
        }
      }

      # The netlist ties scan_out low, and buffer removal may have joined
      # several ports on one tie net: give the port a net of its own.
      set out_port [$block findBTerm "scan_out\[$chain\]"]
      set tie_net [$out_port getNet]
      $out_port disconnect
      if {$tie_net ne "NULL"} {
        set ties {}
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} {
              error "scan: scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
            }
            lappend ties $driver
          }
        }
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == [llength $ties]} {
          foreach driver $ties {
            odb::dbInst_destroy $driver
          }
          odb::dbNet_destroy $tie_net
        } elseif {[$tie_net getName] eq "scan_out\[$chain\]"} {
          # The tie net still feeds other pins. It gives up the port's name,
          # because a netlist written with both would drive the port twice.
          $tie_net rename "scan_tie_$chain"
        }
      }
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
      if {$out_net eq "NULL"} {
        error "scan: the net name scan_out\[$chain\] is taken"
      }
      $out_port connect $out_net
      regexp {_(ASAP7_75t_\w+)$} [[[$block findInst $name] getMaster] getName] -> suffix
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$suffix] scan_out_buffer_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation [$out_box xMin] [$out_box yMin]
      $buffer setPlacementStatus PLACED

      set parity [expr {[llength $order] % 2 ? "inverting" : "true"}]
      puts $report [format "%-6d %-10s %-14s %-14s %7d %-14s %s" $chain $clock \
        "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $order] $parity [lindex $order end]]
    }
  }

  set missed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![info exists stitched([$inst getName])]} {
      puts $report "not stitched: [$inst getName]"
      incr missed
    }
  }
  close $report
  if {$missed} {
    error "scan: $missed scan flops are in no clock group"
  }
}

# ============================================================================
# Chains grouped by clock leaf
# ============================================================================

# Scan flops in chain order, from scan_in[chain] to the scan_out buffer,
# looking through buffers on the way.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && $next eq {} && $nets ne {}} {incr depth} {
      set further {}
      foreach candidate $nets {
        foreach iterm [$candidate getITerms] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
          } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
                    && ![string match scan_out_buffer_* [$inst getName]]} {
            lappend further [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets [lsearch -all -inline -not $further NULL]
    }
    if {$next eq {}} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  return $flops
}

# Each chain keeps its flops, but visits every clock leaf once, in the order
# in which its walk first reached the leaf. A hop between two leaves carries
# their skew, and such hops took 3,471 of the partition's 4,005 hold buffers
# at the tree (r13), against 5 for the 2,297 hops within a leaf.
proc group_chains_by_leaf {groups sync_pattern} {
  set block [ord::get_db_block]
  set first_stages [sync_first_stages $sync_pattern]
  set before 0
  set after 0
  set moved 0
  set vacated {}
  foreach group $groups {
    lassign $group clock first_chain last_chain
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
      set flops [chain_flops $chain]
      if {[llength $flops] < 2} {
        error "scan: chain $chain holds [llength $flops] flops"
      }
      set out_buffer [$block findInst scan_out_buffer_$chain]
      if {$out_buffer eq "NULL"} {
        error "scan: no scan_out_buffer_$chain"
      }

      set leaves {}
      set members [dict create]
      set previous ""
      foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous && $previous ne ""} {
          incr before
        }
        set previous $leaf
        if {$leaf ni $leaves} {
          lappend leaves $leaf
        }
        dict lappend members $leaf $inst
      }
      set order {}
      foreach leaf $leaves {
        lappend order {*}[dict get $members $leaf]
      }
      incr after [expr {[llength $leaves] - 1}]

      # A chain must not end on a synchronizer's first stage.
      set last [expr {[llength $order] - 1}]
      for {set i $last} {$i >= 0} {incr i -1} {
        if {[[lindex $order $i] getName] ni $first_stages} break
      }
      if {$i < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set keep [lindex $order $i]
      lset order $i [lindex $order $last]
      lset order $last $keep

      if {$order eq $flops} continue
      incr moved
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $order {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne $previous} {
          lappend vacated [[$pin getNet] getName]
          $pin disconnect
          $pin connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          [$inst findITerm QN] connect $previous
        }
      }
      set pin [$out_buffer findITerm A]
      if {[$pin getNet] ne $previous} {
        lappend vacated [[$pin getNet] getName]
        $pin disconnect
        $pin connect $previous
      }
    }
  }

  # A buffer that fed only moved scan inputs is left without loads. It is
  # counted and left to the timing repair, since destroying it here under
  # the resizer crashed the next repair_design.
  set removed 0
  foreach name [lsort -unique $vacated] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {!$loads} {
      incr removed
    }
  }
  return [list $before $after $moved $removed]
}
