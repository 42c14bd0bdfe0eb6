# Pin rows

# Place ports in order along one edge, on a layer, from a start coordinate at a fixed pitch
# The south and north edges run west to east and the west and east edges south to north.
proc place_pin_row {ports edge layer start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    foreach port $ports {
        foreach bit [port_bits $port] {
            switch $edge {
                south {set location [list $position [to_um [$die yMin]]]}
                north {set location [list $position [to_um [$die yMax]]]}
                west {set location [list [to_um [$die xMin]] $position]}
                east {set location [list [to_um [$die xMax]] $position]}
            }
            if {$edge in {south north}} {
                set size {0.3 1.0}
            } else {
                set size {1.0 0.3}
            }
            place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
    }
    return $position
}

# Count the bits of a list of ports
proc count_bits {ports} {
    set count 0
    foreach port $ports {
        incr count [llength [port_bits $port]]
    }
    return $count
}
