include = "signoff/prx_top.limits.toml"
patience = 4
design = "design.json"

[files]
synth = "build/prx_top/synth/prx_top.v"
odb = "build/prx_top/final/prx_top.odb"
gds = "build/prx_top/final/prx_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "prx_rx"
lef = "build/prx_rx/views/prx_rx.lef"
gds = "build/prx_rx/final/prx_rx.gds"
lib = { slow = "build/prx_rx/views/prx_rx_slow.lib", typical = "build/prx_rx/views/prx_rx_typ.lib", fast = "build/prx_rx/views/prx_rx_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/prx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in at the floorplan and stitched after global placement"

# The register port passes its request and acknowledge levels through two-flop synchronizers, and holds its
# address, data and read data stable while those levels cross.
[[crossing]]
scheme = "synchroniser"
from = ["u_frontend.ack_level", "u_frontend.request_level"]
reason = "request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_frontend.access_addr", "u_frontend.access_wdata", "u_frontend.access_we"]
reason = "held from the request level's change until its acknowledge returns; taken in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
to = ["u_frontend.reg_rdata"]
reason = "held until the next request; taken in reg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage1", "u_reg_rst_sync.stage2"]
reason = "asynchronous assertion, release through the reg_clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset_seen_sync.stage1", "u_clk_reset_seen_sync.stage2", "u_rst_sync.stage1", "u_rst_sync.stage2"]
reason = "asynchronous assertion, release through the clk reset synchronizer and the reset-seen synchronizer; on reg_clk the reset-seen output only blocks the acknowledge and holds reg_ack in reset while reg_ack is low"

# No entry for the shift mode: sign-off takes it as a mode that only shifts the scan chains and does not
# search it, so an entry there matched no crossing and failed (S8). test_mode bypasses the reset
# synchronizers while shifting, and the tester holds both resets static then (doc/integration.rst).

# Faults of the register port, the bank resets, the engine start and the partition restart, each
# planted in a copy.
[[fault]]
patch = "tests/faults/slow_ack_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lost_engine_start_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/old_register_port.patch"
command = "make check-reset-hazards"
says = "RESET HAZARDS FAIL: +test=reset_ack moved a clocked net between clock edges"

[[fault]]
patch = "tests/faults/old_bank_reset.patch"
command = "make check-reset-hazards"
says = "RESET HAZARDS FAIL: +test=reset_writes moved a clocked net between clock edges"

[[fault]]
patch = "tests/faults/old_restart.patch"
command = "make check-rx-restart"
says = "RX RESTART FAIL"

[[fault]]
patch = "tests/faults/late_bank_reset.patch"
command = "make check-latency"
says = "LATENCY FAIL: run '+test=reset_writes' broke a latency"
