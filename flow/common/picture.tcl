# Layout picture of a placed or routed level as a PNG

read_db $::env(PICTURE_ODB)

# The GUI runs offscreen (QT_QPA_PLATFORM from the flow) and closes when the view
# is saved.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false

puts "picture: [file tail $::env(PICTURE_PNG)], [file size $::env(PICTURE_PNG)] bytes"
