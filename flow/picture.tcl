# ============================================================================
# picture.tcl : PNG of a stage's layout
# ============================================================================

source $::env(ROOT)/flow/platform.tcl

set build $::env(BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
file mkdir $build/pictures

# Qt renders without a display only when told so before the first image.
# The script runs under openroad -gui, since highlights exist only there.
set ::env(QT_QPA_PLATFORM) offscreen

read_platform_lefs
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Without a window the whole view is empty, so every image names its area
set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The straps hide the cells at this scale, so the grid gets its own picture
set pictures [list $build/pictures/${stage}_pdn.png $build/pictures/$stage.png \
    $build/pictures/${stage}_clk_cal.png]
save_image -width 1600 -area $outline [lindex $pictures 0]

# Ring output buffers and the clk_cal controller
select -type Inst -name port_buffer_* -highlight 0
select -type Inst -name u_cal_clock* -highlight 1
save_image -width 1600 -area $outline \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [lindex $pictures 1]

# Head of the gap between columns 1 and 2, under the clk_cal pin
set pin [[lindex [[$block findBTerm clk_cal] getBPins] 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set y [expr {[$pin yMax] / double($dbu)}]
save_image -width 1200 \
    -area [list [expr {$x - 30}] [expr {$y - 48}] [expr {$x + 30}] $y] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [lindex $pictures 2]

foreach picture $pictures {
    if {![file exists $picture] || [file size $picture] == 0} {
        puts "picture: $picture was not written"
        exit 1
    }
}
puts "picture: pass, [llength $pictures] pictures of $stage in $build/pictures"
exit
