{
  "top": "sxu_slice",
  "files": [
    "rtl/common/sxu_pkg.sv",
    "rtl/common/sxu_clock_gate.sv",
    "rtl/common/sxu_reset_sync.sv",
    "rtl/common/sxu_sram_1p_256x64.sv",
    "rtl/common/sxu_sram_2p_64x64.sv",
    "rtl/common/sxu_sync_bit.sv",
    "rtl/slice/sxu_block_store.sv",
    "rtl/slice/sxu_case_lookup.sv",
    "rtl/slice/sxu_chunk_control.sv",
    "rtl/slice/sxu_cube_classifier.sv",
    "rtl/slice/sxu_cube_queue.sv",
    "rtl/slice/sxu_edge_expander.sv",
    "rtl/slice/sxu_edge_hash.sv",
    "rtl/slice/sxu_handshake.sv",
    "rtl/slice/sxu_hash_bank.sv",
    "rtl/slice/sxu_index_alloc.sv",
    "rtl/slice/sxu_interp_lane.sv",
    "rtl/slice/sxu_pair_scanner.sv",
    "rtl/slice/sxu_ring_port.sv",
    "rtl/slice/sxu_slice.sv",
    "rtl/slice/sxu_slice_back.sv",
    "rtl/slice/sxu_slice_input.sv",
    "rtl/slice/sxu_slice_ring.sv",
    "rtl/slice/sxu_tri_assembly.sv",
    "rtl/slice/sxu_tri_link.sv",
    "rtl/slice/sxu_vertex_buffer.sv",
    "rtl/slice/sxu_vertex_link.sv",
    "rtl/slice/sxu_vertex_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sxu_tb",
    "files": [
      "rtl/top/sxu_bcast_centre.sv",
      "rtl/top/sxu_dispatch.sv",
      "rtl/top/sxu_link_fifo.sv",
      "rtl/top/sxu_merger.sv",
      "rtl/top/sxu_mesh_out.sv",
      "rtl/top/sxu_reset_pipe.sv",
      "rtl/top/sxu_round_robin.sv",
      "rtl/top/sxu_top.sv",
      "rtl/top/sxu_unit_ring.sv",
      "tb/sxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=dense +seed=2",
      "+test=iso +seed=3",
      "+test=ring +seed=4",
      "+test=tag_hold +seed=5",
      "+test=repeat_block +seed=6",
      "+test=resets +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=backpressure +seed=9",
      "+test=fragmented +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sxu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/sxu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
