{
  "top": "vailima_bdm",
  "files": [
    "rtl/vailima_pkg.sv",
    "rtl/alloc_select.sv",
    "rtl/axi_addr_channel.sv",
    "rtl/axi_data_fifo.sv",
    "rtl/axi_master.sv",
    "rtl/axi_response_channel.sv",
    "rtl/b2h_mover.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_channel.sv",
    "rtl/bank_list.sv",
    "rtl/bank_move.sv",
    "rtl/buffer_manager.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_sum.sv",
    "rtl/fifo.sv",
    "rtl/h2b_contexts.sv",
    "rtl/h2b_mover.sv",
    "rtl/h2b_walker.sv",
    "rtl/h2b_writer.sv",
    "rtl/pass_pipe.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_engine.sv",
    "rtl/ring_ram.sv",
    "rtl/sram_bank.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/table_port.sv",
    "rtl/table_ram.sv",
    "rtl/vailima_bdm.sv",
    "rtl/xbar.sv",
    "rtl/xbar_port.sv",
    "rtl/xbar_return.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ctl",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "clk_flash",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_flash_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vailima_tb",
    "files": [
      "tb/vailima_model_pkg.sv",
      "tb/vailima_bfm_pkg.sv",
      "tb/vailima_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed,reset_outputs,id_revision",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=split",
      "+test=reserve",
      "+test=move,move_race",
      "+test=axi_error",
      "+test=reset_minimum,reset_alone,reset_crossing,resets +verilator+rand+reset+2",
      "+test=reuse,last_segment",
      "+test=reorder",
      "+test=contexts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vailima_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
