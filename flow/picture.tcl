# ============================================================================
# picture.tcl : PNG of the placed layout
# ============================================================================

source $::env(ROOT)/flow/platform.tcl

set build $::env(BUILD)
file mkdir $build/pictures

# Qt renders without a display only when told so before the first image
set ::env(QT_QPA_PLATFORM) offscreen

read_platform_lefs
read_db $build/5_place.odb

# The straps hide the cells at this scale, so the grid gets its own picture
save_image -width 1600 $build/pictures/pdn.png

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build/pictures/place.png
