{
  "top": "cobalt_wme",
  "files": [
    "rtl/wme_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ahb_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "test_clk0", "period_ns": null, "target_ns": 5.0},
    {"port": "test_clk1", "period_ns": null, "target_ns": 5.0},
    {"port": "test_clk2", "period_ns": null, "target_ns": 5.0},
    {"port": "test_clk3", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cobalt_wme_tb",
    "files": ["tb/cobalt_wme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_lane_code_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ISO/IEC 13818-1", "ISO/IEC 13818-2", "Implementation of a fast MPEG-2 compliant Huffman decoder"]}
}
