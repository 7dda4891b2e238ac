# Flow settings

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist
set phy_masters  {sata_phy_host sata_phy_drive}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $tech_lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_master.lef \
  phy/sata_phy_host.lef \
  phy/sata_phy_drive.lef]

set slow_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib \
  phy/sata_phy_host_slow.lib \
  phy/sata_phy_drive_slow.lib \
  views/bondpad_70x70.lib]

set top_module sata_pm
set sdc_file   [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan: outline
# The outline is fixed at RTL freeze, as derived in the specification (Floorplan,
# Die and core). Later netlists are placed in it, not sized for.
set core_width  1988.16
set core_height 1988.28
set die_size    2749.0
set core_utilization 0.52

# The clock tree and repair add 15 to 20% to the cells' area after scan; the
# core is sized for the upper figure.
set tree_and_repair_growth 0.20
set site_name CoreSite
set row_height 3.78
set site_width 0.48

# floorplan: pad ring
set io_site        sg13g2_ioSite
set io_length      180.0
set io_pitch       80.0
set corner_master  sg13g2_Corner
set bondpad_master bondpad_70x70
set bondpad_size   70.0
set seal_ring_offset 70.0
set ring_space     60.0

# Leave a filler of 5 um or more between any two pads, because some of the
# kit's supply pads break its rules where they abut another pad.
set pad_gap        5.0
set io_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# pinout, west and east edges from north to south, north and south edges from west to east
set pinout(west) {
  u_pad_refclk u_pad_rst_n u_pad_bist_mode u_phy_host iovdd iovss
}
set pinout(east) {
  u_phy_drive0 u_phy_drive1 u_phy_drive2 u_phy_drive3 iovdd iovss
}
# The core supply pads stand in pairs at a sixth, a half and five sixths of the
# north and south edges, so that no part of the core is far from a feed.
set pinout(north) {
  u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi vdd vss u_pad_spi_miso
  u_pad_led_4 u_pad_led_3 u_pad_led_2 u_pad_led_1 u_pad_led_0 vdd vss iovdd iovss
  u_pad_test_clk u_pad_test_mode u_pad_scan_en u_pad_scan_in_3 vdd vss
  u_pad_scan_in_2 u_pad_scan_in_1 u_pad_scan_in_0
}
set pinout(south) {
  u_pad_drive_power_en_3 u_pad_drive_power_en_2 u_pad_drive_power_en_1 vdd vss u_pad_drive_power_en_0
  u_pad_drive_present_n_3 u_pad_drive_present_n_2 u_pad_drive_present_n_1 u_pad_drive_present_n_0
  iovdd vdd vss iovss u_pad_scan_in_5 u_pad_scan_in_4
  u_pad_scan_out_5 u_pad_scan_out_4 u_pad_scan_out_3 vdd vss
  u_pad_scan_out_2 u_pad_scan_out_1 u_pad_scan_out_0
}
array set supply_pad_masters {
  vdd   sg13g2_IOPadVdd
  vss   sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
}

# floorplan: memories
set allowed_macro_orients {R0 MX}
set pin_edge_halo  40.0

# 12 um, not 10, so that the row beside a macro's back edge gets its via stacks.
set side_halo      12.0
set logic_channel  60.0
set band_gap       20.0

# floorplan: routing
set signal_layers {Metal1 Metal5}
set track_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
array set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_pad u_pad_scan_en
set tie_low_master  sg13g2_tielo
set tie_low_pin     L_LO
set scan_stitched   0

# power grid
set ring_width     5.0
set ring_spacing   2.0
set ring_offset    4.5
set strap_width    2.2
set strap_pitch    75.6
set strap_offset   13.6
set rail_width     0.44
set sram_strap_width  2.0
set sram_strap_pitch  20.0

# placement
# The standard cells after the tree and repair fill about 40% of the rows
# left beside the SRAMs and their halos. At 0.60 the placer packed them into the
# middle and east and left the north-west and south-west quarters empty, so the
# target sits just above the mean fill and leaves room for tree and hold cells.
set place_density 0.45

# Each BIST collar is held within this depth of the logic channel in front of its SRAM.
set collar_depth 30.0
# 1 holds each BIST collar in a region in front of its SRAM, 0 leaves the
# collars to the placer (Respin layout flow record, Collar regions off).
set collar_regions 0

# Spare cells for metal-only changes: groups of this mix, each with its own
# tie cell, at about this share of the standard-cell area, spread on a grid
# over the rows. They are named spare_<kind>_<n> and stay out of scan.
set spare_mix {
  sg13g2_dfrbp_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1  2
  sg13g2_inv_2   2
  sg13g2_buf_2   1
  sg13g2_mux2_1  1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1  1
}
set spare_share   0.010
set spare_pattern spare_*
set place_seed    1

# clock tree
set timing_modes {func shift bist}
set fast_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib \
  phy/sata_phy_host_fast.lib \
  phy/sata_phy_drive_fast.lib \
  views/bondpad_70x70.lib]
set cts_cluster_size 8
set cts_max_skew     0.15
set cts_max_slew     0.15

# How much earlier than its leaf each SRAM clock gate takes its clock (slow
# corner). The SRAM input pins' hold time is 0.85 to 0.93 ns there, so 0.8 ns
# covers most of it; the SRAM read data keeps over 1.9 ns of clock to output
# at the fast corner, so its hold is not at risk.
set sram_clock_advance 0.80

# Sign-off holds every net on IHP, clocks too, to a fanout of 8; an SRAM clock
# gate takes its clock only from a tree node with room under it.
set clock_max_fanout 8

# Hold into the kit's SRAMs has needed a margin of 0.1 ns to pass sign-off, so
# every hold check is repaired to it.
set hold_margin      0.10
set setup_margin     0.0

# routing
set antenna_diode  sg13g2_antennanp
set antenna_margin 30

# Cut the global router's capacity on the lower layers, where detailed routing
# spends most of its time. Metal1 holds the cells' pins and rails.
set route_layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Repair hold at global route to the clock tree stage's margin. Paths that lose
# more on the extracted wires (up to 0.11 ns into the SRAMs' read ports) are
# repaired by the routed ECO. Twice the margin here cost about 5,300 buffers,
# most on scan chain hops.
set routed_hold_margin 0.10

# The routed ECO repairs hold on the extracted wires, the nearest view to
# sign-off's, so it needs only the room between that view and sign-off's
# (0.022 ns at the worst hold path of the fourth respin layout attempt). With
# 0.10 here, that attempt's ECO added 1,142 hold cells to paths that sign-off
# would have passed.
set eco_hold_margin 0.05

# Sign-off's slow corner takes 1.12 times the kit's nominal capacitance, which
# the flow's own extraction does not, so slew and load are repaired with room
# for it after routing.
set routed_slew_margin 20
set routed_cap_margin  15

# Delay cells are for hold alone, so slew repair may not choose them. Hold
# repair still sizes buffers down to them: one drove 400 um of wire into an
# SRAM address pin, which the ECO's slew repair on extracted wires mends.
set slew_repair_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# finish
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set typical_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib \
  phy/sata_phy_host_typ.lib \
  phy/sata_phy_drive_typ.lib \
  views/bondpad_70x70.lib]
