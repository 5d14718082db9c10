# INPUTS
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The picture needs the GUI's renderer, which runs offscreen here.
proc draw_layout {} {
  set png [file normalize $::env(LAYOUT_PNG)]
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {![info exists ::env(LAYOUT_POWER)] || $::env(LAYOUT_POWER) ne "1"} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  set pixels 1000
  if {[info exists ::env(LAYOUT_PIXELS)]} {
    set pixels $::env(LAYOUT_PIXELS)
  }
  save_image -resolution [expr {$height / double($pixels)}] $png
  puts "image: $png"
}

gui::show draw_layout false
