{
  "top": "ems",
  "files": [
    "rtl/ems_pkg.sv",
    "rtl/ems.sv",
    "rtl/ems_chain_walker.sv",
    "rtl/ems_cw_fifo.sv",
    "rtl/ems_cw_find_first.sv",
    "rtl/ems_cw_pool.sv",
    "rtl/ems_data_pipe.sv",
    "rtl/ems_dp_adder.sv",
    "rtl/ems_ecc_correct.sv",
    "rtl/ems_ecc_encode.sv",
    "rtl/ems_ecc_syndrome.sv",
    "rtl/ems_fill_path.sv",
    "rtl/ems_ingress.sv",
    "rtl/ems_lb_bank.sv",
    "rtl/ems_line_buffer.sv",
    "rtl/ems_next_state.sv",
    "rtl/ems_reg_counter.sv",
    "rtl/ems_regfile.sv",
    "rtl/ems_registers.sv",
    "rtl/ems_reset_sync.sv",
    "rtl/ems_response_queue.sv",
    "rtl/ems_retry_queue.sv",
    "rtl/ems_sram_line.sv",
    "rtl/ems_sram_linetag.sv",
    "rtl/ems_sync.sv",
    "rtl/ems_tag_cache.sv",
    "rtl/ems_tag_pipe.sv",
    "rtl/ems_tag_way.sv",
    "rtl/ems_tracker.sv",
    "rtl/ems_tracker_atleast.sv",
    "rtl/ems_tracker_below.sv",
    "rtl/ems_tracker_command.sv",
    "rtl/ems_tracker_count.sv",
    "rtl/ems_tracker_first.sv",
    "rtl/ems_writeback_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ems_tb",
    "files": [
      "tb/ems_ref_pkg.sv",
      "tb/ems_mesh_agent.sv",
      "tb/ems_reg_driver.sv",
      "tb/ems_sched_model.sv",
      "tb/ems_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ops +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2 +backpressure=1 +latency=random",
      "+test=random +seed=3 +backpressure=1 +lines=4000",
      "+test=review +seed=1",
      "+test=ecc +seed=1",
      "+test=chain +seed=1",
      "+test=regport +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +rclk_phase_ns=7.91",
      "+test=recovery +seed=1 +verilator+error+limit+50",
      "+test=scrub_order +seed=1",
      "+test=bad_pool_line +seed=1",
      "+test=poison_order +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ems_ref_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/ems.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}