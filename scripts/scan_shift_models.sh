#!/usr/bin/env bash
# ======================================================================
#  scan_shift_models.sh
#  Kit cell models from Liberty for the shift simulation
# ======================================================================

# Usage: scripts/scan_shift_models.sh OUT.v LIBERTY...
# Flip-flops come out with nonblocking updates, so a zero-delay clock
# tree of buffers cannot race the data. The Liberty reader leaves the
# integrated clock gates out, and each gets a latch-and-AND model here.
set -euo pipefail
out=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

reads=""
for lib in "$@"; do
    plain="$work/$(basename "${lib%.gz}")"
    if [[ $lib == *.gz ]]; then gzip -dc "$lib" > "$plain"; else cp "$lib" "$plain"; fi
    reads="$reads read_liberty -ignore_miss_func $plain;"
done
yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/yosys.log" 2>&1 || { tail -20 "$work/yosys.log"; exit 1; }

{
    cat "$work/cells.v"
    for gate in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' "$work"/*.lib | sed 's/.*(\s*//' | sort -u); do
        if grep -q "^module $gate(" "$work/cells.v"; then continue; fi
        cat <<MODEL

module $gate(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
    done
} > "$out"
