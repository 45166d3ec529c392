# Port lists

# Expand a list of ports and buses, such as eg_data[511:256], in order
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base high low]} {
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {$bit != $low + $step} {incr bit $step} {
                lappend ports "$base\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    return $ports
}
