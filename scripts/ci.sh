#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
label=ci
source scripts/steps.sh

# Judge a sign-off run by its verdict line, since --only ends in PARTIAL when it passes
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)' "$log"
}

# Function: bench and mutants at both levels
step partition-function verdict "$out/partition-function.verdict" \
    signoff run signoff/tpg_partition.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff/partition-function"
step top-function verdict "$out/top-function.verdict" \
    signoff run signoff/tpg_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff/top-function"

# Ring reset skew: the event-driven run of the ring nodes, and its failure on the RTL before the ring reset register
step ring-reset-skew env BENCH_BUILD_DIR="$out/bench" bash scripts/run_bench.sh ring_reset_skew
step ring-reset-skew-fails make --no-print-directory bench-ring-reset-fails RING_RESET_WORK="$out/bench_ring_reset"

# Flow: the partition through global placement, held to its logs and the floorplan
step partition-flow make --no-print-directory ci-flow

# Constraints and taps before routing, at every level
step partition-early verdict "$out/partition-early.verdict" \
    signoff run signoff/tpg_partition.toml --early build/partition/results/sky130hd/tpg_partition/base/3_3_place_gp.odb \
    --out "$out/signoff/partition-early"
step partition-views make --no-print-directory partition-place partition-views PARTITION_ABSTRACT_SOURCE=3_place
step top-synth make --no-print-directory top-synth
step top-early verdict "$out/top-early.verdict" \
    signoff run signoff/tpg_top.toml --early build/top/results/sky130hd/tpg_top/base/1_2_yosys.v \
    --out "$out/signoff/top-early"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
