#!/bin/sh
# Run the counter crossing testbench at the real clock periods
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/control}
mkdir -p "$build"

# Build and run
echo "compiling prach_cdc_counter_tb"
iverilog -g2005 -Wall -Wno-timescale -s prach_cdc_counter_tb -o "$build/prach_cdc_counter_tb" \
    "$here/prach_cdc_counter_tb.v" "$root/rtl/prach_cdc_counter.v" "$root/rtl/prach_sync.v"
vvp -n "$build/prach_cdc_counter_tb" | tee "$build/prach_cdc_counter_tb.log"
grep -q "^PASS" "$build/prach_cdc_counter_tb.log"
