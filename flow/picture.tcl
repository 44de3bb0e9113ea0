# ============================================================================
# picture.tcl   Layout picture of a stage from its DEF
# ============================================================================

source flow/settings.tcl

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_IMAGE)

source flow/lef.tcl
read_def $def_file

# The grid is left out, so the cells between the SRAMs can be seen.
save_image -resolution 0.12 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image_file
