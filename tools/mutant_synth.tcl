set out [lindex $argv 0]
set top [lindex $argv 1]
read_liberty {*}$::env(STD_LIBS)
if {$::env(MACRO_LIBS) ne ""} {
    read_liberty {*}$::env(MACRO_LIBS)
}

# Registers keep their names and polarity, so that the equivalence checker
# pairs them with the reference's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
read_rtl -top $top {*}[lrange $argv 2 end]
synthesize -effort low -stages $out/stages
write_netlist -flat $out/net.v
