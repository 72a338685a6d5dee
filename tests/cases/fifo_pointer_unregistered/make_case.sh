#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_case.sh  FIFO without the register after the write pointer crossing
# ----------------------------------------------------------------------------
# Usage: make_case.sh GOOD BAD

set -euo pipefail

good=$1
bad=$2

# The read side compares against the synchronizer output, so a pointer cleared
# by a write-side reset can arrive one edge before a late hold bit
sed -e 's/(write_position == read_binary)/(write_gray_binary == read_binary)/' "$good" > "$bad"

# The edit must have taken
[ "$(diff "$good" "$bad" | grep -c '^>')" -eq 1 ]
