# ============================================================================
# limit_misses.tcl : the slew and capacitance misses that the timer reports
# ============================================================================

# The misses in the text of report_check_types -max_slew -max_capacitance
# -violators, as a list of {kind pin limit value} with kind slew or cap.
# Every line must parse, and the counts must equal the timer's, given as
# slew_count and cap_count; else check_fail (flow/checks.tcl).
proc parse_limit_misses {text slew_count cap_count} {
  set found {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind cap
    } elseif {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} {
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend found [list $kind $pin $limit $value]
    } else {
      check_fail slew [list "report_check_types line not understood: $line"]
    }
  }
  set slews [llength [lsearch -all -index 0 $found slew]]
  set caps  [llength [lsearch -all -index 0 $found cap]]
  if {$slews != $slew_count || $caps != $cap_count} {
    check_fail slew [list "the report lists $slews slew and $caps capacitance misses,\
      the timer counts $slew_count and $cap_count"]
  }
  return $found
}

# The misses of the design loaded in OpenROAD.
proc limit_misses {} {
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  parse_limit_misses $text [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
