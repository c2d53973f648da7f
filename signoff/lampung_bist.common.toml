# Lampung-BIST sign-off settings common to every revision and grade

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Port drivers and loads, and budgets of the ports that the locked limits leave out
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["pg*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["ac_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[coverage.exclude]]
module = "sequencer"
text = ["(phase == PHASE_VERIFY) && next_pass"]
reason = "a second pass exists only below four lanes, and the sign-off bench runs the default N_LANES = 4; the lane-count regression at two and three lanes runs this branch"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_access.core_state", "u_ring_node.u_ring_handshake.request"]
reason = "Gray-coded core state toward the ring and the four-phase request toward the core, two flip-flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_handshake.hold_address", "u_ring_node.u_ring_handshake.hold_data", "u_ring_node.u_ring_handshake.hold_write"]
reason = "holding registers, loaded while the handshake is idle and read by the core only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.access_read_data", "u_core_access.access_error"]
reason = "response held by the core from before its state reads done until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets into their two-flop synchronizers, one per domain and one for the core reset in the ring domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets still while it captures"

# Power at the workload's full load, the bench's window in which every stream carries back-to-back sweep pages
[power]
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
