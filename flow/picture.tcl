# Picture of a placed or routed DEF, drawn by OpenROAD's image writer
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cells and SRAMs, without the power grid and the routing tracks
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
