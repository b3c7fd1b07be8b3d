#!/usr/bin/env bash
# Unit tests of capture, pyramid builder and forwarder under Icarus and Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build}/video/unit
mkdir -p "$out"
cd "$root"

rtl="rtl/common/ram_2c.v rtl/video/capture.v rtl/video/pyramid_builder.v rtl/video/video_reduce.v rtl/video/video_packer.v rtl/video/forwarder.v"
full=""
[ "${VIDEO_FULL:-0}" = "1" ] && full="--full"

echo "video: generating stimulus and references in $out"
python3 "$here/video_vectors.py" pyramid-gen "$out" $full
python3 "$here/video_vectors.py" forwarder-gen "$out"

run_pyramid() {
    local sim=$1 binary=$2 hold=$3
    local dump="$out/pyramid_${sim}_hold$hold.txt"
    echo "video: $sim pyramid, marker hold $hold"
    rm -f "$dump"
    $binary +stim="$out/pyramid_stim.txt" +dump="$dump" +marker_hold="$hold"
    python3 "$here/video_vectors.py" pyramid-check "$out" "$dump"
}

run_forwarder() {
    local sim=$1 binary=$2
    local dump="$out/forwarder_$sim.txt"
    echo "video: $sim forwarder"
    rm -f "$dump"
    $binary +stim="$out/forwarder_stim.txt" +dump="$dump" +records="$out/forwarder_records.hex"
    python3 "$here/video_vectors.py" forwarder-check "$out" "$dump"
}

for sim in ${VIDEO_SIMULATORS:-icarus verilator}; do
    case $sim in
        icarus)
            echo "video: compiling with Icarus"
            iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_pyramid.vvp" -s tb_pyramid "$here/tb_pyramid.v" $rtl
            iverilog -g2005 -Wall -Wno-timescale -o "$out/tb_forwarder.vvp" -s tb_forwarder "$here/tb_forwarder.v" $rtl
            run_pyramid icarus "vvp -n $out/tb_pyramid.vvp" 0
            run_forwarder icarus "vvp -n $out/tb_forwarder.vvp"
            ;;
        verilator)
            echo "video: compiling with Verilator"
            for tb in tb_pyramid tb_forwarder; do
                verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module $tb \
                    -Mdir "$out/obj_$tb" -o $tb "$here/$tb.v" $rtl > "$out/verilator_$tb.log" 2>&1 \
                    || { cat "$out/verilator_$tb.log"; exit 1; }
            done
            run_pyramid verilator "$out/obj_tb_pyramid/tb_pyramid" 0
            run_pyramid verilator "$out/obj_tb_pyramid/tb_pyramid" 5
            run_forwarder verilator "$out/obj_tb_forwarder/tb_forwarder"
            ;;
        *)
            echo "video: unknown simulator $sim"
            exit 1
            ;;
    esac
done
echo "video: all unit tests passed"
