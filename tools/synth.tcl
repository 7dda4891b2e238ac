# Synthesis of the chip

source flow/config.tcl
set netlist $::env(SYNTH_NETLIST)
set stages  $::env(SYNTH_STAGES)
set reports $::env(SYNTH_REPORTS)

# libraries, standard cells first for the units and macros last
read_liberty $slow_lib_files
read_lef $lef_files

# sources
set options [list -top $top_module]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# cells that the kit bars, and the pads, which are only ever instantiated
set_dont_use $dont_use_cells

# registers as written, so that sign-off and the equivalence check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(SYNTH_THREADS)

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# keep every pad, read or not
set_dont_touch [get_cells u_pad_*]
set_dont_touch [get_cells u_bond_*]

synthesize -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $netlist
