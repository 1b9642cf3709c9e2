{
  "top": "fetch_slice",
  "files": [
    "rtl/wb_pkg.sv",
    "rtl/wb_sram_128x64.sv",
    "rtl/wb_sram_256x128.sv",
    "rtl/wb_clock_gate.sv",
    "rtl/fs_bank.sv",
    "rtl/fs_fill_buffer.sv",
    "rtl/fs_issue.sv",
    "rtl/fs_miss_queue.sv",
    "rtl/fs_miss_resolve.sv",
    "rtl/fs_plru.sv",
    "rtl/fs_registers.sv",
    "rtl/fs_response.sv",
    "rtl/fs_retire.sv",
    "rtl/fs_round_robin.sv",
    "rtl/fs_skid_buffer.sv",
    "rtl/fs_tag_sequencer.sv",
    "rtl/fetch_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "whaleback_tb",
    "files": [
      "rtl/pt_pkg.sv",
      "rtl/wb_sram_256x64.sv",
      "rtl/wb_sram_256x256.sv",
      "rtl/wb_reset_gate.sv",
      "rtl/wb_reset_tree.sv",
      "rtl/wb_sync.sv",
      "rtl/wb_reset_sync.sv",
      "rtl/pt_ecc_decode.sv",
      "rtl/pt_fill_buffer.sv",
      "rtl/pt_id_fifo.sv",
      "rtl/pt_merge_table.sv",
      "rtl/pt_registers.sv",
      "rtl/pt_request_queue.sv",
      "rtl/pt_retire.sv",
      "rtl/pt_table.sv",
      "rtl/program_table.sv",
      "rtl/wb_fill_broadcast.sv",
      "rtl/wb_l15.sv",
      "rtl/wb_l15_data_pair.sv",
      "rtl/wb_l15_fill_queue.sv",
      "rtl/wb_l15_install_table.sv",
      "rtl/wb_l15_pipeline.sv",
      "rtl/wb_l15_status.sv",
      "rtl/wb_l15_tag_update.sv",
      "rtl/wb_miss_arbiter.sv",
      "rtl/wb_ring_node.sv",
      "rtl/wb_ring_node_core.sv",
      "rtl/wb_ring_node_ring.sv",
      "rtl/whaleback_l1i.sv",
      "tb/whaleback_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=miss", "+test=install_race", "+test=errors", "+test=retire", "+test=retire_busy", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=erratum"],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/whaleback_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fetch_slice_func.sdc"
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
