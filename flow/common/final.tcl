source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl

# The routed stage, after any ECO.
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "9_route"}]
load_stage $routed slow_fast 1
set final $results/final
file mkdir $final

# FILES
# The layout goes out before extraction, which drops the router's patches.
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

# PARASITICS
# The kit has one set of extraction rules, read for both corners. The
# extraction refuses a layout that the router left with shorts or opens. Such
# a layout is extracted again with its faults kept, so that the files for a
# sign-off run are there all the same, and the faults that the extraction
# names go to a report. Each net's parasitics are then those of its own metal
# as drawn, and the timing of a shorted or open net means little.
set rules $platform_dir/rcx_patterns.rules
if {[catch {extract_parasitics -ext_model_file $rules} refusal]} {
    puts "FINAL extraction refused the layout: $refusal"
    source $::env(EXTRACTION_HOOK)
    tee -variable messages [list extract_keeping_faults $rules]
    set faults [open $reports/10_final.faults.rpt w]
    puts $faults "Refused: $refusal"
    foreach line [split $messages "\n"] {
        if {[string match {*RCX-*} $line]} {
            puts $faults $line
        }
    }
    close $faults
    puts "FINAL parasitics kept with the faults of the layout, see $reports/10_final.faults.rpt"
}
write_spef $final/$design.spef
read_spef -corner slow $final/$design.spef
read_spef -corner fast $final/$design.spef

report_tree_stage 10_final
foreach script $final_reports {
    source $::env(FLOW_DIR)/$design/$script
}
