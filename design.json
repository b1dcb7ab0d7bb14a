{
  "top": "arbutus_dsc",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/stall_control.sv",
    "rtl/config_ring.sv",
    "rtl/rate_buffer.sv",
    "rtl/stream_ingress.sv",
    "rtl/substream_demux.sv",
    "rtl/slice_decoder_entropy.sv",
    "rtl/slice_decoder_rate.sv",
    "rtl/slice_decoder_line.sv",
    "rtl/slice_decoder_recon.sv",
    "rtl/slice_decoder.sv",
    "rtl/color_convert.sv",
    "rtl/tile_weights.sv",
    "rtl/cal_fetch.sv",
    "rtl/demura.sv",
    "rtl/frame_prefetch.sv",
    "rtl/frame_writeback.sv",
    "rtl/overdrive.sv",
    "rtl/pixel_output.sv",
    "rtl/arbutus_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arbutus_dsc_tb",
    "files": [
      "tb/arbutus_dsc_tb_pkg.sv",
      "tb/ring_host.sv",
      "tb/stream_source.sv",
      "tb/cal_memory.sv",
      "tb/frame_store.sv",
      "tb/pixel_sink.sv",
      "tb/arbutus_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small_frame +seed=1",
      "+test=tall +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=drift +seed=5",
      "+test=stall_phase",
      "+test=commit_shift +seed=6",
      "+test=commit_refused +seed=7",
      "+test=settings_change +seed=8",
      "+test=escape +seed=9",
      "+test=ring_reset_commit +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arbutus/codec.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/arbutus_dsc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}