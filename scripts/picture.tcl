# A small PNG of a level's placed layout for runs/: make picture-LEVEL
set level $::env(LEVEL)
set results build/$level/results/asap7/$level/base
set database $results/3_place.odb
if {![file exists $database]} {
  set database $results/3_3_place_gp.odb
}
read_db $database
set ::picture [file normalize runs/$level.png]
set ::resolution [expr {[ord::dbu_to_microns [expr {max([[[ord::get_db_block] getBBox] getDX], [[[ord::get_db_block] getBBox] getDY])}]] / 400.0}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  # Cells are too small to see at this size, so their density is drawn instead.
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $::resolution $::picture
} false
