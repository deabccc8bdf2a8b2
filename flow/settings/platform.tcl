# ----------------------------------------------------------------------------
# platform.tcl    Platform files, cells and common flow settings
# ----------------------------------------------------------------------------

set design       koel_rec
set flow_dir     $::env(FLOW_DIR)
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} { set thread_count $::env(FLOW_THREADS) }

# Steps that only the place and route tool of the day knows live in its own
# hook folder, one file per stage.
proc run_hook {stage} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# Outline of the layout, chosen by the make variable OUTLINE. Its settings
# file also names the constraints that the flow closes at.
set outline      standard
if {[info exists ::env(OUTLINE)]} { set outline $::env(OUTLINE) }
set outline_file flow/settings/outline_$outline.tcl
if {![file exists $outline_file]} { error "no settings for outline $outline ($outline_file)" }
source $outline_file

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                       $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                       $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_names  {fakeregfile_128x64 fakeram7_256x32}
set macro_lefs   [lmap name $macro_names { file join $lef_dir $name.lef }]
set macro_libs   [lmap name $macro_names { file join $lib_dir $name.lib }]

# Slow corner (SS, 0.63 V, 100 C). LVT carries the logic and SLVT only the
# paths that need it. RVT is read for the port driver and the clock gate
# that the RTL instantiates.
proc corner_libs {corner} {
    global lib_dir
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    lappend files $lib_dir/asap7sc7p5t_[format INVBUF_%s_%s_nldm_220122.lib.gz RVT $corner]
    lappend files $lib_dir/asap7sc7p5t_[format SEQ_%s_%s_nldm_220123.lib RVT $corner]
    return $files
}
set slow_libs [concat [corner_libs SS] $macro_libs]

set site           asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}
set hold_buffer    BUFx2_ASAP7_75t_L
set row_height     0.270
set site_width     0.054

# Cells kept out of every stage. The flip-flop with a true Q has no scan
# twin, and the scan flops only enter by the swap after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *_R}
