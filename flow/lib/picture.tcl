# layout picture of a stage's DEF; run in openroad with QT_QPA_PLATFORM=offscreen
source flow/embrasure_rf/setup.tcl
foreach file $lef_files {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# supply nets and the upper grid hide the cells
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} -display_option {Layers/V6 false} \
  $::env(PICTURE_PNG)
