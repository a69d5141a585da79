rtl/demod_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_512x32.sv
rtl/twiddle_rom.sv
rtl/butterfly.sv
rtl/transform_ctrl.sv
rtl/work_ports.sv
rtl/sequencer.sv
rtl/host_estimator.sv
rtl/equalizer.sv
rtl/tracker.sv
rtl/est_ports.sv
rtl/llr_output.sv
rtl/sample_input.sv
rtl/ahb_port.sv
rtl/reg_file.sv
rtl/demod.sv
