#!/usr/bin/env bash
# ======================================================================
#  handoff_sdc_faults.sh
#  Hand-off SDC copies that the hand-off check must fail
# ======================================================================

# Usage: tests/cases/handoff_sdc_faults.sh HANDOFF.sdc FOLDER
# Writes two copies of the hand-off file: FOLDER/sourced, which sources
# the sign-off's helper as the project's constraints do, and FOLDER/late,
# whose -max input delays are 10 ps later.
set -euo pipefail
source_file=$1
target=$2
name=$(basename "$source_file")
rm -rf "$target"
mkdir -p "$target/sourced" "$target/late"

sed '/^current_design /a source /opt/signoff/sdc.tcl' "$source_file" > "$target/sourced/$name"
grep -q '^source /opt/signoff/sdc.tcl$' "$target/sourced/$name"

awk '$1 == "set_input_delay" && / -max / { $2 = sprintf("%.3f", $2 + 10) } { print }' "$source_file" > "$target/late/$name"
! cmp -s "$source_file" "$target/late/$name"
