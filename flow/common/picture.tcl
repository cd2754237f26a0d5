# LAYOUT
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit
