# Top power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal1 strap pairs at a fraction of the partition pitch, so that one pair falls in every channel
# The pitch is rounded to 10 nm, which moves the pairs in the last channel by less than 0.2 um.
set block [ord::get_db_block]
set partition [[[ord::get_db] findMaster fdlm_part] getWidth]
set partition_pitch [expr {[to_um $partition] + $::env(PARTITION_CHANNEL)}]
set pairs [expr {round($partition_pitch / 75.0)}]
set strap_pitch [expr {round(100.0 * $partition_pitch / $pairs) / 100.0}]
set strap_width 4.0
set strap_spacing 6.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set channel_centre [expr {[to_um $partition] + $::env(PARTITION_CHANNEL) / 2.0}]
set strap_offset [expr {round(100.0 * fmod($channel_centre - $pair_width / 2.0, $strap_pitch)) / 100.0}]
puts [format "Grid: TopMetal1 pairs every %.3f um from %.3f um, %d to a partition pitch" $strap_pitch $strap_offset $pairs]

# Strip and channel grid with Metal1 rails and TopMetal1 straps
# The top holds no memory, so it needs no Metal5 straps. With them in a core grid beside the Metal1 rails, pdngen
# stops with channels it cannot repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
    -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
