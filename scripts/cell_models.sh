#!/bin/bash
# ============================================================================
# cell_models.sh   Kit cell models renamed to the flavours in use
# ============================================================================

set -euo pipefail

out_dir=$1
model_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
shift
flavours=${*:-L SL}

sources=("$model_dir"/asap7sc7p5t_*_RVT_*.v "$model_dir"/empty.v)
for source in "${sources[@]}"; do
  [[ -f $source ]] || { echo "cell_models: missing $source" >&2; exit 1; }
done

# The kit ships RVT models only. The cells are the same function in every
# flavour, so each flavour gets a copy with the suffix changed. The UDPs are
# guarded by their own defines, so the copies can be read together.
mkdir -p "$out_dir"
for flavour in $flavours; do
  target=$out_dir/asap7_$flavour.v
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${sources[@]}" > "$target.new"
  mv "$target.new" "$target"
  echo "cell_models: $(grep -c '^module' "$target") cells in $target"
done
