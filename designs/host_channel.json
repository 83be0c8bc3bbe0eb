{
  "top": "host_channel",
  "files": [
    "rtl/dcoh_pkg.sv",
    "rtl/dcoh_clock_gate.sv",
    "rtl/hc_data_pool.sv",
    "rtl/hc_data_queue.sv",
    "rtl/hc_data_ram.sv",
    "rtl/hc_group_queue.sv",
    "rtl/hc_header_queue.sv",
    "rtl/hc_header_ram.sv",
    "rtl/hc_merge.sv",
    "rtl/hc_packer.sv",
    "rtl/hc_pool.sv",
    "rtl/hc_response_pool.sv",
    "rtl/hc_rx.sv",
    "rtl/hc_slot_decode.sv",
    "rtl/hc_snoop_pool.sv",
    "rtl/hc_tx.sv",
    "rtl/host_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0638,
      "target_ns": 1.0638
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcoh_tb",
    "files": [
      "rtl/slice_pkg.sv",
      "rtl/coherence_slice.sv",
      "rtl/coherence_table.sv",
      "rtl/dcoh.sv",
      "rtl/dcoh_clock_mux.sv",
      "rtl/line_ram.sv",
      "rtl/sf_way_ram.sv",
      "rtl/slice_alloc.sv",
      "rtl/slice_channels.sv",
      "rtl/slice_data.sv",
      "rtl/slice_queue.sv",
      "rtl/slice_req_queue.sv",
      "rtl/slice_table.sv",
      "rtl/slice_update_buffer.sv",
      "rtl/slice_way_choice.sv",
      "rtl/top_acc_steer.sv",
      "rtl/top_axi_slave.sv",
      "rtl/top_counter.sv",
      "rtl/top_events.sv",
      "rtl/top_fifo.sv",
      "rtl/top_pair_channel.sv",
      "rtl/top_registers.sv",
      "rtl/top_reset.sv",
      "rtl/top_round_robin.sv",
      "rtl/top_rsp_merge.sv",
      "rtl/top_snp_merge.sv",
      "rtl/top_south_inbound.sv",
      "rtl/top_wdata_steer.sv",
      "tb/dcoh_ref_model.sv",
      "tb/dcoh_host_model.sv",
      "tb/dcoh_acc_model.sv",
      "tb/dcoh_axi_master.sv",
      "tb/dcoh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_host_channel",
    "plusargs": [
      "+test=workload",
      "+test=snoop_miss",
      "+test=all_hit",
      "+test=reset_main",
      "+test=reset_axi",
      "+test=registers",
      "+test=races",
      "+test=grant_races",
      "+test=held_snoops",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/host_channel/config.mk",
    "sdc": [
      "constraints/host_channel.func.sdc"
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
