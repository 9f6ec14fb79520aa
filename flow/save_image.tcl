foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# PICTURE
# The supply grid and the two upper signal layers are left out, so that the
# SRAMs, the channels and the placed cells show under the lower wiring.
save_image -width 560 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Via4 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Via3 false} \
  $::env(IMAGE_FILE)
