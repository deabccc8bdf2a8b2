# ----------------------------------------------------------------------------
# reference.tcl    Equivalence reference and job of koel_rec
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl

set work_dir $::env(EQUIV_DIR)
set hints    $::env(EQUIV_HINTS)
set_thread_count $thread_count

# ============================================================================
# Reference
# ============================================================================

read_liberty {*}$slow_libs
read_rtl -top $design {*}$::env(RTL_FILES)

# The chains drive scan_out only after the stitch. The port is left out here
# and in the netlist's copy, and the scan shift simulation checks it.
remove_ports scan_out

write_reference -findings $work_dir/in/reference.v.findings $work_dir/in/reference.v

# ============================================================================
# Job
# ============================================================================

# Without the stages of synthesis the search found no relation between the
# registers in 12 minutes.
if {![file isdirectory $hints]} { error "no synthesis stages in $hints" }

set liberty [lmap file $slow_libs { format '%s' $file }]
set template [open tools/eqcheck/job.yaml]
set job [string map [list @LIBERTY@ "\[[join $liberty {, }]\]" @HINTS@ '$hints' \
                          @THREADS@ $::env(EQUIV_THREADS) @BUDGET@ $::env(EQUIV_BUDGET)] [read $template]]
close $template

set out [open $work_dir/job.yaml w]
puts -nonewline $out $job
close $out
