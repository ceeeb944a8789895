# Scan chains by location: 15 on clk and one on pclk, never mixed
source [file join [file dirname [info script]] common.tcl]

csip_read_db [csip_env CSIP_DB_IN]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $csip_flow/scan_trace.tcl

# The flop that a net feeds on D, looking through buffers and inverters
proc next_flop {net} {
    foreach iterm [lindex [loads_through_buffers $net] 0] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk pclk}} {
        csip_fail "[$inst getName] has no clock from clk or pclk ($root)"
    }
    dict lappend flops $root $inst
}

# A synchronizer's first stage is kept right before its second stage, so
# that it feeds nothing but that flop and never ends a chain.
set follower {}
set followed {}
dict for {root insts} $flops {
    foreach inst $insts {
        if {![sync_first_stage $inst]} {
            continue
        }
        set next [next_flop [[$inst findITerm QN] getNet]]
        if {$next eq ""} {
            csip_fail "synchronizer stage [$inst getName] feeds no flop"
        }
        dict set follower [$inst getName] $next
        dict set followed [$next getName] 1
    }
}

# Order each clock's flops along vertical strips, up one strip and down
# the next, then cut the order into chains of equal length.
set strip [expr {round(10.8 * $dbu)}]
set chains {}
foreach {root count first_port} [list clk $csip(chains_clk) 0 pclk $csip(chains_pclk) $csip(chains_clk)] {
    if {![dict exists $flops $root]} {
        csip_fail "no flop on $root"
    }
    set units {}
    foreach inst [dict get $flops $root] {
        if {[dict exists $followed [$inst getName]]} {
            continue
        }
        lassign [center $inst] x y
        set column [expr {$x / $strip}]
        set key [expr {$column % 2 ? -$y : $y}]
        set unit [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend unit [dict get $follower [$inst getName]]
        }
        lappend units [list $column $key $unit]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]
    set total [llength [dict get $flops $root]]
    set taken 0
    set chain {}
    set index 0
    foreach unit $units {
        lappend chain {*}[lindex $unit 2]
        set taken [expr {$taken + [llength [lindex $unit 2]]}]
        if {$taken >= round(double($total) * ($index + 1) / $count) && $index < $count - 1} {
            lappend chains [list [expr {$first_port + $index}] $root $chain]
            set chain {}
            incr index
        }
    }
    lappend chains [list [expr {$first_port + $index}] $root $chain]
    if {$index != $count - 1} {
        csip_fail "$root gave [expr {$index + 1}] chains instead of $count"
    }
}

# Stitch: scan_in -> SI, QN -> SI of the next flop, last QN -> scan_out
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}
set report {}
foreach entry $chains {
    lassign $entry port root chain
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        csip_fail "no scan_in or scan_out port $port"
    }
    set net [$scan_in getNet]
    foreach inst $chain {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $net
        set net [output_net $inst]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_tie_off $tied
    lappend report [format "%2d %-4s %5d %s %s" $port $root [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# The chains invert at every SDFH, which has QN only.
set lines [list "# chain clock flops first last (each SDFH inverts the shift data)" {*}$report]
set path [csip_env CSIP_CHAINS]
file mkdir [file dirname $path]
set channel [open $path w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

csip_stage_checks
csip_write [csip_env CSIP_DB_OUT]
