#!/usr/bin/env bash
# ============================================================================
# stage_log_check.sh : fail a layout stage whose constraints match nothing
# ============================================================================
# The timer only warns when a constraint names no object (STA-0363 to 0368)
# or does nothing for an empty list (STA-0471 to 0473).
log="$1"
if [ ! -s "$log" ]; then
  echo "gate: stage log $log is missing or empty"
  exit 1
fi
if grep -E '\[WARNING STA-0(36[3-8]|47[1-3])\]' "$log"; then
  echo "gate: a constraint matches nothing (see $log)"
  exit 1
fi
exit 0
