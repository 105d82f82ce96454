rtl/fabric_pkg.sv
rtl/fec/gf_pkg.sv
rtl/fec/gf_tower_pkg.sv
rtl/mgmt/mgmt_pkg.sv
rtl/clocking/dec_phase.sv
rtl/clocking/clock_gen.sv
rtl/clocking/reset_sync.sv
rtl/rx/rx_decode_8b10b.sv
rtl/rx/rx_ring.sv
rtl/rx/rx_frame.sv
rtl/rx/rx_disparity.sv
rtl/rx/rx_lane.sv
rtl/rx/rx_tap_control.sv
rtl/rx/rx_train.sv
rtl/rx/rx_link_logic.sv
rtl/rx/link_rx.sv
rtl/rx/rx_prbs_check.sv
rtl/fec/fec_ram.sv
rtl/fec/fec_syndrome.sv
rtl/fec/fec_keyeq.sv
rtl/fec/fec_chien.sv
rtl/fec/fec_dec.sv
rtl/core/core_ram.sv
rtl/core/core_calendar.sv
rtl/core/core_deskew_write.sv
rtl/core/core_copy.sv
rtl/core/core_host.sv
rtl/core/fabric_core.sv
rtl/tx/enc_8b10b.sv
rtl/tx/rs_enc.sv
rtl/tx/tx_gearbox.sv
rtl/tx/tx_core.sv
rtl/tx/link_tx.sv
rtl/tx/tx_prbs_gen.sv
rtl/mgmt/mgmt_sync.sv
rtl/mgmt/mgmt_stretch.sv
rtl/mgmt/mgmt_ref_monitor.sv
rtl/mgmt/mgmt_reset_ctrl.sv
rtl/mgmt/mgmt_qspi.sv
rtl/mgmt/mgmt_regs.sv
rtl/mgmt/mgmt_lane.sv
rtl/mgmt/mgmt_status_mirror.sv
rtl/mgmt/mgmt_stats_ram.sv
rtl/mgmt/mgmt_stats_link.sv
rtl/mgmt/mgmt_stats.sv
rtl/mgmt/mgmt_top.sv
rtl/fabric_top.sv
