# ============================================================================
# limit_misses_selftest.tcl : the slew stage's report reader on bad input
# ============================================================================
#
# tclsh flow/limit_misses_selftest.tcl
#
# The reader must take a report as OpenROAD writes it, and fail on a line
# that it does not understand and on counts that differ from the timer's.

source flow/checks.tcl
source flow/limit_misses.tcl

set good {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
wire23902/A                           150.00  171.92  -21.92 (VIOLATED)
wire23912/A                           150.00  159.38   -9.38 (VIOLATED)

max capacitance

Pin                                    Limit     Cap   Slack
------------------------------------------------------------
u1/Y                                   46.08   52.10   -6.02 (VIOLATED)
}

set failures 0
proc expect {name outcome script} {
  set failed [catch {uplevel 1 $script} result]
  set seen [expr {$failed ? "fail" : "pass"}]
  if {$seen ne $outcome} {
    puts "FAIL $name: expected $outcome, got $seen: $result"
    incr ::failures
  } else {
    puts "PASS $name: $outcome[expr {$failed ? " ($result)" : ""}]"
  }
}

expect good pass {
  set found [parse_limit_misses $good 2 1]
  if {$found ne {{slew wire23902/A 150.00 171.92} {slew wire23912/A 150.00 159.38} {cap u1/Y 46.08 52.10}}} {
    error "read $found"
  }
}
expect empty pass {
  if {[parse_limit_misses "" 0 0] ne {}} { error "read misses from an empty report" }
}
expect unknown_line fail {
  parse_limit_misses [string map {"u1/Y " "u1/Y ? "} $good] 2 1
}
expect no_verdict fail {
  parse_limit_misses [string map {"-21.92 (VIOLATED)" "-21.92"} $good] 2 1
}
expect slew_count fail {
  parse_limit_misses $good 3 1
}
expect cap_count fail {
  parse_limit_misses $good 2 0
}
expect line_before_section fail {
  parse_limit_misses "wire1/A 150.00 171.92 -21.92 (VIOLATED)\n" 1 0
}

if {$failures} {
  puts "limit_misses selftest: $failures case(s) wrong"
  exit 1
}
puts "limit_misses selftest: every case as expected"
