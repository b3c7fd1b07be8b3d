#!/usr/bin/env bash
# Unit tests of capture, pyramid builder and forwarder under Icarus and Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${VIDEO_OUT:-${BUILD:-$root/build}/video/unit}
mkdir -p "$out"
cd "$root"

video=${VIDEO_RTL:-rtl/video}
models="tb/models/delayg.v tb/models/ifs1p3dx.v tb/models/ofs1p3dx.v"
rtl="rtl/common/ram_2c.v $video/capture.v $video/pyramid_builder.v $video/video_reduce.v $video/video_packer.v $video/forwarder.v $models"
echo "video: generating stimulus and references in $out"
python3 "$here/video_vectors.py" pyramid-gen "$out"
python3 "$here/video_vectors.py" pyramid-gen "$out" full
python3 "$here/video_vectors.py" pyramid-gen "$out" sweep
python3 "$here/video_vectors.py" forwarder-gen "$out"

# the full set adds a 1280x800 frame and the sweep set covers many widths, both under Verilator only
run_pyramid() {
    local sim=$1 binary=$2 set=$3 hold=$4
    local dump="$out/${set}_${sim}_hold$hold.txt"
    echo "video: $sim $set, marker hold $hold"
    rm -f "$dump"
    $binary +stim="$out/${set}_stim.txt" +dump="$dump" +marker_hold="$hold"
    python3 "$here/video_vectors.py" pyramid-check "$out/${set}_expect.json" "$dump"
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
            run_pyramid icarus "vvp -n $out/tb_pyramid.vvp" pyramid 0
            run_forwarder icarus "vvp -n $out/tb_forwarder.vvp"
            ;;
        verilator)
            echo "video: compiling with Verilator"
            for tb in tb_pyramid tb_forwarder; do
                verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module $tb \
                    -Mdir "$out/obj_$tb" -o $tb "$here/$tb.v" $rtl > "$out/verilator_$tb.log" 2>&1 \
                    || { cat "$out/verilator_$tb.log"; exit 1; }
            done
            run_pyramid verilator "$out/obj_tb_pyramid/tb_pyramid" pyramid_full 0
            run_pyramid verilator "$out/obj_tb_pyramid/tb_pyramid" pyramid_sweep 0
            run_pyramid verilator "$out/obj_tb_pyramid/tb_pyramid" pyramid 5
            run_forwarder verilator "$out/obj_tb_forwarder/tb_forwarder"
            ;;
        *)
            echo "video: unknown simulator $sim"
            exit 1
            ;;
    esac
done
echo "video: all unit tests passed"
