# INPUTS
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# PLACEMENT VIEW
# Wires hidden, the macros filled, and the logic coloured by where it
# belongs: each bank group, the stations, the notch corner units and the rest.
proc show_placement {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  set colour_of {
    {^u_bank_(0|1|2|3)\.} 0
    {^u_bank_(4|5|6|7)\.} 1
    {^u_bank_(8|9|10|11)\.} 2
    {^u_(cand|verdict)_station_} 3
    {^u_(tournament|front|grant_buf|calendar|group_state)\.} 4
    {^u_(csr|apb_bridge|enq|reset_sync)} 5
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      gui::highlight_inst [$inst getName] 7
      continue
    }
    foreach {pattern colour} $colour_of {
      if {[regexp $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] $colour
        break
      }
    }
  }
}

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
  if {[info exists ::env(LAYOUT_PLACEMENT)] && $::env(LAYOUT_PLACEMENT) eq "1"} {
    show_placement
  }
  set pixels 1000
  if {[info exists ::env(LAYOUT_PIXELS)]} {
    set pixels $::env(LAYOUT_PIXELS)
  }
  save_image -resolution [expr {$height / double($pixels)}] $png
  puts "image: $png"
}

gui::show draw_layout false
