#!/usr/bin/env bash
# Unit tests of the beam DFT, transpose and delay DFT against the integer golden
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
build=$root/build/datapath
models="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v"
wrappers="$root/rtl/csip_clock_gate.v $root/rtl/csip_sram_256x64.v"
seeds=${SEEDS:-"1 2 3"}
passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

compile() {
    local unit=$1
    mkdir -p "$build/$unit"
    verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-TIMESCALEMOD \
        --top-module "tb_$unit" -Mdir "$build/$unit/obj" \
        $models $wrappers "$root/rtl/csip_$unit.v" "$here/tb_$unit.sv" \
        > "$build/$unit/build.log" 2>&1
}

# Beam DFT: bursts, gaps, long stalls and abandoned frames
if compile beam_dft; then
    for seed in $seeds; do
        out=$build/beam_dft/seed$seed
        mkdir -p "$out"
        python3 "$here/golden.py" beam --seed "$seed" --snapshots 8 --out "$out" > "$out/log" &&
            "$build/beam_dft/obj/Vtb_beam_dft" +dir="$out" >> "$out/log" 2>&1 &&
            python3 "$here/golden.py" check-beam --out "$out" >> "$out/log"
        status=$?
        tail -n 1 "$out/log"
        result "beam_dft seed $seed" $status
    done
else
    result "beam_dft build" 1
fi

# Transpose: scattered writes, reads, and the collision assertion
if compile transpose; then
    "$build/transpose/obj/Vtb_transpose" > "$build/transpose/log" 2>&1
    result "transpose read sequences" $?
    if "$build/transpose/obj/Vtb_transpose" +collide=1 > "$build/transpose/collide.log" 2>&1; then
        result "transpose collision is reported" 1
    else
        grep -q "read and written in one cycle" "$build/transpose/collide.log"
        result "transpose collision is reported" $?
    fi
else
    result "transpose build" 1
fi

# Delay DFT: back-to-back slots with random d0
if compile delay_dft; then
    for seed in $seeds; do
        out=$build/delay_dft/seed$seed
        mkdir -p "$out"
        python3 "$here/golden.py" delay --seed "$seed" --slots 8 --out "$out" > "$out/log" &&
            "$build/delay_dft/obj/Vtb_delay_dft" +dir="$out" +slots=8 >> "$out/log" 2>&1 &&
            python3 "$here/golden.py" check-delay --out "$out" >> "$out/log"
        status=$?
        tail -n 1 "$out/log"
        result "delay_dft seed $seed" $status
    done
else
    result "delay_dft build" 1
fi

echo "datapath: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
