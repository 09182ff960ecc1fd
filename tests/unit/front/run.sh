#!/bin/sh
# Run the front end unit testbenches
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# Pick the simulator, icarus for a four-state run of the same benches
simulator=${1:-verilator}
build=$root/build/front/$simulator
mkdir -p "$build"
cd "$root"

echo "front: generating vectors"
python3 "$here/front_vectors.py" "$root/build/front/vectors"

status=0

run_bench() {
    bench=$1
    shift
    echo "front: building $bench with $simulator"
    if [ "$simulator" = icarus ]; then
        iverilog -g2012 -I . -s "$bench" -o "$build/$bench.vvp" "$@" "$here/$bench.sv" \
            > "$build/$bench.build.log" 2>&1 || { cat "$build/$bench.build.log"; status=1; return; }
        echo "front: running $bench"
        vvp -n "$build/$bench.vvp" > "$build/$bench.log" 2>&1 || true
    else
        verilator --binary --timing -j 4 --top-module "$bench" -Mdir "$build/obj_$bench" -o "$bench" \
            "$@" "$here/$bench.sv" > "$build/$bench.build.log" 2>&1 || { cat "$build/$bench.build.log"; status=1; return; }
        echo "front: running $bench"
        "$build/obj_$bench/$bench" > "$build/$bench.log" 2>&1 || true
    fi
    grep -v "^- \|Verilog \$finish\|\$finish called" "$build/$bench.log"
    grep -q " PASS$" "$build/$bench.log" || status=1
}

run_bench input_tb rtl/prach_input.v
run_bench sincos_tb rtl/prach_sincos.v
run_bench shifter_tb rtl/prach_shifter.v rtl/prach_sincos.v
run_bench decimator_tb rtl/prach_decimator.v rtl/prach_cic.v rtl/prach_halfband.v rtl/prach_full_scale.v \
    rtl/prach_clock_gate.v "$here/icg_model.sv"

if [ $status -eq 0 ]; then
    echo "front: every bench passed"
else
    echo "front: a bench failed"
fi
exit $status
