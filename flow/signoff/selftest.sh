#!/usr/bin/env bash
# Sign-off check self-test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/signoff/selftest}
rm -rf "$build"
mkdir -p "$build"
for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "selftest: FAIL $tool is not installed"; exit 1; }
done

clocks=cam_a_pclk,cam_b_pclk,clk_sram,clk_trk,qspi_sclk
sources="rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/pulse_sync.v rtl/common/async_fifo.v"
sources="$sources rtl/host/qspi_slave.v rtl/host/reg_block.v rtl/top/clock_gen.v rtl/top/clock_monitor.v rtl/top/reset_ctrl.v"

synthesize() {
    local probe=$1 out=$2
    mkdir -p "$out"
    yosys -q -l "$out/yosys.log" -p "read_verilog -DSYNTHESIS $sources $probe; synth_ecp5 -nowidelut -top host_probe -json $out/host_probe.json" \
        >/dev/null 2>&1 || { echo "selftest: FAIL yosys on $probe, see $out/yosys.log"; exit 1; }
}

place() {
    local netlist=$1 lpf=$2 out=$3 seed=$4 start status=0
    mkdir -p "$out/pnr/seed$seed"
    start=$(date +%s)
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" --lpf "$lpf" \
        --placer static --seed "$seed" --threads 1 \
        --textcfg "$out/pnr/seed$seed/host_probe.config" --report "$out/pnr/seed$seed/report.json" \
        --sdf "$out/pnr/seed$seed/talus_top.sdf" --log "$out/pnr/seed$seed/nextpnr.log" >/dev/null 2>&1 || status=$?
    echo "pnr: seed $seed finished in $(( $(date +%s) - start )) s with status $status" | tee "$out/pnr-seed$seed.out"
}

failures=0

expect_fail() {
    local name=$1
    shift
    if "$@" >"$build/$name.log" 2>&1; then
        echo "selftest: FAIL planted fault $name was not caught, see $build/$name.log"
        failures=$((failures + 1))
    else
        echo "selftest: $name caught: $(grep -m1 -E 'FAIL' "$build/$name.log" | cut -c1-150)"
    fi
}

# take the probe pins from the design constraints
grep -E '"(osc_25m|reset_n|irq|cam_a_pclk|cam_a_d|cam_a_lv|cam_a_fv|cam_b_pclk|vid_a_d|vid_a_lv|vid_a_fv|qspi_sclk|qspi_cs_n|qspi_io)(\[[0-9]+\])?"' \
    flow/talus.lpf >"$build/host_probe.lpf"

echo "selftest: synthesizing the host probe"
synthesize tb/signoff/host_probe.v "$build/clean"
for seed in 1 2 3 4; do
    place "$build/clean/host_probe.json" "$build/host_probe.lpf" "$build/clean" "$seed"
done

# check the clean probe
echo "selftest: clean probe"
python3 flow/signoff/timing_summary.py "$build/clean" 1 2 3 4 --clocks "$clocks" --no-bitstream >"$build/clean-timing.log" ||
    { cat "$build/clean-timing.log"; echo "selftest: FAIL timing summary of the clean probe"; exit 1; }
tail -1 "$build/clean-timing.log"
crossings=(python3 flow/signoff/check_crossings.py --log "$build/clean/pnr/seed1/nextpnr.log"
           --netlist "$build/clean/host_probe.json" --channels none)
"${crossings[@]}" --sdf "$build/clean/pnr/seed1/talus_top.sdf" --rules tb/signoff/host_probe_crossings.txt \
    >"$build/clean-crossings.log" ||
    { cat "$build/clean-crossings.log"; echo "selftest: FAIL crossing check of the clean probe"; exit 1; }
tail -1 "$build/clean-crossings.log"

# plant a setup failure with a real run at 400 MHz
plant=$build/setup
mkdir -p "$plant"
cp -r "$build/clean/pnr" "$build/clean"/pnr-seed*.out "$plant/"
sed 's/FREQUENCY PORT "qspi_sclk" 50.0 MHZ/FREQUENCY PORT "qspi_sclk" 400.0 MHZ/' "$build/host_probe.lpf" >"$plant/fast.lpf"
place "$build/clean/host_probe.json" "$plant/fast.lpf" "$plant" 1
expect_fail setup python3 flow/signoff/timing_summary.py "$plant" 1 2 3 4 --clocks "$clocks" --no-bitstream

# plant a hold violation in the committed seed
plant=$build/hold
mkdir -p "$plant"
cp -r "$build/clean/pnr" "$plant/"
sed -i '/^Info: Program finished normally./i Info: 1 Hold/min time violations (showing 10 worst paths):\nERROR: Hold/min time violation for clock '"'"'posedge $glbnet$clk_trk'"'"':' \
    "$plant/pnr/seed1/nextpnr.log"
expect_fail hold python3 flow/signoff/timing_summary.py "$plant" 1 2 3 4 --clocks "$clocks" --no-bitstream

# leave only the committed seed routed
plant=$build/others
mkdir -p "$plant"
cp -r "$build/clean/pnr" "$plant/"
for seed in 2 3 4; do
    sed -i '/^Info: Routing complete./,$d' "$plant/pnr/seed$seed/nextpnr.log"
done
expect_fail others python3 flow/signoff/timing_summary.py "$plant" 1 2 3 4 --clocks "$clocks" --no-bitstream

# drop a report and garble a result line
plant=$build/unreadable
mkdir -p "$plant"
cp -r "$build/clean/pnr" "$plant/"
rm "$plant/pnr/seed1/report.json"
sed -i 's/^\(Info: Max frequency for clock .*\) MHz (PASS/\1 Mhz (PASS/' "$plant/pnr/seed2/nextpnr.log"
expect_fail unreadable python3 flow/signoff/timing_summary.py "$plant" 1 2 --clocks "$clocks" --no-bitstream --min-seeds 2

# plant a register read across clocks without a synchronizer
plant=$build/unsynchronized
sed 's/vid_a_lv <= cam_a_lv;/vid_a_lv <= cam_a_lv ^ cfg_track_enable[0];/' tb/signoff/host_probe.v >"$build/host_probe_unsynchronized.v"
grep -q 'cfg_track_enable\[0\];' "$build/host_probe_unsynchronized.v" || { echo "selftest: FAIL the unsynchronized plant did not apply"; exit 1; }
synthesize "$build/host_probe_unsynchronized.v" "$plant"
place "$plant/host_probe.json" "$build/host_probe.lpf" "$plant" 1
expect_fail unsynchronized python3 flow/signoff/check_crossings.py --log "$plant/pnr/seed1/nextpnr.log" \
    --netlist "$plant/host_probe.json" --channels none --sdf "$plant/pnr/seed1/talus_top.sdf" \
    --rules tb/signoff/host_probe_crossings.txt

# bypass one synchronizer
plant=$build/bypassed
sed 's/sync_bit frame_error_sync (.clk(clk_trk), .rst_n(trk_rst_n), .d(frame_error_held), .q(frame_error_t));/assign frame_error_t = frame_error_held;/' \
    tb/signoff/host_probe.v >"$build/host_probe_bypassed.v"
grep -q 'assign frame_error_t = frame_error_held;' "$build/host_probe_bypassed.v" || { echo "selftest: FAIL the bypass plant did not apply"; exit 1; }
synthesize "$build/host_probe_bypassed.v" "$plant"
place "$plant/host_probe.json" "$build/host_probe.lpf" "$plant" 1
expect_fail bypassed python3 flow/signoff/check_crossings.py --log "$plant/pnr/seed1/nextpnr.log" \
    --netlist "$plant/host_probe.json" --channels none --sdf "$plant/pnr/seed1/talus_top.sdf" \
    --rules tb/signoff/host_probe_crossings.txt

# read a settings bit across clocks through a net named after the held bus
plant=$build/renamed
sed -e 's/tag_p    <= tag_bus;/tag_p    <= tag_bus_mixed;/' \
    -e 's/^    assign vid_a_d = tag_p ^ sram_side;/    assign tag_bus_mixed = tag_bus ^ {11'"'"'d0, cfg_track_enable[0]};\n&/' \
    -e 's/^    reg  \[11:0\] tag_p;/&\n    wire [11:0] tag_bus_mixed;/' \
    tb/signoff/host_probe.v >"$build/host_probe_renamed.v"
grep -q 'tag_p    <= tag_bus_mixed;' "$build/host_probe_renamed.v" && grep -q 'assign tag_bus_mixed' "$build/host_probe_renamed.v" ||
    { echo "selftest: FAIL the renamed plant did not apply"; exit 1; }
synthesize "$build/host_probe_renamed.v" "$plant"
grep -q '"tag_bus_mixed"' "$plant/host_probe.json" || { echo "selftest: FAIL synthesis dropped the net tag_bus_mixed"; exit 1; }
place "$plant/host_probe.json" "$build/host_probe.lpf" "$plant" 1
expect_fail renamed python3 flow/signoff/check_crossings.py --log "$plant/pnr/seed1/nextpnr.log" \
    --netlist "$plant/host_probe.json" --channels none --sdf "$plant/pnr/seed1/talus_top.sdf" \
    --rules tb/signoff/host_probe_crossings.txt

# stretch the route into one synchronizer past its bound
sed -E 's/^(\s*\(INTERCONNECT \S+ frame_start_sync\.stages_TRELLIS_FF_Q\S*\/M )\([0-9:]+\) \([0-9:]+\)\)/\1(12000:12000:12000) (12000:12000:12000))/' \
    "$build/clean/pnr/seed1/talus_top.sdf" >"$build/stretched.sdf"
cmp -s "$build/stretched.sdf" "$build/clean/pnr/seed1/talus_top.sdf" && { echo "selftest: FAIL the stretch plant did not apply"; exit 1; }
expect_fail stretched "${crossings[@]}" --sdf "$build/stretched.sdf" --rules tb/signoff/host_probe_crossings.txt

# garble one routed arc
sed '0,/(INTERCONNECT /s/(INTERCONNECT \(\S*\) /(INTERCONNECT \1 ? /' "$build/clean/pnr/seed1/talus_top.sdf" >"$build/garbled.sdf"
expect_fail garbled "${crossings[@]}" --sdf "$build/garbled.sdf" --rules tb/signoff/host_probe_crossings.txt

# list no synchronizer at all
grep -E '^(bus|ram|async)' tb/signoff/host_probe_crossings.txt >"$build/no_sync.txt"
expect_fail no_synchronizer "${crossings[@]}" --sdf "$build/clean/pnr/seed1/talus_top.sdf" --rules "$build/no_sync.txt"

if [ "$failures" -ne 0 ]; then
    echo "selftest: FAIL $failures planted faults not caught"
    exit 1
fi
echo "selftest: PASS the clean probe passes and every planted fault is caught"
