read_db $::env(RX_BUILD)/final/prx_rx.odb

# Occupied layers are blocked whole, so the top routes no signal over the
# partition and joins its Metal5 supply pins from TopMetal1.
file mkdir $::env(RX_BUILD)/views
write_abstract_lef -bloat_occupied_layers $::env(RX_BUILD)/views/prx_rx.lef
