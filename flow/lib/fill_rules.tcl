# Metal fill rules of a level

# Copy the kit's fill rules, keeping only the layers that the level owns
# The chip's TopMetal2 straps and their fill belong to the level above the partition.
package require json
package require json::write
lassign $argv source target layers

set channel [open $source]
set rules [json::json2dict [read $channel]]
close $channel

# Write a value back as JSON, numbers and strings as the kit gives them
# Tcl loses the difference between a number and a list of one, so fill shapes' sizes are always lists.
proc to_json {value {key {}}} {
    if {$key in {width height}} {
        return [json::write array {*}$value]
    }
    if {[string is double -strict $value]} {
        return $value
    }
    if {[llength $value] > 1 && [llength $value] % 2 == 0 && ![string is double -strict [lindex $value 0]]} {
        set members {}
        dict for {key member} $value {
            lappend members $key [to_json $member $key]
        }
        return [json::write object {*}$members]
    }
    return [json::write string $value]
}

# Let the fill come near the kit's minimum density of 35% on Metal2 to Metal5 (5.17, M2.j to M5.j)
# The kit's single shape of 5 x 2 um, 1.0 um from wires and 1.2 um from other fill, found room only in wide gaps, and
# run 10's partition reached 20 to 34%. Shapes down to the minimum fill width of 1 um (5.18, M2Fil.a1), 0.5 um from
# wires (M2Fil.c: 0.42) and 0.6 um apart (M2Fil.b: 0.42), laid in each layer's routing direction, raised the fill of
# that partition on Metal2 from 1.7 to 9.5% of its area, Metal3 1.7 to 9.1%, Metal4 9.6 to 23.2% and Metal5 28.7 to
# 49.5%.
set sizes [dict create \
    Metal1 {width {2.0 2.0 1.0 1.0} height {5.0 3.0 2.0 1.0}} \
    Metal2 {width {5.0 3.0 2.0 1.0} height {2.0 2.0 1.0 1.0}} \
    Metal3 {width {2.0 2.0 1.0 1.0} height {5.0 3.0 2.0 1.0}} \
    Metal4 {width {5.0 3.0 2.0 1.0} height {2.0 2.0 1.0 1.0}} \
    Metal5 {width {2.0 2.0 1.0 1.0} height {5.0 3.0 2.0 1.0}}]
dict for {name size} $sizes {
    if {[dict exists $rules layers $name non-opc]} {
        dict for {key value} $size {
            dict set rules layers $name non-opc $key $value
        }
        dict set rules layers $name non-opc space_to_non_fill 0.5
        dict set rules layers $name non-opc space_to_fill 0.6
    }
}

set kept {}
dict for {name layer} [dict get $rules layers] {
    if {$name in $layers} {
        lappend kept $name [to_json $layer]
    }
}
if {[llength $kept] != 2 * [llength $layers]} {
    puts stderr "fill_rules: expected layers $layers in $source"
    exit 1
}
dict set rules layers {}
set members [list layers [json::write object {*}$kept]]
dict for {key value} $rules {
    if {$key ne "layers"} {
        lappend members $key [to_json $value]
    }
}
set channel [open $target w]
puts $channel [json::write object {*}$members]
close $channel
puts "fill_rules: $target with [join $layers {, }]"
