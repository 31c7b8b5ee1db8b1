read_db $::env(FRR_INPUT_DB)

# LAYOUT PICTURE
# The partitions, the top's cells and the clock's wires show. Signal nets,
# the power grid, physical cells (fill, taps, end caps), tracks, grids and
# heat maps are hidden, since on the routed top they cover everything else.
gui::show {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible true
  foreach control {"Heat Maps/*" "Instances/Physical/*" "Nets/Signal" "Nets/Power" "Nets/Ground" "Tracks/*"
                   "Misc/Gcell grid" "Misc/Manufacturing grid" "Misc/Access Points" "Misc/Module view"
                   "Misc/Detailed view" "Misc/Labels" "Misc/Regions" "Blockages/*"} {
    gui::set_display_controls $control visible false
  }
  foreach layer {V7 M8 V8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(FRR_PICTURE_RESOLUTION) $::env(FRR_PICTURE)
} false
