#!/bin/sh
# ------------------------------------------------------------------------------
# check_layout_log.sh   Failures that laypnr only warns of
# ------------------------------------------------------------------------------

# STA-0349 to 0366 name a pin, port, cell, net or clock that matches nothing,
# and STA-0470 to 0479 an exception that it leaves empty.
log=$1
found=$(grep -E '\[(WARNING|ERROR) STA-(03[4-6][0-9]|047[0-9])\]|^\[ERROR ' "$log")
if [ -n "$found" ]; then
  echo "$log:"
  echo "$found" | head -n 20
  echo "FLOW CHECK FAILED: constraints or commands name what the design lacks"
  exit 1
fi
exit 0
