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
