# Synthesis of release 1.5's block: the steps of tools/synth.tcl, with the
# identity wrapper left as a box, and the operators built as a recorded run
# built them where SYNTH_LIKE names its choices.

# IDENTITY WRAPPER
# Tie cells whose values synthesis can see change the whole netlist when
# one bit of the identity moves (135,509 against 136,236 cells, each built
# like the other), so the block never sees them. The wrapper is built on
# its own by tools/synth_id_straps.tcl.
rename read_rtl read_rtl_plain
proc read_rtl {args} {
    read_rtl_plain -blackbox id_straps {*}$args
}

# CHOICES
rename synthesize synthesize_plain
proc synthesize {args} {
    if {$::env(SYNTH_LIKE) ne ""} {
        lappend args -like $::env(SYNTH_LIKE)
    }
    synthesize_plain {*}$args
    report_choices > $::env(SYNTH_OUT_DIR)/choices.txt
}

# The cell counts need every module, which the box is not.
rename write_cell_counts write_cell_counts_plain
proc write_cell_counts {args} {
    report_cell_usage > $::env(SYNTH_OUT_DIR)/cell_usage.txt
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]
