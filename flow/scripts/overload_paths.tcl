# New and changed paths of the overload flags

# Find the new cells
# The new flops are named in the added function's netlist, its gates are
# overload_cell_*, and the hold buffers of the ECO overload_hold_*.
proc overload_cells {block added_file} {
    set file [open $added_file]
    set added_text [read $file]
    close $file
    set cells {}
    foreach {- name} [regexp -all -inline -line {^\s*DFF\S+\s+\\(\S+)\s} $added_text] {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        if {$inst eq "NULL"} {
            error "new flop $name is not in the database"
        }
        lappend cells $inst
    }
    set flops [llength $cells]
    foreach inst [$block getInsts] {
        if {[string match overload_cell_* [$inst getName]] || [string match overload_hold_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    puts "Overload paths: $flops new flops and [expr {[llength $cells] - $flops}] new gates"
    return $cells
}

# Collect the endpoints of paths that end at a new flop, or start at a new
# flop or pass a new gate
proc overload_endpoints {cells} {
    set outputs {}
    set endpoints {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin
            } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D SI}} {
                lappend endpoints $pin
            }
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        lappend endpoints $pin
    }
    return $endpoints
}

proc worst_hold {endpoints} {
    set worst ""
    foreach pin $endpoints {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
