# pad views at the core supply of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# converter, a black box with no layout
[[macro]]
name = "afe"
lef = "views/afe/afe.lef"
lib = { slow = "views/afe/afe_slow.lib", typical = "views/afe/afe_typ.lib", fast = "views/afe/afe_fast.lib" }
model = ["tb/afe_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# status outputs on clk, valid within one period of the clock edge at the clk pad
[[timing.port]]
name = ["irq", "busy"]
modes = ["func"]
output_ns = [0.0, 0.0]

# scan ports in functional mode, with no tester outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# tester, in shift
[[timing.port]]
name = ["scan_in*", "spi_cs_n", "spi_mosi", "tdm_fsync", "tdm_din", "prog_sel", "mute_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "spi_miso", "tdm_dout", "irq", "busy"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_tdm_dout/pad", "u_pad_irq/pad", "u_pad_busy/pad",
        "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad"]
reason = "the 16 mA output pads' Liberty limits their pad pin to 2.1 pF, below the 10 pF board load, while their tables reach 15 pF"

[[timing.offset]]
name = ["u_core.u_spi.spi_miso$_DFF_NN0_", "u_core.u_tdm.tdm_dout$_DFF_NN0_", "u_core.u_afe_if.afe_rcv[2]$_DFF_NN0_"]
reason = "falling-edge registers, each clocked through a clock inverter: spi_miso and tdm_dout launch their pins on the falling edge of their bit clocks, and afe_rcv[2], of the word to the converter, lies on a port path in shift; the inverter sets them apart from the rising-edge port registers, and the timer times their port paths from their own arrival"

[[timing.offset]]
name = ["u_core.busy$_DFF_PN0_", "u_core.u_host.irq$_DFF_PN0_", "u_core.u_sync_mute.stage1_q$_DFF_PN0_", "u_core.u_sync_prog.stage1_q$_DFF_PN0_", "u_core.u_clk_rst.u_sync_cs.stage1_q$_DFF_PN0_"]
reason = "pad registers of the ungated clk branch, each clocked through a buffer chain of its own from the root rather than from the tree's leaves: they stand up to 1,600 um from the branch's trunks at the die's edge, and irq and busy must be valid within one period of the clk pad's edge after 4.55 ns in their 16 mA pads, so they are clocked ahead of the tree and their port paths are timed from their own arrival"

[[timing.analog_port]]
name = ["mic0_p", "mic0_n", "mic1_p", "mic1_n", "rcv_p", "rcv_n", "vref", "mic_bias"]
reason = "converter terminals, joined to their analog pads and to nothing digital"

# crossings, with register names that hold whether synthesis names a register after
# itself or after the port that it drives
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts at once in every domain and is released through a two-stage synchronizer on clk and one on tdm_bclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers are bypassed and rst_n drives every reset pin directly, and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["prog_sel", "mute_n"]
reason = "listening program and mute pins, sampled once at hop start"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "chip select, seen high on clk to release the frame lock after a chip reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_tgl*", "u_core.u_host.*ack_*"]
reason = "request toggle of the SPI held words into clk, and acknowledge toggle of the host read word into spi_sclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe_if.tx_req*", "u_core.u_tdm.tx_ack*"]
reason = "request and acknowledge toggles of the output pair mailbox between clk and tdm_bclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tdm.rx_req*", "u_core.u_afe_if.rx_ack*"]
reason = "request and acknowledge toggles of the received slot 0 mailbox between tdm_bclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.ctrl_q[3]"]
reason = "CTRL.tdm_enable, the TDM port reset, into tdm_bclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr*", "u_core.u_spi.req_wdata*", "u_core.u_spi.req_we*"]
reason = "SPI held address, data and direction, taken by clk only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.*rd_word*"]
reason = "host read word, loaded into the SPI shifter only when the synchronized acknowledge matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_afe_if.tx_word*"]
reason = "output pair, taken by the TDM port at a frame start only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm.rx_*"]
reason = "received slot 0 word, taken by clk only after the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.u_reset_chip.stage2_q"]
reason = "the chip reset clears the SPI held words and acknowledge synchronizer, and its release changes none of them, because the frame logic stays in reset until spi_cs_n is seen high, so no request loads them and the synchronizer's input is still 0"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_rst.spi_released_q", "u_core.u_clk_rst.spi_release_pulse_q"]
reason = "the frame lock, and the one-cycle lift of the frame reset at its release, change only while spi_cs_n is high after a chip reset, when SCLK does not run"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after global placement"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
