#!/bin/sh
# ============================================================================
# check_logs.sh : constraints that match nothing, from tool logs
# ============================================================================
# gatesyn reports an SDC line it cannot apply as SDC-002. laypnr (OpenSTA)
# reports an unknown clock, port, pin, cell or net as STA-0350 to STA-0369,
# and an exception with an empty list as STA-0471.

status=0
for log in "$@"; do
  if [ ! -f "$log" ]; then
    echo "check_logs: $log is missing"
    status=1
    continue
  fi
  found=$(grep -E '\[SDC-002\]|\[WARNING STA-03(5[0-9]|6[0-9])\]|\[WARNING STA-0471\]' "$log")
  if [ -n "$found" ]; then
    echo "check_logs: constraints that match nothing in $log"
    echo "$found" | head -20
    status=1
  fi
done
exit $status
