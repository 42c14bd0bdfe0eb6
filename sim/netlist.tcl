# Netlist for simulation

# Write a level's netlist from its database, without supply pins
# A bad-input case, when given, changes the database in memory first.
set database $::env(SIM_DB)
set netlist $::env(SIM_NETLIST)
if {![file exists $database]} {
    puts "FAIL netlist: no database at $database"
    exit 1
}
read_db $database

set case [string trim [expr {[info exists ::env(SIM_CASE)] ? $::env(SIM_CASE) : ""}]]
if {$case ne ""} {
    source $case
    puts "netlist: case [file tail $case] applied"
}

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "netlist: [file tail $database] written to $netlist"
