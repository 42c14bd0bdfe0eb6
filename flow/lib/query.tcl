# Design queries

# Return the macro of a master whose name holds a wrapper's instance name
proc find_macro {master_name instance_word} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "*$instance_word*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 900 "expected one $master_name inside $instance_word, found [llength $found]"
    }
    return [lindex $found 0]
}

# Return the bits of a port in ascending order, or the port itself
proc port_bits {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
        return [list $port]
    }
    set bits {}
    for {set index 0} {[$block findBTerm "$port\[$index\]"] ne "NULL"} {incr index} {
        lappend bits "$port\[$index\]"
    }
    if {[llength $bits] == 0} {
        utl::error FLW 901 "no port $port"
    }
    return $bits
}

# Convert between microns and database units
proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
