# ----------------------------------------------------------------------------
# picture.tcl    Layout picture of the final koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/final.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $final_dir/$design.def

# Fill cells would cover the rows in grey, so they are left out.
save_image -width $picture_width \
    -display_option {Instances/Physical/Fill\ cell false} \
    $final_dir/layout.png
