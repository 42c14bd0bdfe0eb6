# Wire capacitance of every signal net of a routed database, from its extraction, with the routes as DEF
# Inputs: FIT_LIBS (Liberty files), FIT_ODB (routed database), FIT_SPEF (its extraction), FIT_OUT (output folder)
foreach name {FIT_LIBS FIT_ODB FIT_SPEF FIT_OUT} {
    if {![info exists ::env($name)]} {
        puts "layer_rc_fit: FAIL: $name is not set"
        exit 1
    }
}
foreach lib $::env(FIT_LIBS) {
    read_liberty $lib
}
read_db $::env(FIT_ODB)
read_spef $::env(FIT_SPEF)
file mkdir $::env(FIT_OUT)
write_def $::env(FIT_OUT)/routes.def
set out [open $::env(FIT_OUT)/nets.txt w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        continue
    }
    puts $out "[$net getName] [sta::format_capacitance [$sta_net wire_capacitance [sta::cmd_scene] max] 6]"
    incr count
}
close $out
if {$count == 0} {
    puts "layer_rc_fit: FAIL: no signal net read"
    exit 1
}
puts "layer_rc_fit: $count nets written"
