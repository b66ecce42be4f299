{
  "top": "dmc_channel",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/regfile_128x64.v",
    "rtl/common/sram_64x256.v",
    "rtl/common/sync_bit.v",
    "rtl/common/sync_reset.v",
    "rtl/channel/age_matrix.v",
    "rtl/channel/bank_state.v",
    "rtl/channel/clock_divider.v",
    "rtl/channel/command_scheduler.v",
    "rtl/channel/dfi_interface.v",
    "rtl/channel/dmc_channel.v",
    "rtl/channel/quiesce_delay.v",
    "rtl/channel/read_queue.v",
    "rtl/channel/request_intake.v",
    "rtl/channel/write_data_fifo.v",
    "rtl/channel/write_queue.v"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "rtl/top/address_map.v",
      "rtl/top/apb_registers.v",
      "rtl/top/axi_slave_port.v",
      "rtl/top/ersatz_dmc.v",
      "rtl/top/free_list.v",
      "rtl/top/read_return.v",
      "rtl/top/reorder_buffer.v",
      "rtl/top/reorder_buffer_bank.v",
      "rtl/top/request_arbiter.v",
      "rtl/top/reset_control.v",
      "rtl/top/write_buffer.v",
      "rtl/top/write_buffer_bank.v",
      "model/macros/fakeram7_64x256.v",
      "model/macros/fakeregfile_128x64.v",
      "model/ref/dmc_ref_pkg.sv",
      "tb/dmc_bench_pkg.sv",
      "tb/axi_master.sv",
      "tb/apb_master.sv",
      "tb/dram_model.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [
      "rtl/common"
    ],
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=reset_mc",
      "+test=reset_apb",
      "+test=apb_update",
      "+test=copy_latency",
      "+test=hazards",
      "+test=column_stream",
      "+test=bursts",
      "+test=refresh",
      "+test=write_latency",
      "+test=counterexamples"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/ref/dmc_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_channel/config.mk",
    "sdc": [
      "constraints/dmc_channel.func.sdc"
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
