# Layout picture

read_db $::env(PICTURE_ODB)

# Draw cells, macros, pins and the supply grid, about 2,000 pixels along the longer side
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set box [[ord::get_db_block] getDieArea]
    set longer [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
    save_image -resolution [expr {$longer / 2000.0}] $::env(PICTURE_PNG)
}
gui::show draw_picture false

if {![file exists $::env(PICTURE_PNG)]} {
    utl::error FLW 950 "no picture written to $::env(PICTURE_PNG)"
}
puts "Picture: $::env(PICTURE_PNG)"
