# a layout read from its DEF: the scratch routing and the splice work on DEF files
source flow/settings.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]
