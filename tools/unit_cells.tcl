# Cell count of each unit

source flow/config.tcl
set reports $::env(SYNTH_REPORTS)

# libraries and sources as in the chip's synthesis
read_liberty $slow_lib_files
read_lef $lef_files
set options [list -top $top_module]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# keep every module, optimise across borders and group the cells back
set_keep_hierarchy -all -across

set_dont_use $dont_use_cells
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file
set_dont_touch [get_cells u_pad_*]
set_dont_touch [get_cells u_bond_*]

synthesize

report_results > $reports/unit_results.txt
report_cell_usage > $reports/unit_cells.txt
