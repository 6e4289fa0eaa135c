#!/bin/bash
# Builds the testbench with checks/engine_gate_checks.sv bound into every
# engine and runs the bench's runs; see checks/README.rst, Engine gate.
# usage: checks/engine_gate.sh OUT [RTL_DIR]
#   RTL_DIR (default rtl) replaces rtl/ for the self-test's copies.
set -euo pipefail
cd "$(dirname "$0")/.."

out="${1:-build/checks/engine-gate}"
rtl_dir="${2:-rtl}"
jobs="${JOBS:-3}"
period_ns=1.054
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "$rtl_dir" != rtl ]; then
    rtl=("${rtl[@]/#rtl\//$rtl_dir/}")
fi
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "ENGINE GATE FAIL: no source $file"; exit 1; }
done

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --top-module mlse_tb -Mdir "$out/obj" -o bench -j "$jobs" \
    -Itb -I"$rtl_dir" "${rtl[@]}" tb/models/*.sv "${bench[@]}" checks/engine_gate_checks.sv \
    > "$out/build.log" 2>&1 || { echo "ENGINE GATE FAIL build, see $out/build.log"; exit 1; }

run_one() {
    local plusargs="$1" log
    log="$2/run.$(echo "$plusargs" | tr -d '+' | tr ' ' ',').log"
    # shellcheck disable=SC2086
    if "$2/obj/bench" $plusargs +period_ns="$3" > "$log" 2>&1 \
        && [ "$(grep -v -e '^- ' -e '^INFO engine gate' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" \
        && grep -q '^INFO engine gate checks' "$log"; then
        echo "pass  $plusargs"
    else
        echo "FAIL  $plusargs  ($log)"
        grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" || tail -n 3 "$log"
    fi
}
export -f run_one

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I {} bash -c 'run_one "$1" "$2" "$3"' _ {} "$out" "$period_ns" \
    | tee "$out/summary.txt"
if grep -q '^FAIL' "$out/summary.txt"; then
    echo "ENGINE GATE FAIL"
    exit 1
fi
grep -h '^INFO engine gate checks' "$out"/run.test=workload.log | head -n 4 | tee -a "$out/summary.txt"
echo "ENGINE GATE PASS"
