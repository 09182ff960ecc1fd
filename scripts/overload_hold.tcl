# Hold of the overload flags at the fast corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
set floor [expr {[info exists ::env(HOLD_FLOOR)] ? $::env(HOLD_FLOOR) : ""}]

proc fail {message} {
    puts "overload_hold: FAIL, $message"
    exit 1
}
foreach name {HOLD_ODB HOLD_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "no file in $name"
    }
}

# Read the fast corner alone
# Sign-off times one corner a session, and with two corners loaded a
# generated or forwarded latency can mix them.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
read_spef $::env(HOLD_SPEF)
puts "overload_hold: $::env(HOLD_ODB) in $mode mode at FF"

# Time the whole block
set block_hold [sta::worst_slack -min]
puts [format "overload_hold: block-wide hold %.2f ps" $block_hold]
report_checks -path_delay min -group_path_count 3 -format end
set status 0
if {$floor ne "" && $block_hold < $floor - 0.05} {
    puts [format "overload_hold: block-wide hold %.2f ps is below the start database's %.2f ps" $block_hold $floor]
    set status 1
}

# Time the new and changed paths
if {[info exists ::env(OVERLOAD_ADDED)]} {
    source flow/scripts/overload_paths.tcl
    set block [ord::get_db_block]
    set endpoints [overload_endpoints [overload_cells $block $::env(OVERLOAD_ADDED)]]
    if {[llength $endpoints] == 0} {
        fail "no endpoint of a new or changed path"
    }
    set new_hold [worst_hold $endpoints]
    puts [format "overload_hold: new and changed paths %.1f ps worst over %d endpoints (margin %.1f ps)" \
        $new_hold [llength $endpoints] $margin]
    set failing [lmap pin $endpoints {expr {[get_property $pin slack_min] < $margin ? $pin : [continue]}}]
    foreach pin [lrange $failing 0 19] {
        puts [format "overload_hold:   %s %.1f ps" [get_full_name $pin] [get_property $pin slack_min]]
    }
    if {[llength $failing] > 0} {
        puts "overload_hold: [llength $failing] endpoints under the margin"
        set status 1
    }
}

if {$status} {
    fail "see above"
}
puts "overload_hold: PASS"
