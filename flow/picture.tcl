# ----------------------------------------------------------------------------
# picture.tcl    Layout picture of the final koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/final.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $final_dir/$design.def

# Signal wires, fill cells and the M8 and M9 straps would hide the macros
# and the clock trees, and take the picture to over a megabyte, so they are
# left out.
save_image -width $picture_width \
    -display_option {Nets/Signal false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    $final_dir/layout.png
