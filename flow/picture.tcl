# Small picture of a placed partition from its DEF
source [file join [file dirname [file normalize [info script]]] $::env(DESIGN).cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 400 \
  -display_option {Nets/Signal false} \
  -display_option {Layers/* false} \
  -display_option {Layers/TopMetal1 true} \
  -display_option {Layers/Metal5 true} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
