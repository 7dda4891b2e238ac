# SATA port multiplier, sign-off configuration
include = "signoff/sata_pm.limits.toml"
design = "design.json"

# the chip with its pad ring is large for the decks
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/8_finish.def"
gds = "build/flow/8_finish.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/phy_link_pkg.sv", "tb/sram_model.sv"]

# pad ring cells that the layout adds beside the RTL's pads
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "sata_phy_host"
lef = "phy/sata_phy_host.lef"
lib = { slow = "phy/sata_phy_host_slow.lib", typical = "phy/sata_phy_host_typ.lib", fast = "phy/sata_phy_host_fast.lib" }
model = ["tb/phy_link_pkg.sv", "phy/sata_phy_host_model.sv"]

[[macro]]
name = "sata_phy_drive"
lef = "phy/sata_phy_drive.lef"
lib = { slow = "phy/sata_phy_drive_slow.lib", typical = "phy/sata_phy_drive_typ.lib", fast = "phy/sata_phy_drive_fast.lib" }
model = ["tb/phy_link_pkg.sv", "phy/sata_phy_drive_model.sv"]

# I/O cells at each corner, at the core voltage of that corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# crossings
[[crossing]]
scheme = "other"
from = ["u_core.g_port[*].u_port.u_rx_front_end.buf_wr_addr", "u_core.g_port[*].u_port.u_rx_front_end.buf_wr_data",
        "u_core.g_port[*].u_port.u_tx_back_end.buf_rd_addr", "u_core.g_port[*].u_port.u_tx_buffer.rd_data"]
modes = ["bist"]
reason = "bist_mode moves the SRAM ports to clk_core, forces the functional write and read enables low and holds the edge units in reset, so these pins and words carry nothing"

# The SPI clock runs only while a transfer is under way, so no synchronizer can
# release the SPI target's reset. rst_n reaches its registers directly, and
# spi_cs_n is high while rst_n rises, so no SCK edge meets the release.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.*"]
modes = ["func", "bist"]
reason = "the SPI target's reset is released with SCK stopped and spi_cs_n high; its shift logic is also held in reset by spi_cs_n"

# Outside shift mode each scan output shows a chain's last flop, of whatever
# domain, on a pad that nothing reads; it has no function there.
[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "a scan output carries data only in shift mode, where every flop runs on clk_test"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset pad, asserted asynchronously and released by a reset_synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_phy_host.READY", "u_phy_drive*.READY", "u_core.u_control_registers.drive_det_reset", "u_core.u_control_registers.drive_disable"]
to = ["u_core.g_port_reset[*].u_rx_reset.*", "u_core.g_port_reset[*].u_tx_reset.*"]
reason = "port link reset, asserted asynchronously in the port's receive and transmit domains and released by their reset_synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_phy_host.READY", "u_phy_drive*.READY"]
to = ["u_core.g_port_reset[*].u_line_reset.*"]
reason = "link down, asserted asynchronously in the port's receive domain and released by its own reset_synchronizer, which clears only the receive decoder's line state"

# Each port's edge resets reach clk_core through a reset synchronizer of its
# own, whose output feeds the port's READY synchronizer, so READY itself
# reaches only reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["u_core.g_port_reset[*].u_tx_reset.*", "u_core.g_port_reset[*].u_rx_reset.*"]
to = ["u_core.g_port_reset[*].u_core_link_reset.*"]
reason = "the port's transmit and receive resets, asserted asynchronously with the link reset, clear the port's core link reset synchronizer, which releases on clk_core two edges after both have ended"

[[crossing]]
scheme = "synchroniser"
from = ["*receive_open"]
reason = "the link control's receive window, from clk_core into the port's clk_rx through a two-stage synchronizer; it opens well before and closes after the SOF that it qualifies"

[[crossing]]
scheme = "synchroniser"
from = ["drive_present_n"]
reason = "drive presence pins from the enclosure, with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["*rx_wr_ptr_gray*", "*rx_rd_ptr_gray*", "*rx_mark_wr_gray*", "*rx_mark_rd_gray*",
        "*tx_wr_ptr_gray*", "*tx_free_ptr_gray*", "*tx_mark_wr_gray*", "*tx_mark_rd_gray*"]
reason = "buffer and marker FIFO pointers in Gray code, one synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_port.u_frame_engine.g_tx_mark_entry[*].entry",
        "u_core.g_port[*].u_port.u_rx_front_end.g_mark_entry[*].entry"]
reason = "frame marker FIFO entries, held in the writer's registers and read only once the synchronized write pointer shows them; each entry is a register bank behind its own clock gate, so the registers are named by the entry, not by the FIFO's port"

[[crossing]]
scheme = "synchroniser"
from = ["*rx_prim", "*tx_cmd"]
reason = "held primitive and command codes; the receiver takes a value after two equal samples, and each code stands for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["*far_hold", "*hold_request"]
reason = "HOLD requests from the receive clock to the transmit clock of the same port"

[[crossing]]
scheme = "synchroniser"
from = ["*tx_ack_toggle", "*tx_ack_retry", "*tx_sent_toggle", "*spi_req_toggle", "*spi_ack_toggle"]
reason = "toggle handshakes; tx_ack_retry is held with its toggle"

[[crossing]]
scheme = "qualified"
from = ["*spi_req_write", "*spi_req_port", "*spi_req_register", "*spi_req_wdata", "*spi_rdata"]
reason = "SPI request and answer words, held while their toggle crosses and taken only after the synchronized toggle changes"

# scan is stitched in the layout
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, one at each change of clock domain or edge along a chain, with RESET_B tied high, which pass shift data only"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with scan_out tied low"

# The PHYs keep their receive clocks running in scan shift, where they launch into
# the receive registers on clk_test
[[timing.clock]]
name = "clk_rx_*"
modes = ["shift"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# pad outside pins under the board load
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_led_*/pad", "u_pad_drive_power_en_*/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 5 pF on each output pad lies above the pad's Liberty max_capacitance of 0.66 pF but inside its delay tables, which reach 10 pF"

# scan_in has no function outside shift mode; its input delay there is zero
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]

# Nor has scan_out, whose output delay there is zero. A chain may end on a flop
# whose clock is stopped in that mode (the BIST collars' in func), and the
# port is then timed by the SDC's bound from register to pad alone.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# Goals of the respin for release 2.0, from the baseline of release 1.1
# (specification, Respin for release 2.0, Targets). Hold cells and spare
# cells have no sign-off figure and are judged by make respin-measure and
# make check-spares.
[[goal]]
figure = "cell_area_um2"
max = 1010000

[[goal]]
figure = "power_mw"
max = 112

[[goal]]
figure = "synth_cells"
max = 38000
