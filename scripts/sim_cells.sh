#!/usr/bin/env bash
# ============================================================================
# sim_cells.sh  ASAP7 cell models of every threshold flavour
# ============================================================================

set -euo pipefail

stdcell_dir=$1
out_dir=$2

mkdir -p "$out_dir"
rm -f "$out_dir"/*.v "$out_dir"/cells.f

# The platform models exist only for the R flavour. The L and SL cells have the
# same function, so their models are the R ones under the flavour's suffix.
for group in AO INVBUF OA SEQ SIMPLE; do
  source_file=$(ls "$stdcell_dir"/asap7sc7p5t_${group}_RVT_*.v)
  for flavour in R L SL; do
    target=$out_dir/${group}_$flavour.v
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_file" > "$target"
    echo "$target" >> "$out_dir"/cells.f
  done
done
