# Cell and net lists for the placement picture of the units

read_db $::env(GROUPS_ODB)
set block [ord::get_db_block]

# Write each cell with its master, place and size
set output [open $::env(GROUPS_CELLS) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $output "[$inst getName] [$master getName] $x $y [$master getWidth] [$master getHeight]"
}
close $output

# Write the cells of each signal net of at most 64 pins
# Clock, reset and scan enable nets reach every unit at once, so they join nothing.
set output [open $::env(GROUPS_NETS) w]
set written 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set cells [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    if {[llength $cells] > 1 && [llength $cells] <= 64} {
        puts $output [join $cells " "]
        incr written
    }
}
close $output
puts "placement_groups: [llength [$block getInsts]] cells and $written nets written"
