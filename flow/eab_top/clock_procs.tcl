# eab_top clock procedures
# Shared by the clock trunk, tree and balance stages. Each sets stage to
# its name for the error messages and sources this after open_stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "$::stage: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    return [[[find_inst $inst] findITerm $pin] getNet]
}

# The net driven by the first cell that matches pattern, a tap buffer
proc tap_net {pattern} {
    return [[[find_inst [get_full_name [lindex [get_cells $pattern] 0]]] findITerm Y] getNet]
}
