# Filler masters

# Find each listed filler in every flavour
# A gap takes the implant of its row's cells, so the placer needs the
# listed fillers in each threshold flavour that the kit has.
proc filler_masters {names} {
    set fillers {}
    foreach name $names {
        regsub {_[A-Z]+$} $name {} base
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[string match ${base}_* [$master getName]]} {
                    lappend fillers [$master getName]
                }
            }
        }
    }
    return [lsort -unique $fillers]
}
