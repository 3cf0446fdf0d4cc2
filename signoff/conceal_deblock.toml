include = "signoff/conceal_deblock.limits.toml"
design = "design.json"

[vars]
final = "build/final"

[files]
synth = "build/synth/conceal_deblock.v"
odb = "$final/conceal_deblock.odb"
gds = "$final/conceal_deblock.gds"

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
scheme = "qualified"
from = ["u_ring_registers.commit_*", "u_ring_registers.u_core_status.transfer_*"]
reason = "the configuration and status words are held while their handshake is in flight, and taken only on the synchronized request"
