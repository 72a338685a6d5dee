#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_case.sh  FIFO whose read side ignores the write side's hold
# ----------------------------------------------------------------------------
# Usage: make_case.sh GOOD BAD

set -euo pipefail

good=$1
bad=$2

# The read side leaves its hold as soon as it is ready and no longer waits for
# the write side's hold to drop
sed -e 's/read_hold  <= write_hold_seen | ~read_ready;/read_hold  <= ~read_ready;/' \
    -e 's/assign read_blocked = read_hold | write_hold_seen;/assign read_blocked = read_hold;/' \
    "$good" > "$bad"

# Both edits must have taken
[ "$(diff "$good" "$bad" | grep -c '^>')" -eq 2 ]
