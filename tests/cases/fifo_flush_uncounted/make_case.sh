#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_case.sh  FIFO that does not count flushed entries
# ----------------------------------------------------------------------------
# Usage: make_case.sh GOOD BAD

set -euo pipefail

good=$1
bad=$2

# Entries that a read-side reset flushes are no longer added to RD_DROPS, so
# records taken and never read go uncounted
sed -e 's/assign flushed = flush_drop ? used_following : 5'"'"'d0;/assign flushed = 5'"'"'d0;/' \
    "$good" > "$bad"

# The edit must have taken
[ "$(diff "$good" "$bad" | grep -c '^>')" -eq 1 ]
