# Regional drivers for wide clock branches, ahead of the tree builder

# Clock sinks of a net, with their places in um
proc region_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend sinks [list $iterm {*}[back_location [$iterm getInst]]]
    }
    return $sinks
}

# Groups of sinks about as wide as size (um) each, at least least_sinks
# in a group. Centres start on a grid over the sinks' bounding box, then
# move to the mean of their sinks (k-means); groups left empty go.
proc region_groups {sinks size least_sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width [expr {max($x1 - $x0, 1.0)}]
    set height [expr {max($y1 - $y0, 1.0)}]
    set count [expr {round($width * $height / ($size * $size))}]
    set count [expr {max(1, min($count, [llength $sinks] / $least_sinks))}]
    if {$count < 2} {
        return [list $sinks]
    }

    set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
    set rows [expr {max(1, int(ceil(double($count) / $columns)))}]
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }

    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat [llength $centres] {}]
        foreach sink $sinks {
            lassign $sink iterm x y
            set best 0
            set best_distance 1e30
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset groups $best [linsert [lindex $groups $best] end $sink]
        }
        set groups [lsearch -all -inline -not $groups {}]
        set moved {}
        foreach group $groups {
            lappend moved [region_centre $group]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $groups
}

proc region_centre {group} {
    set x 0.0
    set y 0.0
    foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Cell centred on a point given in um; detailed_placement legalizes it later
proc region_place {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Input pins of a cell with their nets, supplies left out
proc region_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        lappend inputs [[$iterm getMTerm] getName] $net
    }
    return $inputs
}

# A new driver for one group, with its own output net
proc region_driver {master name inputs output} {
    set block [ord::get_db_block]
    set driver [odb::dbInst_create $block $master $name]
    foreach {pin net} $inputs {
        [$driver findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$driver findITerm $output] connect $net
    return [list $driver $net]
}

proc region_move {group net} {
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}
