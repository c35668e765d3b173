#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work="${XCHECK_WORK:-build/xcheck}"
pdk="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
mkdir -p "$work"

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "reset xcheck: missing tool $tool"; echo "RESET XCHECK FAIL"; exit 1; }
done

# the clock gate wrapper and the SRAM wrapper instantiate kit cells, so their models come along
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v $pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $rtl $models tb/reset_xcheck_tb.sv; do
    [ -f "$file" ] || { echo "reset xcheck: missing $file"; echo "RESET XCHECK FAIL"; exit 1; }
done

if ! iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    tb/reset_xcheck_tb.sv $rtl $models > "$work/iverilog.log" 2>&1; then
    grep -v "sorry: ifnone\|sorry: constant selects" "$work/iverilog.log" | head -20
    echo "RESET XCHECK FAIL"
    exit 1
fi

# arguments go to the simulation, for example +reg_reset_cycles=0
status=0
vvp -n "$work/reset_xcheck.vvp" "$@" > "$work/vvp.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/vvp.log"
if [ "$status" -ne 0 ] || ! grep -q "^RESET XCHECK PASS$" "$work/vvp.log"; then
    grep -q "RESET XCHECK FAIL" "$work/vvp.log" || echo "RESET XCHECK FAIL"
    exit 1
fi
