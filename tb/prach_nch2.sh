#!/bin/sh
# Testbench on a two-channel build
set -eu

cd "$(dirname "$0")/.."
build=build/tb/nch2
mkdir -p "$build"

# Take every run of the bench unless tests are named
if [ $# -gt 0 ]; then
    tests=$*
else
    tests=$(python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
fi
[ -n "$tests" ] || { echo "nch2: no runs found in design.json"; exit 1; }

# Copy the top with NCH = 2 as its default
echo "nch2: copying rtl/prach.v with NCH = 2"
sed 's/parameter NCH = 1\b/parameter NCH = 2/' rtl/prach.v > "$build/prach.v"
if ! grep -q 'parameter NCH = 2' "$build/prach.v"; then
    echo "nch2: no 'parameter NCH = 1' default found in rtl/prach.v"
    exit 1
fi

# Take the SRAM model from the kit, with writes that replace the word
# The kit model ORs new data into the old word, which is wrong for any rewrite.
kit_ram="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_2048x39.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$build/fakeram7_2048x39.v"
if grep -q '| (mem' "$build/fakeram7_2048x39.v"; then
    echo "nch2: could not correct the write of $kit_ram"
    exit 1
fi

# Model the clock gate
cat > "$build/icg.v" <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable_latch;
    always_latch
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
EOF

# Build
sources=$(ls rtl/*.v | grep -v '^rtl/prach\.v$')
echo "nch2: building with Verilator (log in $build/build.log)"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module prach_tb -Mdir "$build/obj" -o prach_tb \
        tb/prach_tb.sv "$build/prach.v" $sources "$build/fakeram7_2048x39.v" "$build/icg.v" \
        > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "nch2: build failed"
    exit 1
fi

# Run each test
status=0
for test in $tests; do
    echo "nch2: running +test=$test"
    start=$(date +%s)
    "$build/obj/prach_tb" "+test=$test" +period_ns=0.9042 > "$build/$test.log" 2>&1 || true
    end=$(date +%s)
    grep -v '^- ' "$build/$test.log" | grep -E 'FIGURE|ERROR|BENCH|NCH' || true
    verdict=$(grep -v '^- ' "$build/$test.log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$build/$test.log"; then
        echo "nch2: $test passed in $((end - start)) s"
    else
        echo "nch2: $test failed (log in $build/$test.log)"
        status=1
    fi
done
exit $status
