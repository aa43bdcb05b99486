# ======================================================================
# picture.tcl  Layout picture of a top DEF
# ======================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and partitions, without wires, taps and names.
# The image is drawn without a window, where only -display_option works.
set options {}
foreach {control value} {
    Layers/*              false
    Layers/M1             true
    Instances/Physical/*  false
    Misc/Instances/Names  false
} {
    lappend options -display_option [list $control $value]
}
save_image -width 1600 {*}$options [file normalize $::env(PICTURE_OUT)]
