{
  "top": "uluru_rake",
  "files": [
    "rtl/uluru_pkg.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sample_link.sv",
    "rtl/link_fifo.sv",
    "rtl/sample_buffer.sv",
    "rtl/carrier_table.sv",
    "rtl/finger_engine_interpolator.sv",
    "rtl/finger_engine_derotator.sv",
    "rtl/finger_engine_code_generator.sv",
    "rtl/finger_engine_accumulator.sv",
    "rtl/finger_engine_sequencer.sv",
    "rtl/finger_engine.sv",
    "rtl/context_store.sv",
    "rtl/finger_scheduler.sv",
    "rtl/loop_update.sv",
    "rtl/combiner.sv",
    "rtl/path_manager.sv",
    "rtl/register_front_end.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/uluru_rake.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.042, "target_ns": 9.042},
    {"port": "sl_clk", "period_ns": 50.862, "target_ns": 50.862},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sl_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_uluru_rake",
    "files": ["tb/tb_uluru_rake.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=retire",
      "+test=limit",
      "+test=stall",
      "+test=frame",
      "+test=regs",
      "+test=sessions",
      "+test=restarts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rake_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_finger_chips_per_chip", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
