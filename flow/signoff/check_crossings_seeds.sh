#!/usr/bin/env bash
# Routed crossing check on every routed seed
set -uo pipefail

build=${1:?build folder}
committed=${2:?committed seed}
shift 2
seeds=("$@")
[ ${#seeds[@]} -gt 0 ] || { echo "crossings: FAIL no seeds given"; exit 1; }

# Check every seed that finished routing. A seed that did not is already a
# failing seed in the timing summary and has no routed delays to check.
checked=()
failed=()
for seed in "${seeds[@]}"; do
    log=$build/pnr/seed$seed/nextpnr.log
    if ! grep -q "^Info: Routing complete\." "$log" 2>/dev/null; then
        echo "crossings: seed $seed did not finish routing, so it has no routed crossings to check"
        continue
    fi
    echo "crossings: seed $seed"
    if python3 flow/signoff/check_crossings.py --sdf "$build/pnr/seed$seed/talus_top.sdf" --log "$log" \
        --netlist "$build/synth/talus_top.json" --rules flow/signoff/crossings.txt; then
        checked+=("$seed")
    else
        failed+=("$seed")
    fi
done

# every routed seed must pass, the committed seed and one other at least
if [ ${#failed[@]} -gt 0 ]; then
    echo "crossings: FAIL seeds ${failed[*]}"
    exit 1
fi
if [[ " ${checked[*]} " != *" $committed "* ]]; then
    echo "crossings: FAIL the committed seed $committed was not checked"
    exit 1
fi
if [ ${#checked[@]} -lt 2 ]; then
    echo "crossings: FAIL no seed other than $committed was checked"
    exit 1
fi
echo "crossings: PASS seeds ${checked[*]}"
