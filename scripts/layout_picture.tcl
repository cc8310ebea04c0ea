# Layout picture of a placed level

# Read the kit's layers and cells, the partition's abstract at the top, and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {$::env(PICTURE_PARTITION_LEF) ne ""} {
    read_lef $::env(PICTURE_PARTITION_LEF)
}
read_def $::env(PICTURE_DEF)
puts "layout_picture: [[ord::get_db_block] getName] from $::env(PICTURE_DEF)"

# Draw the die with its long side in the given number of pixels
# The supply grid is left out, and the placement density shows where the cells
# stand, since single cells are too small to see at this scale.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / double($::env(PICTURE_PIXELS))}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_PNG)
puts "layout_picture: $::env(PICTURE_PNG) at [format %.3f $resolution] um a pixel"
