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
