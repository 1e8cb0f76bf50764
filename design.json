{
  "top": "cobalt_wme",
  "files": [
    "rtl/wme_pkg.sv",
    "rtl/ac_vlc_encode.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_select.sv",
    "rtl/cobalt_wme.sv",
    "rtl/core_reset_ctl.sv",
    "rtl/csr.sv",
    "rtl/dc_vlc_encode.sv",
    "rtl/delay_buffer.sv",
    "rtl/es_scanner.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_encoder.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_marker.sv",
    "rtl/lane_packer.sv",
    "rtl/lane_store.sv",
    "rtl/mbist.sv",
    "rtl/packet_list.sv",
    "rtl/pattern_mem.sv",
    "rtl/reset_sync.sv",
    "rtl/slice_dispatch.sv",
    "rtl/splicer.sv",
    "rtl/splicer_decide.sv",
    "rtl/splicer_merge.sv",
    "rtl/splicer_source.sv",
    "rtl/splicer_walk.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/ts_egress.sv",
    "rtl/ts_ingress.sv",
    "rtl/ts_parser.sv",
    "rtl/vlc_dec_coef.sv",
    "rtl/wm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk0",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "test_clk1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "test_clk2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "test_clk3",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cobalt_wme_tb",
    "files": [
      "tb/cobalt_wme_tb_pkg.sv",
      "tb/ahb_lite_master.sv",
      "tb/cobalt_wme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cadence48",
      "+test=cadence60",
      "+test=bubbles",
      "+test=sparse",
      "+test=split_headers",
      "+test=light",
      "+test=duplicate",
      "+test=dr07",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=bist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_code_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ISO/IEC 13818-1",
      "ISO/IEC 13818-2",
      "Implementation of a fast MPEG-2 compliant Huffman decoder"
    ]
  }
}