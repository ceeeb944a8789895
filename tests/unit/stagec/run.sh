#!/bin/sh
# Stage C unit test at LANES = 2, 4 and 6 (Verilator), exits non-zero on any failure
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/stagec"
lanes_list=${LANES_LIST:-"2 4 6"}
slots=${SLOTS:-48}
status=0

mkdir -p "$build"
python3 "$root/tests/unit/stagec/golden.py" --slots "$slots" --seed 7 \
    --restarts 21:1,30:2 --extreme 31:44 --out "$build/data"

for lanes in $lanes_list; do
    obj="$build/obj_$lanes"
    verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
        --top-module tb_stagec -GLANES="$lanes" -Mdir "$obj" -o tb_stagec \
        "$root/tests/unit/stagec/tb_stagec.sv" \
        "$root/rtl/csip_history.v" "$root/rtl/csip_lane.v" "$root/rtl/csip_out_merge.v" \
        "$root/rtl/csip_sram_256x64.v" "$root/rtl/csip_clock_gate.v" \
        "$root/tb/models/fakeram_256x64.v" "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
        > "$obj.build.log" 2>&1 || {
        echo "FAIL build LANES=$lanes (see $obj.build.log)"
        status=1
        continue
    }
    for mode in "ready=100" "ready=60" "ready=100 +stall=700"; do
        log="$build/run_${lanes}_$(echo "$mode" | tr ' =+' '__').log"
        if "$obj/tb_stagec" +data="$build/data" +slots="$slots" +$mode > "$log" 2>&1 \
            && grep -q '^PASS' "$log"; then
            grep '^PASS' "$log"
        else
            echo "FAIL LANES=$lanes $mode (see $log)"
            status=1
        fi
    done
done
exit $status
