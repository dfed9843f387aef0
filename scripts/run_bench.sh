#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# BENCH_BUILD_DIR moves the build and the logs, for example under a scratch folder
build_dir=${BENCH_BUILD_DIR:-build/bench}
object_dir=$build_dir/obj
log_dir=$build_dir/logs
mkdir -p "$object_dir" "$log_dir"

# resets_random repeats the reset run from a random start state; the partition_* runs use the partition bench, and
# ring_reset_skew uses a bench of its own.
runs=(workload backpressure l0_edges hits ring resets resets_random partition_traffic partition_resets flush_edge
      low_latency masked_neighbor masked_boundary request_ages long_waits partition_masked_edge ring_reset_skew)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

# Build only the benches that the runs need
need_top=0
need_partition=0
need_skew=0
for run in "${runs[@]}"; do
    case $run in
        partition_*) need_partition=1 ;;
        ring_reset_skew) need_skew=1 ;;
        *) need_top=1 ;;
    esac
done

# BENCH_RTL_PATCH builds the benches on a copy of the RTL with that patch applied, to see a check fail
rtl_dir=rtl
if [ -n "${BENCH_RTL_PATCH:-}" ]; then
    rtl_dir=$build_dir/rtl
    rm -rf "$rtl_dir"
    cp -r rtl "$rtl_dir"
    echo "applying $BENCH_RTL_PATCH to a copy of the RTL in $rtl_dir"
    if ! patch -s -p1 -d "$build_dir" < "$BENCH_RTL_PATCH"; then
        echo "patch $BENCH_RTL_PATCH does not apply"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
fi

# kit models: the clock-gate cell with its primitives, and the SRAM macro
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    if [ ! -f "$file" ]; then
        echo "missing kit model $file"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
done

options=(--binary --timing -O2 -j 4 --threads 1
         --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
         --x-assign unique --x-initial unique
         -DFUNCTIONAL -DUNIT_DELAY= -Itb -Imodel)

if [ $need_top -eq 1 ]; then
    echo "building the top bench in $object_dir"
    if ! verilator "${options[@]}" --top-module tpg_tb -Mdir "$object_dir" -o tpg_tb \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
            "$rtl_dir"/common/*.sv "$rtl_dir"/partition/*.sv "$rtl_dir"/top/*.sv \
            model/tpg_model_pkg.sv tb/tpg_tb.sv > "$log_dir/build.log" 2>&1; then
        tail -n 40 "$log_dir/build.log"
        echo "build failed, see $log_dir/build.log"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
fi

if [ $need_partition -eq 1 ]; then
    echo "building the partition bench in $object_dir/partition"
    if ! verilator "${options[@]}" --top-module tpg_partition_tb -Mdir "$object_dir/partition" -o tpg_partition_tb \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$rtl_dir"/common/*.sv "$rtl_dir"/partition/*.sv \
            model/tpg_model_pkg.sv tb/tpg_partition_tb.sv > "$log_dir/build_partition.log" 2>&1; then
        tail -n 40 "$log_dir/build_partition.log"
        echo "build failed, see $log_dir/build_partition.log"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
fi

# Every partition is its ring node alone, so that the ring reset can reach each one after its own delay.
if [ $need_skew -eq 1 ]; then
    echo "building the ring reset skew bench in $object_dir/ring_reset_skew"
    if ! verilator "${options[@]}" --top-module ring_reset_skew_tb -Mdir "$object_dir/ring_reset_skew" \
            -o ring_reset_skew_tb "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
            "$rtl_dir"/common/*.sv "$rtl_dir"/top/*.sv model/tpg_model_pkg.sv \
            tb/ring_reset_skew/tpg_partition_ring_node.sv tb/ring_reset_skew/ring_reset_skew_tb.sv \
            > "$log_dir/build_ring_reset_skew.log" 2>&1; then
        tail -n 40 "$log_dir/build_ring_reset_skew.log"
        echo "build failed, see $log_dir/build_ring_reset_skew.log"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
fi

passed=0
failed=0
for run in "${runs[@]}"; do
    log=$log_dir/$run.log
    start=$(date +%s.%N)
    binary=$object_dir/tpg_tb
    case $run in
        resets_random) arguments=(+test=resets +verilator+rand+reset+2 +verilator+seed+7) ;;
        partition_*)
            binary=$object_dir/partition/tpg_partition_tb
            arguments=("+test=${run#partition_}") ;;
        ring_reset_skew)
            binary=$object_dir/ring_reset_skew/ring_reset_skew_tb
            arguments=() ;;
        *) arguments=("+test=$run") ;;
    esac
    timeout 120 "$binary" "${arguments[@]}" "+period_ns=12.475" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator adds its own lines after $finish, each starting with a dash
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf "%-18s pass  %6.1f s\n" "$run" "$seconds"
    else
        failed=$((failed + 1))
        printf "%-18s FAIL  %6.1f s  %s\n" "$run" "$seconds" "$last"
        grep -m 5 "ERROR" "$log" | sed 's/^/    /'
    fi
    grep "^FIGURE" "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
