# ----------------------------------------------------------------------------
# handoff.tcl    Hand-off netlists and flat constraints of one mode
# ----------------------------------------------------------------------------

source flow/settings/platform.tcl
set_thread_count $thread_count

set mode        $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $flow_dir/12_final.odb

# ============================================================================
# Netlists
# ============================================================================

if {$mode eq "func"} {
    write_verilog $handoff_dir/$design.v
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $handoff_dir/${design}_logic.v
}

# ============================================================================
# Constraints
# ============================================================================

# The port delays count from the mean clock arrival, which the sign-off's
# helper resolves to a reference pin. Written out, they need no helper.
set ::clock_tree_built 1
read_spef $flow_dir/final/${design}_ss.spef
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/${design}_$mode.sdc

# The driving cell is written with the slow library's name, which a session
# at another corner lacks. Without the name it resolves in any corner.
set input [open $handoff_dir/${design}_$mode.sdc]
set text [read $input]
close $input
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
if {[regexp -line {^\s*source\s} $text]} { error "${design}_$mode.sdc still sources a file" }
set output [open $handoff_dir/${design}_$mode.sdc w]
puts -nonewline $output $text
close $output
