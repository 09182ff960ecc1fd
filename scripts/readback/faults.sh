#!/bin/bash
# Read-backs against broken views

set -uo pipefail
views=${READBACK_VIEWS:-build/views}
gds=${READBACK_GDS:-build/prach/6_eco4.gds}
work=${READBACK_WORK:-build/readback}/faults
here=$(dirname "$0")
mkdir -p $work
failed=0
cases=0

# Run a read-back on a bad input and expect its FAIL line
# Arguments: case name, a pattern that the log must show so that the
# read-back is known to fail for the fault and not for another reason, then
# the read-back's view kind and files.
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    cases=$((cases + 1))
    echo "readback-faults: $name: readback.sh $*"
    READBACK_WORK=$work/$name $here/readback.sh "$@" > $work/$name.log 2>&1
    local status=$?
    local line
    line=$(grep -m1 '^readback: FAIL' $work/$name.log)
    if [ $status -eq 0 ] || [ -z "$line" ]; then
        echo "readback-faults: FAIL, $name: the read-back passed the bad input (status $status), see $work/$name.log"
        failed=$((failed + 1))
    elif ! grep -q -E "$pattern" $work/$name.log; then
        echo "readback-faults: FAIL, $name: the read-back failed without '$pattern', see $work/$name.log"
        failed=$((failed + 1))
    else
        echo "readback-faults: $name caught: $line"
    fi
}

# Copy a good view to break, or count the case as failed
good() {
    if [ ! -s "$1" ]; then
        echo "readback-faults: FAIL, no view $1 to break"
        failed=$((failed + 1))
        return 1
    fi
}

# Missing and empty LEF
expect_fail lef_missing "no file .*missing.lef" abstract $work/missing.lef $views/prach_slow.lib
: > $work/empty.lef
expect_fail lef_empty "empty.lef is empty" abstract $work/empty.lef $views/prach_slow.lib

# Liberty cut in half
if good $views/prach_slow.lib; then
    head -n $(($(wc -l < $views/prach_slow.lib) / 2)) $views/prach_slow.lib > $work/truncated.lib
    expect_fail liberty_truncated "truncated.lib cannot be read" abstract $views/prach.lef $work/truncated.lib
fi

# Netlist without the semicolon after its module header
if good $views/prach.v; then
    sed '0,/;$/s/;$//' $views/prach.v > $work/syntax.v
    expect_fail netlist_syntax "syntax error" netlist $work/syntax.v
fi

# Netlist with supplies, one of them on a pin that no cell has
if good $views/prach_power.v; then
    sed '0,/\.VDD(/s//.VDDX(/' $views/prach_power.v > $work/supply_pin.v
    expect_fail netlist_power_pin "port named .VDDX" netlist_power $work/supply_pin.v
fi

# Text in place of the GDS, and a stream cut in half
printf 'prach\n' > $work/text.gds
expect_fail gds_text "GDSII header" gds $work/text.gds
if good $gds; then
    head -c $(($(stat -c %s $gds) / 2)) $gds > $work/truncated.gds
    expect_fail gds_truncated "truncated.gds cannot be read" gds $work/truncated.gds
fi

# SPEF with one net renamed to a net that is not in the netlist
if good $views/prach.spef && good $views/prach.v; then
    if grep -q '^\*NAME_MAP' $views/prach.spef; then
        sed -E '0,/^(\*[0-9]+) .+$/s//\1 readback_bogus_net/' $views/prach.spef > $work/bogus_net.spef
    else
        sed -E '0,/^\*D_NET [^ ]+/s//*D_NET readback_bogus_net/' $views/prach.spef > $work/bogus_net.spef
    fi
    expect_fail spef_bogus_net "net readback_bogus_net not found" spef $views/prach.v $work/bogus_net.spef
fi

# SDC with a delay on a port that the block does not have
if good $views/prach_func.sdc && good $views/prach.v; then
    cp $views/prach_func.sdc $work/bogus_port.sdc
    echo 'set_input_delay 100 -clock clk [get_ports readback_bogus_port]' >> $work/bogus_port.sdc
    expect_fail sdc_bogus_port "port .readback_bogus_port. not found" sdc $views/prach.v $work/bogus_port.sdc
fi

if [ $failed -gt 0 ]; then
    echo "readback-faults: FAIL, $failed of the faults were not caught or could not be made ($cases run)"
    exit 1
fi
echo "readback-faults: PASS, all $cases faults caught"
