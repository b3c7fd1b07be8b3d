#!/bin/sh
# Engine and solver unit test

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD="$ROOT/build/engine"
MODEL="${MODEL:-$ROOT/build/model/talus_model}"
COUNT="${COUNT:-400}"
SEED="${SEED:-1}"
MODE="${1:-model}"
TB="$ROOT/tb/unit/engine/tb_engine.v"
RTL="$ROOT/rtl/track/engine_core.v $ROOT/rtl/track/engine_pass.v $ROOT/rtl/track/solver.v $ROOT/rtl/track/track_mult.v"

fail() {
    echo "run.sh: FAIL: $*"
    exit 1
}

mkdir -p "$BUILD" || fail "cannot create $BUILD"

# Check a testbench log for its pass line and no failure.
check_log() {
    grep -q '^PASS:' "$1" && ! grep -q 'FAIL' "$1"
}

run_icarus() {
    echo "run.sh: Icarus on $1"
    iverilog -g2005 -o "$BUILD/tb_icarus" -s tb_engine $TB $2 || fail "Icarus build"
    vvp -n "$BUILD/tb_icarus" +vectors="$1" > "$3" 2>&1
    tail -n 1 "$3" | grep -v finish
    grep '^PASS:\|FAIL' "$3" | tail -n 3
}

run_verilator() {
    echo "run.sh: Verilator on $1"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_engine \
        -Mdir "$BUILD/verilator" -o tb_engine $TB $RTL > "$BUILD/verilator_build.log" 2>&1 \
        || fail "Verilator build, see $BUILD/verilator_build.log"
    "$BUILD/verilator/tb_engine" +vectors="$1" > "$2" 2>&1
    grep '^PASS:\|FAIL' "$2" | tail -n 3
}

# Run the solver corner cases against a set of sources.
run_solver() {
    iverilog -g2005 -o "$BUILD/tb_solver" -s tb_solver "$ROOT/tb/unit/engine/tb_solver.v" "$1" "$ROOT/rtl/track/track_mult.v" \
        || fail "Icarus build of tb_solver"
    vvp -n "$BUILD/tb_solver" +vectors="$SOLVER" > "$2" 2>&1
    grep '^PASS:\|FAIL' "$2" | tail -n 3
}

reference_vectors() {
    echo "run.sh: reference vectors, $1 tracks, seed $2"
    python3 "$ROOT/tb/unit/engine/engine_ref.py" --count "$1" --seed "$2" --out "$3" \
        || fail "engine_ref.py"
}

# Abort in each clear cycle of the sums, in the cycle in which a result would
# load, and while a loaded result waits, found from the engine's own signals.
run_abort_events() {
    [ -x "$MODEL" ] || fail "model binary $MODEL missing, build it with make -C model"
    events="$BUILD/abort-vectors"
    rm -rf "$events"
    mkdir -p "$events"
    echo "run.sh: model vectors for the placed aborts, 60 tracks, seed 3"
    "$MODEL" engine-vectors --count 60 --seed 3 --out "$events" > /dev/null || fail "model engine-vectors"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_engine \
        -Mdir "$BUILD/verilator-aborts" -o tb_engine $TB $RTL > "$BUILD/verilator_aborts_build.log" 2>&1 \
        || fail "Verilator build of the placed aborts, see $BUILD/verilator_aborts_build.log"
    for event in zero_lo zero_hi zero_lo_e zero_hi_e load held; do
        echo "run.sh: aborts in $event cycles"
        "$BUILD/verilator-aborts/tb_engine" +vectors="$events" +abort_event=$event > "$BUILD/abort_$event.log" 2>&1
        grep 'aborts in\|^PASS:\|FAIL' "$BUILD/abort_$event.log" | tail -n 3
        check_log "$BUILD/abort_$event.log" || fail "aborts in $event cycles, see $BUILD/abort_$event.log"
    done
}

case "$MODE" in
aborts)
    run_abort_events
    echo "run.sh: PASS: every placed abort"
    exit 0
    ;;
model)
    [ -x "$MODEL" ] || fail "model binary $MODEL missing, build it with make -C model"
    VECTORS="$BUILD/model-vectors"
    rm -rf "$VECTORS"
    mkdir -p "$VECTORS"
    echo "run.sh: model vectors, $COUNT tracks, seed $SEED"
    "$MODEL" engine-vectors --count "$COUNT" --seed "$SEED" --out "$VECTORS" || fail "model engine-vectors"
    ;;
reference)
    VECTORS="$BUILD/reference-vectors"
    reference_vectors "$COUNT" "$SEED" "$VECTORS"
    ;;
faults)
    VECTORS="$BUILD/fault-vectors"
    reference_vectors 60 7 "$VECTORS"
    ;;
*)
    fail "unknown mode $MODE"
    ;;
esac

SOLVER="$BUILD/solver-vectors"
echo "run.sh: solver corner cases"
python3 "$ROOT/tb/unit/engine/engine_ref.py" --count 0 --seed "$SEED" --out "$SOLVER" > /dev/null \
    || fail "engine_ref.py solver cases"
[ -s "$SOLVER/solver.txt" ] || fail "$SOLVER/solver.txt missing or empty"

[ -s "$VECTORS/engine_in.txt" ] || fail "$VECTORS/engine_in.txt missing or empty"
[ -s "$VECTORS/engine_out.txt" ] || fail "$VECTORS/engine_out.txt missing or empty"

if [ "$MODE" = faults ]; then
    # Each fault goes into a copy of one source, never into the tree.
    FAULTS="$BUILD/faults"
    rm -rf "$FAULTS"
    mkdir -p "$FAULTS"
    missed=0
    n=0
    while IFS='|' read -r file from to; do
        [ -n "$file" ] || continue
        n=$((n + 1))
        mkdir -p "$FAULTS/$n"
        sed "s/$from/$to/" "$ROOT/rtl/track/$file" > "$FAULTS/$n/$file"
        cmp -s "$ROOT/rtl/track/$file" "$FAULTS/$n/$file" && fail "fault $n did not apply to $file"
        sources=""
        for f in engine_core.v engine_pass.v solver.v track_mult.v; do
            if [ "$f" = "$file" ]; then sources="$sources $FAULTS/$n/$f"; else sources="$sources $ROOT/rtl/track/$f"; fi
        done
        run_icarus "$VECTORS" "$sources" "$FAULTS/$n/tb.log"
        solver_source="$ROOT/rtl/track/solver.v"
        [ "$file" = solver.v ] && solver_source="$FAULTS/$n/solver.v"
        run_solver "$solver_source" "$FAULTS/$n/solver.log"
        if check_log "$FAULTS/$n/tb.log" && check_log "$FAULTS/$n/solver.log"; then
            echo "run.sh: fault $n in $file ($from) was not detected"
            missed=$((missed + 1))
        else
            echo "run.sh: fault $n in $file ($from) detected"
        fi
    done <<'LIST'
engine_pass.v|centre}) <<< 3)|centre}) <<< 2)
engine_pass.v|17'd32767 : {2'b00|17'd32766 : {2'b00
engine_pass.v|i_raw_14 + 22'd32;|i_raw_14 + 22'd31;
engine_core.v|passes\[n\] >= set_iter_max|passes[n] > set_iter_max
solver.v|12'd2047 : -12'd2047|12'd2046 : -12'd2047
solver.v|eig >= bb|eig > bb
engine_core.v|assign task_ready = running \&\& |assign task_ready = 
solver.v|sr_valid   <= {ENGINES{1'b0}};|sr_valid   <= sr_valid;
engine_pass.v|zero_hi_e <= valid_pipe\[12\] \&\& first_pipe\[12\];|zero_hi_e <= 1'b0;
engine_core.v|code_ctx\[n\] <= 16'd0;|code_ctx[n] <= code_ctx[n];
engine_core.v|passes\[n\]   <= 4'd0;|passes[n]   <= passes[n];
engine_core.v|sum_code     <= {sum_exponent, sum_shifted\[10:0\]};|sum_code     <= {sum_exponent, sv_residual[10:0]};
LIST
    # A vector folder that is not there must fail too.
    vvp -n "$BUILD/tb_icarus" +vectors="$BUILD/no-such-folder" > "$FAULTS/missing.log" 2>&1
    if check_log "$FAULTS/missing.log"; then
        echo "run.sh: a missing vector folder passed"
        missed=$((missed + 1))
    else
        echo "run.sh: missing vector folder detected"
    fi
    [ "$missed" -eq 0 ] || fail "$missed planted faults passed"
    echo "run.sh: PASS: all $n planted faults and the missing folder were detected"
    exit 0
fi

run_solver "$ROOT/rtl/track/solver.v" "$BUILD/solver.log"
check_log "$BUILD/solver.log" || fail "solver corner cases, see $BUILD/solver.log"

# abort one to five cycles after a patch done pulse
echo "run.sh: abort after a done pulse"
iverilog -g2005 -o "$BUILD/tb_abort_done" -s tb_abort_done "$ROOT/tb/unit/engine/tb_abort_done.v" \
    "$ROOT/rtl/track/engine_core.v" "$ROOT/rtl/track/engine_pass.v" "$ROOT/rtl/track/track_mult.v" \
    || fail "Icarus build of tb_abort_done"
for gap in 1 2 3 4 5; do
    vvp -n "$BUILD/tb_abort_done" +gap=$gap > "$BUILD/abort_done_$gap.log" 2>&1
    grep '^PASS:\|FAIL' "$BUILD/abort_done_$gap.log"
    check_log "$BUILD/abort_done_$gap.log" || fail "abort $gap cycles after a done pulse, see $BUILD/abort_done_$gap.log"
done

run_abort_events

run_icarus "$VECTORS" "$RTL" "$BUILD/icarus.log"
check_log "$BUILD/icarus.log" || fail "Icarus run, see $BUILD/icarus.log"
run_verilator "$VECTORS" "$BUILD/verilator.log"
check_log "$BUILD/verilator.log" || fail "Verilator run, see $BUILD/verilator.log"
echo "run.sh: PASS: Icarus and Verilator match the $MODE vectors"
