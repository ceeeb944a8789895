#!/bin/bash
# csip RTL against the reference model at LANES = 2, 4 and 6
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${LANES_BUILD:-build/model/lanes}
cells=${CELL_MODELS:-tb/models}
design=${DESIGN_FILES:-rtl/*.v}
lanes_values=${LANES_VALUES:-"2 4 6"}
python=${PYTHON:-python3}

# scenario seed slots; steady 1 40 carries the convergence figure
scenarios=(
    "steady 1 40"
    "mixed 2 56"
    "mixed 5 56"
    "reset 3 18"
    "wrap 4 14"
)

failed=0
passes=0
failures=0
mkdir -p "$build/vectors"

# Vectors
for entry in "${scenarios[@]}"; do
    read -r scenario seed slots <<< "$entry"
    if ! "$python" model/csip_model.py vectors --scenario "$scenario" --seed "$seed" \
            --slots "$slots" --out "$build/vectors/$scenario$seed" > "$build/vectors/$scenario$seed.log" 2>&1; then
        echo "vectors $scenario$seed: FAIL (see $build/vectors/$scenario$seed.log)"
        exit 1
    fi
done

for lanes in $lanes_values; do
    obj=$build/L$lanes
    rm -rf "$obj"
    mkdir -p "$obj"

    # The RTL may not exist yet or may not build, and either is a failure.
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --assert -Wno-fatal \
            --x-assign unique --x-initial unique \
            -GLANES="$lanes" --top-module lanes_tb -j 3 \
            --Mdir "$obj" -o lanes_tb \
            tests/lanes/lanes_tb.sv $cells/ICGx1_ASAP7_75t_L.v $cells/fakeram_256x64.v $design \
            > "$obj/build.log" 2>&1; then
        echo "LANES=$lanes: FAIL (build, see $obj/build.log)"
        failed=1
        failures=$((failures + 1))
        continue
    fi

    result=PASS
    for entry in "${scenarios[@]}"; do
        read -r scenario seed slots <<< "$entry"
        log=$obj/$scenario$seed.log
        timeout 3600 "$obj/lanes_tb" +vectors="$build/vectors/$scenario$seed" \
            +verilator+rand+reset+2 +verilator+seed+"$lanes$seed" > "$log" 2>&1
        status=$?
        if [ "$status" -ne 0 ] || ! grep -q "^lanes $lanes: PASS" "$log" \
                || grep -q "^lanes $lanes: \(FAIL\|ERROR\)" "$log"; then
            result=FAIL
            echo "  $scenario$seed: FAIL (exit $status, see $log)"
            grep -m 5 "ERROR\|FAIL\|%Error\|%Fatal" "$log" | sed 's/^/    /'
        fi
    done

    echo "LANES=$lanes: $result"
    if [ "$result" = PASS ]; then
        passes=$((passes + 1))
    else
        failed=1
        failures=$((failures + 1))
    fi
done

echo "lanes: $passes passed, $failures failed"
exit $failed
