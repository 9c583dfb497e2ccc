read_db $::env(INPUT_DB)

# layout without the power grid
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution 0.2 $::env(OUTPUT_IMAGE)
" false
