rtl/osnr_pkg.sv
rtl/osnr_reset.sv
rtl/osnr_clock_gate.sv
rtl/osnr_lane.sv
rtl/osnr_acc_bank.sv
rtl/osnr_hist_ram.sv
rtl/osnr_state_ram.sv
rtl/osnr_estimator.sv
rtl/osnr_chan_regs.sv
rtl/osnr_cfg.sv
rtl/osnr_monitor.sv
