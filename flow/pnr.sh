#!/usr/bin/env bash
# Place, route and pack the whole design on one seed
set -euo pipefail

build=${1:?build folder}
seed=${2:?seed}
out=$build/pnr/seed$seed
mkdir -p "$out"

echo "pnr: seed $seed, placing and routing into $out"
start=$(date +%s)

# Placement regions: FLOORPLAN=TABLE applies a floorplan table through
# flow/floorplan.py; empty places without regions.
floorplan=${FLOORPLAN-}
pre_place=()
if [ -n "$floorplan" ]; then
    [ -f "$floorplan" ] || { echo "pnr: FAIL: floorplan table $floorplan is missing"; exit 1; }
    export FLOORPLAN_TABLE=$floorplan
    pre_place=(--pre-place flow/floorplan.py)
    echo "pnr: placement regions from $floorplan"
fi

# nextpnr has no router time limit, and a congested placement can route for
# hours. flow/pnr_watch.py follows the log and stops a seed whose remaining
# arcs have fallen by fewer than 400 over the last 10,000 arcs processed, a
# count that does not depend on the machine. PNR_LIMIT wall-clock seconds stop
# any run as a backstop.
limit=${PNR_LIMIT:-14400}

# The static placer is the release placer. PLACER and PLACER_ARGS choose
# another placer and its options for a comparison run (runs/).
placer=${PLACER:-static}
read -r -a placer_args <<< "${PLACER_ARGS-}"
echo "pnr: placer $placer ${PLACER_ARGS-}"

# place and route with the real pins; timing must pass, nothing is waived
status=0
python3 flow/pnr_watch.py run --log "$out/nextpnr.log" --limit "$limit" -- \
    nextpnr-ecp5 "${pre_place[@]}" --85k --package CABGA756 --speed 8 \
    --json "$build/synth/talus_top.json" --lpf flow/talus.lpf \
    --placer "$placer" "${placer_args[@]}" --seed "$seed" --threads 1 \
    --textcfg "$out/talus_top.config" --report "$out/report.json" --sdf "$out/talus_top.sdf" \
    --placed-svg "$out/placed.svg" --write "$out/talus_top_routed.json" --log "$out/nextpnr.log" || status=$?

case $status in
    0) ;;
    124) echo "pnr: FAIL seed $seed stopped unfinished after the limit of $limit s" ;;
    125) echo "pnr: FAIL seed $seed stopped, its router no longer converged" ;;
    126) echo "pnr: FAIL seed $seed stopped, its router progress could not be read" ;;
    *) echo "pnr: FAIL seed $seed, nextpnr exited with status $status" ;;
esac
echo "pnr: seed $seed finished in $(( $(date +%s) - start )) s with status $status"
[ "$status" -eq 0 ] || exit "$status"

# every pin register in its I/O cell
python3 flow/check_iologic.py --netlist "$out/talus_top_routed.json" --list flow/io_registers.txt

# every constrained cell inside its region
if [ -n "$floorplan" ]; then
    python3 flow/floorplan.py check "$out/talus_top_routed.json"
fi

# draw the units and list the address stage hops
python3 flow/placement_units.py "$out/talus_top_routed.json" "$out/units.png" | tee "$out/units.txt"
python3 flow/signoff/address_stages.py --sdf "$out/talus_top.sdf" --log "$out/nextpnr.log" | tee "$out/address_stages.txt"

# check the RESET_N path to the SRAM control pins
python3 flow/signoff/reset_delay.py --sdf "$out/talus_top.sdf" --log "$out/nextpnr.log" \
    --netlist "$out/talus_top_routed.json" | tee "$out/reset_delay.txt"

# list the worst clk_trk paths by unit
python3 flow/signoff/worst_paths.py --sdf "$out/talus_top.sdf" --netlist "$out/talus_top_routed.json" --log "$out/nextpnr.log" \
    --clock clk_trk --paths 30 --detail 1 --group-depth 2 --threshold 1.0 > "$out/worst_paths.txt"
tail -n 12 "$out/worst_paths.txt"

# pack the bitstream
ecppack --compress "$out/talus_top.config" "$out/talus_top.bit"
echo "pnr: seed $seed bitstream packed"
