rtl/vt_reset_sync.v
rtl/vt_sync.v
rtl/vt_clock_gate.v
rtl/vt_ram_256x64.v
rtl/vt_ram_256x32.v
rtl/vt_regfile_128x64.v
rtl/vt_round.v
rtl/vt_saturate.v
rtl/vt_operand.v
rtl/vt_magnitude.v
rtl/vt_multiplier.v
rtl/vt_lane.v
rtl/vt_hub.v
rtl/vt_scalar.v
rtl/vt_sequencer.v
rtl/vt_ingest.v
rtl/vt_registers.v
rtl/vt_report.v
rtl/vt_aligner.v
rtl/vt_twiddle_table.v
rtl/vt_bin_select.v
rtl/vt_coefficient_pipe.v
rtl/vt_code_packer.v
rtl/vt_compressor.v
rtl/vaportrail.v
