include = "signoff/conceal_deblock.limits.toml"
design = "$a1/design.json"

# revision A1 is built from the sources of A0 after its ECO and the patches in eco/ by make a1-rtl
[vars]
a1 = "build/a1"
a0_eco = "build/a0_eco"

[files]
synth = "$a1/synth/conceal_deblock.v"
odb = "$a1/final/conceal_deblock.odb"
gds = "$a1/final/conceal_deblock.gds"

[frozen]
start = "$a0_eco/final/conceal_deblock.odb"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "A1 is a metal-only respin of A0 after its ECO, built from the spare cells that the ECO left with no cell added, moved or resized"

[[mode]]
name = "func"
sdc = ["constraints/conceal_deblock.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.port]]
name = "rec_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["fs_*", "ring_*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "host_*"
load_ff = 50

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before the power grid, and the chains are stitched by placement after the spare cells; scan_in and scan_out are tied off in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_registers.u_commit_handshake.request", "u_ring_registers.u_commit_handshake.acknowledge", "u_ring_registers.u_status_handshake.request", "u_ring_registers.u_status_handshake.acknowledge"]
stages = 4
reason = "four-phase request and acknowledge, each through a four-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_ring_reset_sync.stage[1]"]
reason = "each domain's synchronized reset enters the other domain only through a two-stage sync_bit, whose output blocks that end of every crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ring_registers.commit_*", "u_ring_registers.transfer_*"]
reason = "the configuration and status words are held while their handshake is in flight, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["spare_8_10_sdfrbp_1_1"]
to = ["spare_8_11_sdfrbp_1_0"]
reason = "change 2 maps its transfer_row (clk) and status_row (ring_clk) flops, bit 5 of the status word, onto the spare flops that eco/a1_eco.tcl chose on the final database of A0 after its ECO, so bit 5 crosses as the other transfer bits do: held while the status handshake is in flight and taken only on the synchronized request"

[[allow]]
what = "constant_output"
names = ["fs_araddr[0]", "fs_araddr[1]", "fs_araddr[2]", "fs_araddr[3]", "fs_awaddr[0]", "fs_awaddr[1]", "fs_awaddr[2]", "fs_awaddr[3]"]
reason = "every frame-store access is one aligned 16-byte beat, so the low four address bits are 0"

[[allow]]
what = "unread_input"
names = ["rec_side[40]", "rec_side[41]", "rec_side[42]", "rec_side[43]", "rec_side[44]", "rec_side[45]", "rec_side[46]", "rec_side[47]", "rec_side[48]", "rec_side[49]", "rec_side[50]", "rec_side[51]", "rec_side[52]", "rec_side[53]", "rec_side[54]", "rec_side[55]", "rec_side[56]", "rec_side[57]", "rec_side[58]", "rec_side[59]", "rec_side[60]", "rec_side[61]", "rec_side[62]", "rec_side[63]"]
reason = "bits 63:40 of the side beat are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["fs_rresp[0]", "fs_bresp[0]"]
reason = "only bit 1 of a response is read, since SLVERR and DECERR both set it and OKAY and EXOKAY both clear it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 1.1: as A0
[[goal]]
figure = "power_mw"
max = 113.6

[[goal]]
figure = "cell_area_um2"
max = 1794880
