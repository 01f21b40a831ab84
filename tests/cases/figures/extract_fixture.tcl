# ============================================================================
# extract_fixture.tcl : OpenRCX parasitics of the RC fixture, made at test time
# ============================================================================
# The routed nets of tests/cases/figures/rc_part.def are extracted here, as
# the flow's final stage extracts a routed database, so that no SPEF file is
# kept in the repository. SPEF names the file to write.

set tech_dir $::env(TECH_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]

set channel [open $tech_dir/lef.list]
foreach lef [split [read $channel] \n] {
  if {$lef ne "" && ![string match #* $lef]} {
    read_lef $lef
  }
}
close $channel
read_def [file join [file dirname [info script]] rc_part.def]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "extract_fixture: no SPEF written to $::env(SPEF)"
}
