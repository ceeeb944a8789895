# Cells and nets that an ECO change touches

# Each instance's master and place, to find what the repair touched
proc back_snapshot {block} {
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

proc back_touch_nets {name inst} {
    upvar $name touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# Nets that lose their wires, to be routed again
proc back_clear_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
