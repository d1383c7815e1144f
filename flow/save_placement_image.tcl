# PLACEMENT PICTURE
read_db $::env(IMAGE_ODB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr { [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000.0 * 1.5 }] $::env(IMAGE_PNG)
exit
