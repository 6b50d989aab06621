yosys -import

foreach library $::env(NETLIST_LIBS) {
    read_liberty -lib $library
}
set defines {}
if {[info exists ::env(NETLIST_DEFINES)]} {
    foreach define $::env(NETLIST_DEFINES) {
        lappend defines -D $define
    }
}
read_slang --top $::env(NETLIST_TOP) -G LANES=$::env(LANES) {*}$defines {*}$::env(NETLIST_FILES)
hierarchy -check -top $::env(NETLIST_TOP)

# GENERIC GATES
yosys proc
flatten
chformal -remove
memory -nomap
memory_map

# read_slang writes some asynchronous clears as loads of a constant, which
# the checker does not read; opt_dff makes them plain clears and presets.
opt_dff -nodffe -nosdff
opt_clean
techmap
opt_clean

# A register is written under the name of its output. The few outputs
# without a name are named after their neighbours, the same in both designs.
autoname {t:$_DFF*} {%x:+[Q]} {t:$_DFF*} %d {w:$*} %i

# The checker reads an x only in the golden design, as any value, so the
# candidate's x bits are tied low.
if {$::env(NETLIST_X) eq "zero"} {
    setundef -zero
}

stat
write_verilog -noattr -noexpr $::env(NETLIST_OUT)
