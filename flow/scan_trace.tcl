# Clock roots and scan chains by connectivity

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The first stage of a csip_sync, whose register is named stage1
proc sync_first_stage {inst} {
    return [regexp {(^|\.)stage1\$} [string map {\\ {}} [$inst getName]]]
}

# Loads of a net, looking through buffers and inverters: {iterms bterms}
proc loads_through_buffers {net} {
    set iterms {}
    set bterms {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        lappend bterms {*}[$current getBTerms]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } else {
                lappend iterms $iterm
            }
        }
    }
    return [list $iterms $bterms]
}

# The flops of chain PORT in shift order, from scan_in[PORT] to scan_out[PORT]
proc trace_chain {block port} {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        return [list error "no scan_in or scan_out port"]
    }
    set net [$scan_in getNet]
    set flops {}
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            return [list error "the chain ends at an open pin after [llength $flops] flops"]
        }
        lassign [loads_through_buffers $net] iterms bterms
        set next {}
        foreach iterm $iterms {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [$iterm getInst]
            }
        }
        set ends [lsearch -all -exact [lmap bterm $bterms {$bterm getName}] [$scan_out getName]]
        if {[llength $ends] && ![llength $next]} {
            return [list ok $flops]
        }
        if {[llength $next] != 1 || [llength $ends]} {
            return [list error "[$net getName] feeds [llength $next] scan inputs and [llength $ends] scan outputs"]
        }
        set inst [lindex $next 0]
        if {[dict exists $seen [$inst getName]]} {
            return [list error "the chain loops at [$inst getName]"]
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
}
