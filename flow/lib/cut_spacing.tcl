# Cut spacing for routing

# Keep cuts of different nets 0.23 um apart on Via1 to Via4
# The kit's LVS extraction merges cuts up to 0.22 um apart into one via array, so two nets' cuts at the kit's
# minimum spacing extract as a short (run 13, beside a three-input NOR). Cuts of one net keep 0.22 um, which the
# grid's via arrays use.
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
foreach name {Via1 Via2 Via3 Via4} {
    set layer [$tech findLayer $name]
    set raised 0
    foreach rule [$layer getV54SpacingRules] {
        if {[$rule getSpacing] == round(0.22 * $unit) && ![$rule getCutSameNet]} {
            $rule setSpacing [expr {round(0.23 * $unit)}]
            incr raised
        }
    }
    if {$raised == 0} {
        utl::error FLW 986 "no 0.22 um cut spacing rule on $name to raise"
    }
    set same_net [odb::dbTechLayerSpacingRule_create $layer]
    $same_net setSpacing [expr {round(0.22 * $unit)}]
    $same_net setCutSameNet 1
}
puts "Cut spacing: Via1 to Via4 cuts of different nets kept 0.23 um apart"
