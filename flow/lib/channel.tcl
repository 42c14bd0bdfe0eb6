# Channel between the top's partitions

# Derive the channel from the partition's width
# One partition GDS is placed four times and fills TopMetal2 clear of the chip's strap corridors at all four places
# (flow/fdlm_part/fill.tcl). The corridors of neighbouring places fall (pitch mod CHIP_STRAP_PITCH) apart, where the
# pitch is the partition's width plus the channel. With a pitch that is a multiple of a twelfth of the strap pitch
# (25 um), those offsets are multiples of 25 um, so the 40 um corridors of the four places either overlap or leave
# gaps of at least 10 um, each room for a column of the largest TopMetal2 fill squares. Run 20's partition, 1,120.32
# um wide with a channel of 32.08 um (pitch 1,152.4 um), left gaps of 7.6 um that took no fill, and its TopMetal2
# reached 23.2% against the minimum of 25% (TM2.c).
# The channel is the widest that meets this and is at most PARTITION_CHANNEL. It must leave room for the strip's
# TopMetal1 strap pair, 14 um across, and the Metal5 bridge beside it (flow/fdlm/pdn.tcl, flow/fdlm/spines.tcl).
proc fdlm_partition_channel {width} {
    set widest $::env(PARTITION_CHANNEL)
    set step [expr {$::env(CHIP_STRAP_PITCH) / 12.0}]
    set pitch [expr {floor(($width + $widest) / $step + 1e-6) * $step}]
    set channel [expr {round(100.0 * ($pitch - $width)) / 100.0}]
    if {$channel < 20.0} {
        error "a partition $width um wide leaves a channel of $channel um at a pitch of $pitch um, under the 20 um\
            that the strip's strap pair and bridge need"
    }
    return $channel
}
