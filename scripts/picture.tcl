# A small PNG of a level's layout for runs/: make picture-LEVEL. It draws the final database where
# there is one, else the placed one.
set level $::env(LEVEL)
set results build/$level/results/asap7/$level/base
foreach database [list $results/6_final.odb $results/3_place.odb $results/3_3_place_gp.odb] {
  if {[file exists $database]} {
    break
  }
}
puts "picture of $database"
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
