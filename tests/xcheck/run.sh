#!/usr/bin/env bash
# Four-state reset simulation of the whole block in Icarus
# usage: tests/xcheck/run.sh [rtl directory]   (LANES="2 4 6" and XCHECK_OUT=build/control/xcheck by default)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
models="$root/tb/models/ICGx1_ASAP7_75t_L.v $root/tb/models/fakeram_256x64.v"

for lanes in ${LANES:-2 4 6}; do
    out=${XCHECK_OUT:-$root/build/control/xcheck}/lanes$lanes
    mkdir -p "$out"
    rm -f "$out"/*
    echo "XCHECK LANES = $lanes"

    # Every clock gate and SRAM macro of the elaborated design, by instance path
    yosys -q -p "read_verilog -lib $models; read_slang -G LANES=$lanes --top csip $rtl/*.v; \
        hierarchy -top csip; \
        tee -q -o $out/gates.txt select -list t:ICGx1_ASAP7_75t_L; \
        tee -q -o $out/macros.txt select -list t:fakeram_256x64"

    case $lanes in
        6) expected_macros=28 ;;
        *) expected_macros=24 ;;
    esac
    found_macros=$(grep -c '^csip/' "$out/macros.txt" || true)
    if [ "$found_macros" -ne "$expected_macros" ]; then
        echo "XCHECK FAIL found $found_macros SRAM macros, expected $expected_macros"
        exit 1
    fi
    if grep '^csip/' "$out/gates.txt" | grep -qv '\.u_icg$'; then
        echo "XCHECK FAIL clock gate cell outside csip_clock_gate"
        exit 1
    fi

    # One force per gate enable and one write monitor per macro
    python3 "$root/tests/xcheck/instances.py" "$out/gates.txt" "$out/macros.txt" > "$out/xcheck_instances.vh"

    iverilog -g2012 -Pxcheck_tb.LANES=$lanes -I "$out" -o "$out/xcheck.vvp" \
        "$root/tests/xcheck/xcheck_tb.v" "$rtl"/*.v $models
    timeout 900 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log"
    grep 'XCHECK' "$out/xcheck.log" | head -20

    if grep -q 'XCHECK FAIL' "$out/xcheck.log" || ! grep -q '^XCHECK PASS$' "$out/xcheck.log"; then
        exit 1
    fi
done
