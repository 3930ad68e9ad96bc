# FINE-GRAINED CLOCK GATING
# Only the enabled registers are lowered to single bits here, so that the adders stay for the flow's own mapping.
# Registers that share an enable get one gate. Its test enable is tied low here and joined to scan_en when the scan flops go in.
yosys proc
yosys opt_clean
yosys opt_dff -nosdff
yosys techmap t:\$dffe t:\$adffe
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
yosys opt_clean
