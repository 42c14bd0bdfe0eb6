# Cell counts at several lane counts

# Read each synthesis report and count its cells and area without the buffers that ABC inserts
# The floorplan removes those buffers, so the count without them is the one held to the target. The area
# includes the four memories.
set target [lindex $argv 0]
puts [format "%-6s %8s %8s %8s %14s" lanes cells buffers counted "counted um2"]
set nearest ""
foreach {lanes report} [lrange $argv 1 end] {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {(\d+)\s+\S+\s+cells\n} $text -> cells]} {
        puts stderr "count_cells: no cell count in $report"
        exit 1
    }
    regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
    set buffers 0
    foreach {line count buffer_area} [regexp -all -inline -line {^\s*(\d+)\s+(\S+)\s+sg13g2_buf_\d+$} $text] {
        incr buffers $count
        set area [expr {$area - $buffer_area}]
    }
    set counted [expr {$cells - $buffers}]
    puts [format "%-6s %8d %8d %8d %14.0f" $lanes $cells $buffers $counted $area]
    if {$nearest eq "" || abs($counted - $target) < abs($best - $target)} {
        set nearest $lanes
        set best $counted
    }
}
puts "LANES = $nearest comes nearest $target cells per partition"
