#!/usr/bin/env bash
# ==============================================================================
# kit_models.sh  Kit cell models for every threshold voltage
# ==============================================================================
set -euo pipefail

# The kit has simulation models of its RVT cells only. The LVT and SLVT cells
# share their function, so renamed copies are made under the given folder, and
# the list of model files is printed. Each copy is written whole under another
# name and then moved, because checks that run side by side share the folder.
out_dir=${1:?usage: kit_models.sh OUT_DIR}
model_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=("$model_dir"/asap7sc7p5t_*_RVT_TT_*.v "$model_dir/empty.v")
[[ -f ${models[0]} ]] || { echo "kit_models: no cell models in $model_dir" >&2; exit 1; }

mkdir -p "$out_dir"
for model in "${models[@]}"; do
    echo "$model"
    for vt in L SL; do
        copy=$out_dir/$(basename "$model" .v)_$vt.v
        if [[ ! $copy -nt $model ]]; then
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy.$$"
            mv "$copy.$$" "$copy"
        fi
        echo "$copy"
    done
done
