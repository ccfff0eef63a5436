source [file join [file dirname [info script]] common.tcl]

read_kit "" [concat {*}[lmap lef [env_or BLOCKS ""] {list $lef ""}]]
read_def $::env(DEF)

# The supply mesh, cell pins and names would hide the placement at this
# size.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
