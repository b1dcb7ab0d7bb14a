rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/sram_256x256.sv
rtl/stall_control.sv
rtl/config_ring.sv
rtl/rate_buffer.sv
rtl/stream_ingress.sv
rtl/substream_demux.sv
rtl/slice_decoder_entropy.sv
rtl/slice_decoder_rate.sv
rtl/slice_decoder_line.sv
rtl/slice_decoder_recon.sv
rtl/slice_decoder.sv
rtl/color_convert.sv
rtl/tile_weights.sv
rtl/cal_fetch.sv
rtl/demura.sv
rtl/frame_prefetch.sv
rtl/frame_writeback.sv
rtl/overdrive.sv
rtl/pixel_output.sv
rtl/arbutus_dsc.sv
