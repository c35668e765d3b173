#!/usr/bin/env bash
# flow through global placement, with the checks that CI holds the placed design to
set -euo pipefail
cd "$(dirname "$0")/.."

start=$(date +%s)
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
results=build/flow/results/ihp-sg13g2/rudbeckia_eq/base
placed_db=$results/3_3_place_gp.odb
placed_def=$results/3_3_place_gp.def

make global_place

# constraints, macros and supplies on the placed database, in each mode
for mode in func shift; do
    if ! PLACED_DB=$placed_db MODE_SDC=constraints/$mode.sdc PLACED_DEF=$placed_def \
        openroad -exit -no_init -threads 8 flow/ci_checks.tcl 2>&1 | tee build/flow/ci_checks_$mode.log; then
        echo "ci flow: the placed database fails its checks in mode $mode"
        exit 1
    fi
done

signoff run signoff/rudbeckia_eq.toml --early "$placed_db" -D variant=base --out build/signoff/ci_early

python3 scripts/check_floorplan.py "$placed_def"

# spare groups in reach of every flop
python3 scripts/spare_distance.py "$placed_def"

echo "ci flow: $(( $(date +%s) - start )) s"
