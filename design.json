{
  "top": "eremurus_txc",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/txc_sync.sv",
    "rtl/txc_reset_sync.sv",
    "rtl/txc_clock_gate.sv",
    "rtl/txc_clock_mux.sv",
    "rtl/txc_clock_reset.sv",
    "rtl/txc_capture_stage.sv",
    "rtl/txc_bist_collar.sv",
    "rtl/txc_bb_ram.sv",
    "rtl/txc_ctx_ram.sv",
    "rtl/txc_obuf_ram.sv",
    "rtl/txc_input_stage.sv",
    "rtl/txc_classifier.sv",
    "rtl/txc_mapper.sv",
    "rtl/txc_reject_source.sv",
    "rtl/txc_order_table.sv",
    "rtl/txc_frontend.sv",
    "rtl/txc_cabac_tables.sv",
    "rtl/txc_index_map.sv",
    "rtl/txc_context_former.sv",
    "rtl/txc_coder.sv",
    "rtl/txc_bit_writer.sv",
    "rtl/txc_out_writer.sv",
    "rtl/txc_lane.sv",
    "rtl/txc_packer.sv",
    "rtl/txc_ring_crossing.sv",
    "rtl/txc_ring_node.sv",
    "rtl/txc_regs.sv",
    "rtl/txc_bist.sv",
    "rtl/eremurus_txc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_eremurus_txc",
    "files": [
      "tb/tb_txc_pkg.sv",
      "tb/tb_stream_source.sv",
      "tb/tb_record_sink.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_capture_bus.sv",
      "tb/tb_eremurus_txc.sv"
    ],
    "inc": [],
    "defines": ["SRAM_FAULTS"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=framing",
      "+test=same_xy",
      "+test=rejects",
      "+test=lane_r1",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=bist",
      "+test=test_modes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txc_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "block_cycles", "claimed": 192},
  "lineage": {"kind": "own", "documents": []}
}
