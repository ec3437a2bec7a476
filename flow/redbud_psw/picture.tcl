# Small picture of the placed top from its DEF
source [file join [file dirname [file normalize [info script]]] .. redbud_psw.cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $::env(DEF_FILE)

save_image -width 960 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
