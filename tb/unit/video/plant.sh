#!/usr/bin/env bash
# Plant known faults in copies of the video RTL and require the unit tests to catch each one
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
base=${BUILD:-$root/build}/video/plant
mkdir -p "$base"

# file, original text, planted text and what the fault breaks, separated by @
faults=(
    "video_reduce.v@+ 18'd128@+ 18'd127@rounding of the smoothed pixel"
    "video_reduce.v@h1_tail  ? s2 : s0@h1_tail  ? s1 : s0@reflect-101 at the right edge"
    "video_reduce.v@h3_bottom ? h8 - {3'b000, h3_sum}@h3_bottom ? h8 - {2'b00, h3_sum, 1'b0}@reflect-101 at the bottom edge"
    "video_packer.v@? {24'd0, in_data}@? {12'd0, in_data, first_pixel}@zero fill of the last word of a row"
    "pyramid_builder.v@9'd214@9'd213@level 1 row pitch"
    "pyramid_builder.v@(open && (rejected ||@(open && (@frame error on a refused FIFO write"
    "capture.v@(column != tag_width)@(column > tag_width)@short line detection"
    "capture.v@wire        cut_line  = last_active & in_lv;@wire        cut_line  = 1'b0;@FV falling inside a line"
    "forwarder.v@            d5    <= d4;@            d5    <= d3;@six-cycle video delay"
    "forwarder.v@SPACING = 6'd32@SPACING = 6'd31@embedded line spacing"
    "forwarder.v@: 4'b0010;@: 4'b0000;@late flag without a descriptor"
    "forwarder.v@3'd6:    record_part = rec_rd_data[83:72];@3'd6:    record_part = rec_rd_data[95:84];@record word order"
    "forwarder.v@if (state != VIDEO && cut) begin@if (1'b0) begin@block cut by a new frame"
    "forwarder.v@if (sampled && !fwd_fv)@if (!fwd_fv)@frame running at reset release"
)

caught=0
missed=0
# plant every fault, or only those whose numbers are given
selected=("$@")
[ ${#selected[@]} -eq 0 ] && selected=("${!faults[@]}")

for index in "${selected[@]}"; do
    IFS='@' read -r file original planted purpose <<< "${faults[$index]}"
    work="$base/fault$index"
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp "$root"/rtl/video/capture.v "$root"/rtl/video/pyramid_builder.v "$root"/rtl/video/video_reduce.v \
       "$root"/rtl/video/video_packer.v "$root"/rtl/video/forwarder.v "$work/rtl/"
    if ! ORIGINAL="$original" PLANTED="$planted" python3 - "$work/rtl/$file" <<'PY'
import os, sys
path = sys.argv[1]
text = open(path).read()
original, planted = os.environ["ORIGINAL"], os.environ["PLANTED"]
if text.count(original) != 1:
    sys.exit("plant: %r found %d times in %s" % (original, text.count(original), path))
open(path, "w").write(text.replace(original, planted))
PY
    then
        echo "plant: fault $index ($purpose) could not be planted"
        missed=$((missed + 1))
        continue
    fi
    echo "plant: fault $index, $purpose"
    if VIDEO_RTL="$work/rtl" VIDEO_OUT="$work/unit" VIDEO_SIMULATORS=verilator \
            bash "$here/run.sh" > "$work/log.txt" 2>&1; then
        echo "plant: fault $index NOT caught"
        missed=$((missed + 1))
    else
        echo "plant: fault $index caught: $(grep -m1 FAIL "$work/log.txt" || tail -1 "$work/log.txt")"
        caught=$((caught + 1))
    fi
done
echo "plant: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
