include = "signoff/aec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/aec.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Four taps a rail on the centre line at x = W(2i+1)/8 of the die, on TopMetal1 straps 10 um
# wide. Each VSS tap lies on the strap 15 um east of its VDD tap.
[power]
sources.VDD = [["TopMetal1", 915.84, 740.88], ["TopMetal1", 2747.52, 740.88], ["TopMetal1", 4579.20, 740.88], ["TopMetal1", 6410.88, 740.88]]
sources.VSS = [["TopMetal1", 930.84, 740.88], ["TopMetal1", 2762.52, 740.88], ["TopMetal1", 4594.20, 740.88], ["TopMetal1", 6425.88, 740.88]]

# The die is 10.8 mm2, where the kit's extra rules take over an hour on one core; a release
# run leaves them out at this size as well.
[decks]
extra_rules = false
