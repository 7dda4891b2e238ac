# Asynchronous and static pins

# rst_n is asserted asynchronously and released through a reset synchronizer in each
# domain. Bound it to one core cycle so that every domain enters reset together.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]

# The reset synchronizers take the release, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# drive_present_n comes from the enclosure with no clock and passes a two-stage
# synchronizer in the core domain. Bound it to one core cycle.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {drive_present_n[*]}]

# The synchronizer absorbs any hold miss on drive_present_n.
set_false_path -hold -from [get_ports {drive_present_n[*]}]

# Each PHY's READY changes with its link state, with no clock, and passes a two-stage
# synchronizer in the core domain. Bound it to one core cycle. READY launches from no
# clock, so it has no hold check to cut.
set_max_delay 7.0 -ignore_clock_latency -from [get_pins {u_phy_host/READY u_phy_drive*/READY}]

# bist_mode needs no bound of its own: every mode holds it by case analysis.

# led and drive_power_en come straight from core registers, and the board reads them
# at no particular time: no outside budget, only a bound from register to pad.
set status_outputs [get_ports {led[*] drive_power_en[*]}]
set_output_delay -clock clk_core -max 0.0 $status_outputs
set_output_delay -clock clk_core -min 0.0 $status_outputs

# Bound register to pad at two core cycles, the pad's 5 pF board load included.
set_max_delay 15.0 -to $status_outputs

# scan_in reaches only the scan inputs of the chains' first flops, which scan_en
# holds unused outside shift mode. The delay keeps the ports constrained.
set_input_delay -clock clk_core 0.0 [get_ports {scan_in[*]}]

# scan_out carries the last flop of each chain, which has no use outside shift
# mode, so it gets the status outputs' treatment: no outside budget, and a bound
# from register to pad of two core cycles.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -max 0.0 $scan_outputs
set_output_delay -clock clk_core -min 0.0 $scan_outputs
set_max_delay 15.0 -to $scan_outputs
