# LAYOUT
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
# PICTURE_HIDE lists the viewer's display controls to switch off, such as
# Layers/M9 or Nets/Power.
set options {}
if {[info exists ::env(PICTURE_HIDE)]} {
    foreach control $::env(PICTURE_HIDE) {
        lappend options -display_option [list $control false]
    }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
exit
