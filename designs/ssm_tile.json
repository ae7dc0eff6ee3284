{
  "top": "ssm_tile",
  "files": [
    "rtl/common/ssm_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/carry_save_adder.sv",
    "rtl/tile/decay_recode.sv",
    "rtl/tile/scale_rows.sv",
    "rtl/tile/scale_add.sv",
    "rtl/tile/scan_combine.sv",
    "rtl/tile/scan_tree.sv",
    "rtl/tile/carry_unit.sv",
    "rtl/tile/state_expand.sv",
    "rtl/tile/coef_multiply.sv",
    "rtl/tile/ssm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssm_engine_tb",
    "files": [
      "rtl/common/sync_bit.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_64x256.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/engine/token_feeder.sv",
      "rtl/engine/scan_sequencer.sv",
      "rtl/engine/chunk_reader.sv",
      "rtl/engine/lane_sum.sv",
      "rtl/engine/partial_store.sv",
      "rtl/engine/bf16_round.sv",
      "rtl/engine/result_fifo.sv",
      "rtl/engine/register_port.sv",
      "rtl/engine/register_file.sv",
      "rtl/engine/ssm_engine.sv",
      "build/bench_src/tb/ssm_model_pkg.sv",
      "build/bench_src/tb/ssm_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=gaps",
      "+test=registers",
      "+test=sequence",
      "+test=extremes",
      "+test=resets +seed=1",
      "+test=random_start +seed=2",
      "+test=reset_sweep",
      "+test=handshake_sweep"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "build/bench_src/tb/ssm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssm_tile/setup.tcl",
    "sdc": [
      "constraints/ssm_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
