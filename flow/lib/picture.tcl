# Layout picture

read_db $::env(PICTURE_ODB)

# Draw cells, macros, pins and the supply grid, 2,000 pixels along the longer side unless PICTURE_PIXELS says otherwise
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
    set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 2000}]
    save_image -resolution [expr {$longer / double($pixels)}] $::env(PICTURE_PNG)
}
gui::show draw_picture false

if {![file exists $::env(PICTURE_PNG)]} {
    utl::error FLW 950 "no picture written to $::env(PICTURE_PNG)"
}
puts "Picture: $::env(PICTURE_PNG)"
