source flow/kit.tcl

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach file $macro_lefs { read_lef $file }
read_def $env(PICTURE_DEF)

# The supply mesh would cover the whole block, so the picture leaves it out.
save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_FILE)
