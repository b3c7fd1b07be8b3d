#!/bin/sh
# Buffer ownership model runs
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${BUILD:-$here/../../build/buffers/murphi}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$out"

for tool in rumur cc sed timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FAIL: $tool not found (rumur comes from the apt package rumur)"
        exit 1
    fi
done

failures=0

# Build one variant of the model, run it, and compare the verdict with the
# expected one. A time-out, a crash or an unreadable log is always a failure.
run() {
    name=$1
    expect=$2
    shift 2
    sed "$@" "$here/buffers.m" > "$out/$name.m"
    echo "== $name: generating and compiling"
    rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 || {
        echo "FAIL: $name does not generate"; cat "$out/$name.rumur.log"; failures=$((failures + 1)); return; }
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
        echo "FAIL: $name does not compile"; failures=$((failures + 1)); return; }

    echo "== $name: checking (limit ${limit} s)"
    start=$(date +%s)
    set +e
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    set -e
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
    message=$(awk '/error trace for the error/ { found = 1; next }
                   found && NF { sub(/^[[:space:]]*(Assertion failed: [^ ]* )?/, ""); print; exit }' "$out/$name.log")

    if [ "$status" -eq 124 ]; then
        verdict=timeout
    elif grep -q "No error found" "$out/$name.log" && [ "$status" -eq 0 ]; then
        verdict=pass
    elif grep -q "error(s) found\|error trace" "$out/$name.log"; then
        verdict=fail
    else
        verdict=broken
    fi
    echo "   $name: $verdict, ${states:-?} states, ${seconds} s${message:+, $message}"

    case "$expect:$verdict" in
        pass:pass) ;;
        fail:fail)
            if [ -n "${FAULT_MESSAGE:-}" ] && ! echo "$message" | grep -q "$FAULT_MESSAGE"; then
                echo "FAIL: $name failed for another reason than expected ($FAULT_MESSAGE)"
                failures=$((failures + 1))
            fi ;;
        *)  echo "FAIL: $name expected $expect, got $verdict"
            failures=$((failures + 1)) ;;
    esac
}

only=${1:-all}

if [ "$only" = all ] || [ "$only" = safety ]; then
    run safety pass -e 's/^  PLANTED_FAULT : 0;/  PLANTED_FAULT : 0;/'
fi

if [ "$only" = all ] || [ "$only" = liveness ]; then
    run liveness pass -e 's/^  GEOMETRY_CHANGES : 1;/  GEOMETRY_CHANGES : 0;/' \
                      -e 's/^  CHECK_LIVENESS : 0;/  CHECK_LIVENESS : 1;/'
fi

# planted faults, each of which must give a counterexample
if [ "$only" = all ] || [ "$only" = faults ]; then
    FAULT_MESSAGE="candidate half held by a batch" \
        run fault1 fail -e 's/^  PLANTED_FAULT : 0;/  PLANTED_FAULT : 1;/'
    FAULT_MESSAGE="frame written without a frame being written" run fault2 fail -e 's/^  PLANTED_FAULT : 0;/  PLANTED_FAULT : 2;/'
    FAULT_MESSAGE="outside a frame\\|inside a frame\\|without" run fault3 fail -e 's/^  PLANTED_FAULT : 0;/  PLANTED_FAULT : 3;/'
    FAULT_MESSAGE="sensor side out of reset" \
        run fault4 fail -e 's/^  PLANTED_FAULT : 0;/  PLANTED_FAULT : 4;/'
    FAULT_MESSAGE="descriptor replaced" run fault5 fail -e 's/^  PLANTED_FAULT : 0;/  PLANTED_FAULT : 5;/'
fi

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures model runs did not give the expected verdict"
    exit 1
fi
echo "PASS: every model run gave the expected verdict"
