include = "signoff/prx_rx.limits.toml"
design = "designs/prx_rx.json"

[files]
synth = "build/prx_rx/synth/prx_rx.v"
odb = "build/prx_rx/final/prx_rx.odb"
gds = "build/prx_rx/final/prx_rx.gds"

# The partition is tested inside the top's testbench, whose banks use the
# kit's two-port SRAM.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/prx_rx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_rx.sdc"]

# Budgets hold in all four placements. The lane comes straight from the
# top's pins. The inner edge is registered at both ends, and the top's share
# covers its flop, the longest route of the floorplan at 0.5 ns/mm and the
# hierarchy's clock skew of 0.8 ns. The lane and the wave take the shares
# of the routed top, with their margin (doc/spec.rst).
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [-0.15, 5.3]

[[timing.port]]
name = "rx_wake"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "gate_start"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "nco_reset"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "wave_*"
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps its test interface equal to the top's"
