# ccalf placed picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $build_dir/placed.def

# Cells and macros without the grid, about 560 pixels across
save_image -resolution 0.5 \
    -display_option {{Misc/Detailed view} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/placed.png
