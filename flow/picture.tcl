source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and rails hide the cells at this scale, so their layers are left out of the picture.
save_image -resolution 2.0 \
  -display_option {Layers/Metal1 false} -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} \
  $::env(PICTURE_PNG)
