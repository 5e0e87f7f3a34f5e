{
  "top": "register_cache",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/toggle_sender.sv",
    "rtl/toggle_receiver.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/ahb_regs.sv",
    "rtl/event_counters.sv",
    "rtl/source_stage.sv",
    "rtl/tag_cam.sv",
    "rtl/cache_array.sv",
    "rtl/replacement.sv",
    "rtl/scoreboard.sv",
    "rtl/bypass_network.sv",
    "rtl/fill_buffer.sv",
    "rtl/miss_replay.sv",
    "rtl/backing_bank.sv",
    "rtl/write_overflow.sv",
    "rtl/dead_write_filter.sv",
    "rtl/register_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.142857, "target_ns": 1.142857},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "register_cache_tb",
    "files": ["tb/model/fakeregfile_64x64.v", "tb/register_cache_model.sv", "tb/register_cache_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=directed +seed=1",
      "+test=overflow +seed=2",
      "+test=resets +seed=3",
      "+test=ahb +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7",
      "+test=stall_split +seed=12",
      "+test=blocked_read +seed=13",
      "+test=power_up +seed=14 +hclk_start_ns=6 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=power_up +seed=15 +clk_start_ns=6 +hclk_start_ns=0.5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
