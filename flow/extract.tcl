source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(LAYOUT)

# the technology LEF gives the cuts no resistance, so with CUT_RESISTANCE=platform they take the platform's
# set_layer_rc -via values (in kilohms there)
if {[info exists ::env(CUT_RESISTANCE)] && $::env(CUT_RESISTANCE) eq "platform"} {
    set file [open $rc_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $file
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} { puts [format "cut %s %.4f ohm" [$layer getName] [$layer getResistance]] }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
