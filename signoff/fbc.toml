include = "signoff/fbc.limits.toml"
design = "design.json"

# The signed layout is the ECO variant of the routed database (make eco); -D variant=base judges the
# flow's own finish.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/fbc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fbc/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fbc/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fbc.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc.sdc"]
vars = { MODE = "shift" }

# Scan is stitched after global placement: the chains' ports are rewired and the
# functional comparison holds the shift enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flip-flops by scan flip-flops before the grid and stitches eight chains by location after global placement"

# The reset pin reaches only the synchroniser's first stage in functional mode. Its second
# stage feeds the SRAM access enable as well as the third stage, which is the internal reset.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "assertion and release through the reset synchroniser, whose stages have no reset"

# In shift the test mode bypasses the synchroniser so that the pin drives the reset
# directly; the scan shift simulation exercises that mode.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchroniser so that the tester controls the reset directly"
