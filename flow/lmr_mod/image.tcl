# lmr_mod layout picture

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(LMR_DEF)

set width [expr {[info exists ::env(LMR_IMAGE_WIDTH)] ? $::env(LMR_IMAGE_WIDTH) : 1600}]

# Show cells and pins, with the power grid hidden
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LMR_IMAGE)

# Show the spare clusters alone, beside the macros and pins
source [file join [file dirname [info script]] .. common image_spares.tcl]
save_spare_picture [file rootname $::env(LMR_IMAGE)]_spares.png $width 1.0
