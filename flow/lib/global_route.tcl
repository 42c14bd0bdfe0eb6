# Global routing capacity

# Leave Metal2 and Metal3 room for pin access
# The placer read a lighter adjustment, which global routing replaces here. Heavier settings (0.65 on Metal2 and
# 0.5 on Metal3) left the partition's global routing overflowing over the memories. With the history's marks per
# slot (067d04b), 0.3 on Metal2 and 0.25 on Metal3 overflowed too (610 and 628, GRT-0116, rel45 and rel47): more
# nets cross the state memories, and the router takes them round the memories' ends, where the horizontal tracks of
# the band between the state memories run out. 0.2 and 0.15 left 5 there (rel46, rel47), at x 655 to 741 um, where
# a TopMetal1 strap's via stacks to the rails take tracks, and 0.1 on Metal3 left 1. Metal5, 8 to 10% used, takes
# no adjustment: with it, a global route of rel47's clock tree database ended at 0 (runs/37-balance-target.rst).
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0

# Route the clock nets without the tree's non-default rule
# With it, global routing stopped on a clock root net with a heap underflow (GRT-0183) during the antenna repair of
# run 16, after it had dropped the rule of another root net to relieve congestion (GRT-0273).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "Global routing: non-default rule taken off $cleared nets"
