# ============================================================================
# endpoints.tcl : every endpoint's slack, for the sign-off comparison
# ============================================================================

# One report_checks table per check, every endpoint once, worst path only.
proc write_endpoint_slacks {prefix} {
  report_checks -scenes ss -path_delay max -format end -group_path_count 10000000 \
    -endpoint_path_count 1 -digits 2 > $prefix.setup.rpt
  report_checks -scenes ff -path_delay min -format end -group_path_count 10000000 \
    -endpoint_path_count 1 -digits 2 > $prefix.hold.rpt
}
