#!/bin/sh
# ============================================================================
# route_clean.sh : the routed database has no router marker left
# ============================================================================
#
# flow/route_clean.sh REPORT
#
# The route stage hands a few markers to the ECO stage when ECO=1 follows.
# Without the ECO stage, the final views come from the routed database
# itself, so its report must read 0 DRC violations. A missing report or
# line fails.

set -u
report=$1
if [ ! -f "$report" ]; then
  echo "route_clean: no report $report" >&2
  exit 1
fi
count=$(sed -n 's/^DRC violations  *\([0-9][0-9]*\)$/\1/p' "$report")
if [ -z "$count" ]; then
  echo "route_clean: no 'DRC violations' line in $report" >&2
  exit 1
fi
if [ "$count" -ne 0 ]; then
  echo "route_clean: $count router markers left in $report; run the ECO stage (ECO=1), which routes their nets again" >&2
  exit 1
fi
echo "route_clean: 0 router markers in $report"
