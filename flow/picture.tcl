foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and fences, without the supply straps that would hide them
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Misc/Regions true} $::env(PICTURE)
