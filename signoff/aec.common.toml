include = "signoff/aec.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/aec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aec_capture.sdc"]

# Scan data is static in functional mode, but the scan flops keep their data checks there, so
# the scan ports take the share of the core period that their budget takes of the test clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]

# scan is stitched in the layout; functional mode holds its controls low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# registers sit at word addresses
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the APB byte offset is ignored, since every register is 32 bits wide at a word address"

# crossings between clk and pclk, as the specification lists them (Control, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clear_ack", "u_cdc.clear_req", "u_cdc.snapshot_ack", "u_cdc.snapshot_req", "u_cdc.status_ack", "u_cdc.status_req", "u_seq.core_ready"]
reason = "the request and acknowledge levels of the snapshot, clear and status handshakes, and READY, each enter the other domain through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.adapt_en", "u_regs.beta", "u_regs.delta", "u_regs.dtd_hang", "u_regs.dtd_thresh", "u_regs.force_adapt", "u_regs.freeze_max", "u_regs.gain_floor", "u_regs.mu", "u_regs.pshift", "u_regs.ref_min", "u_regs.sshift", "u_regs.supp_en"]
to = ["u_cdc.settings_core"]
reason = "the settings are held in the APB domain during a snapshot and captured by the core while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hops_held", "u_cdc.freeze_held"]
to = ["u_cdc.status_hops", "u_cdc.status_freeze"]
reason = "HOPS and FREEZE are held in the core domain and captured by the APB domain on the rise of the synchronized status request"

# resets: each is synchronized in its own domain, and each domain reads the other's
# synchronized reset as a level through a synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two flip-flops on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through two flip-flops on pclk"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2", "u_core_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through its alive synchronizer"

# In capture mode test_mode bypasses both reset synchronizers, so the tester drives each
# reset straight to its flops as a static input between capture pulses.
[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers in capture mode, and the integration notes (Test) require the tester to hold both resets static through shift and around each capture pulse"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The die is 10.8 mm2, where the kit's extra rules take over an hour on one core; a release
# run leaves them out at this size as well.
[decks]
extra_rules = false
