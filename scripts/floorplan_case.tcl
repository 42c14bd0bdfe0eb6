# Bad floorplan case

# Apply a case's change to a copy of a placed database
read_db $::env(MUTATION_IN)
source $::env(MUTATION)
write_db $::env(MUTATION_OUT)
puts "floorplan_case: [file tail $::env(MUTATION)] applied to [file tail $::env(MUTATION_OUT)]"
