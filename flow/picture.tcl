# ==============================================================================
# picture.tcl : layout picture of a saved design
# ==============================================================================

source flow/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Supply nets and NoC blockages are left out, so the placement shows.
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(PICTURE)
