#!/bin/bash
# Builds the testbench with tb/mlse_bound_checks.sv and runs it; see tb/README.rst, Bound checks
set -euo pipefail
cd "$(dirname "$0")/.."

out="${1:-build/tb/bound}"
jobs="${JOBS:-3}"
period_ns=1.054
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# the drop counter from a deposited start: across bit 13, then into saturation
runs+=("+test=drop_count +drop_start=8180" "+test=drop_count +drop_start=65510")

# build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --top-module mlse_tb -Mdir "$out/obj" -o bench -j "$jobs" \
    -Itb -Irtl "${rtl[@]}" tb/models/*.sv "${bench[@]}" tb/mlse_bound_checks.sv \
    > "$out/build.log" 2>&1 || { echo "BOUND FAIL build, see $out/build.log"; exit 1; }

# runs
run_one() {
    local plusargs="$1" log
    log="$2/run.$(echo "$plusargs" | tr -d '+' | tr ' ' ',').log"
    # shellcheck disable=SC2086
    if "$2/obj/bench" $plusargs +period_ns="$3" > "$log" 2>&1 \
        && [ "$(grep -v -e '^- ' -e '^INFO bound checks' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        echo "pass  $plusargs"
    else
        echo "FAIL  $plusargs  ($log)"
        grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" || tail -n 3 "$log"
    fi
}
export -f run_one

start=$(date +%s.%N)
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I {} bash -c 'run_one "$1" "$2" "$3"' _ {} "$out" "$period_ns" \
    | tee "$out/summary.txt"
end=$(date +%s.%N)
echo "runs took $(python3 -c "print(round($end - $start, 1))") s on $jobs threads" | tee -a "$out/summary.txt"

grep -h "INFO bound checks" "$out"/run.*.log | sort | uniq -c | sort -rn | head -n 30 > "$out/counts.txt" || true
if grep -q '^FAIL' "$out/summary.txt"; then
    echo "BOUND FAIL"
    exit 1
fi
echo "BOUND PASS"
