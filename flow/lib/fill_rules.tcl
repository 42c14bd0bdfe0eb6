# Metal fill rules of a level

# Copy the kit's fill rules, keeping only the layers that the level fills with them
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

# Let the fill come near the kit's minimum density of 35% on Metal1, Metal4 and Metal5 (5.16, 5.17)
# The kit's single shape of 5 x 2 um, 1.0 um from wires and 1.2 um from other fill, found room only in wide gaps.
# Shapes down to the minimum fill width of 1 um (5.18, MFil.a1), 0.5 um from wires and 0.6 um apart raised run 10's
# partition on Metal4 from 9.6 to 23.2% of its area and on Metal5 from 28.7 to 49.5%. Both levels fill Metal2 and
# Metal3 on their GDS instead (flow/lib/fill_gds.py), because these rows of shapes stop near 30% there.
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

# Space Metal5 fill 0.9 um apart to stay clear of the maximum density of 60% (M5.k)
# The partition's Metal5 straps across its cell rows cover about 8% of its area. With them added to run 13's routed
# partition, fill 0.6 um apart covered 42.3%, which puts Metal5 near 56% in all. At 0.9 um the fill covered 34.8% and
# Metal5 48.2%.
if {[dict exists $rules layers Metal5 non-opc]} {
    dict set rules layers Metal5 non-opc space_to_fill 0.9
}

# Fill TopMetal2 with squares up to the largest fill width of 10 um (5.26, TM2Fil.a1)
# The strips between the chip's strap corridors over a partition can be as narrow as 12 um, which the kit's
# 5 x 10 um shape fills to less than half.
if {[dict exists $rules layers TopMetal2 non-opc]} {
    dict set rules layers TopMetal2 non-opc width {10.0 5.0 5.0}
    dict set rules layers TopMetal2 non-opc height {10.0 10.0 5.0}
}

# Keep fill off the outline by its spacing to metal (MFil.c, TM1Fil.c, TM2Fil.c)
# A partition's neighbours in the top may draw metal at minimum spacing outside its outline.
foreach {name space} {Metal1 0.42 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.0 TopMetal2 3.0} {
    if {[dict exists $rules layers $name]} {
        dict set rules layers $name space_to_outline $space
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
