#!/usr/bin/env bash
# ======================================================================
#  xcheck_models.sh
#  Kit gate models for the four-state reset check
# ======================================================================

# Usage: scripts/xcheck_models.sh OUT.v MODEL_DIR VT...
# The kit's models are built from primitives and UDP tables, which keep
# an unknown where the cell would. They exist for RVT only, so each
# other flavour gets a renamed copy, since the cells' functions are the
# same. Every flip-flop and latch output is delayed by one time step,
# because in a zero-delay run the clock tree's buffers would otherwise
# race the data into the next register.
set -euo pipefail
out=$1
models=$2
shift 2

declare -A suffix=([RVT]=R [LVT]=L [SLVT]=SL)
sources=$(ls "$models"/asap7sc7p5t_*_RVT_*.v)
[[ -n $sources ]] || { echo "xcheck_models: no kit models in $models" >&2; exit 1; }

{
    for vt in "$@"; do
        tag=${suffix[$vt]:?unknown flavour $vt}
        for file in $sources; do
            sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" \
                   -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$file"
        done
    done
} > "$out"

delayed=$(grep -c 'buf #(0.01)' "$out" || true)
[[ $delayed -gt 0 ]] || { echo "xcheck_models: no register output was delayed" >&2; exit 1; }
