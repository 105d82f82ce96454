# Each receiver and transmitter is mapped to LUTs on its own and flattened
# afterwards. Mapped together, the framers of links on opposite sides shared
# LUTs, which the placer could not put next to both, and transmitter
# flip-flops took names of other links' nets, which the floorplan reads.
# Stage 2 of each transmitter is mapped on its own too, so that all its cells
# carry its instance name, which the floorplan places by its pins.
hierarchy -top fabric_top
setattr -mod -set keep_hierarchy 1 link_rx* link_tx* tx_parity_stage*
synth_ecp5 -nowidelut -top fabric_top
setattr -mod -unset keep_hierarchy link_rx* link_tx* tx_parity_stage*

flatten -noscopeinfo
opt_clean -purge
