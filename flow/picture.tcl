source flow/config.tcl

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and SRAMs only: the supply grid would hide them, and signal nets take minutes to draw.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
