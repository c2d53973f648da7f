{
  "top": "lampung_bist",
  "files": [
    "rtl/bit_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/codeword_accumulator.sv",
    "rtl/command_port.sv",
    "rtl/core_access.sv",
    "rtl/cross_lane_sum.sv",
    "rtl/lampung_bist.sv",
    "rtl/lane_record_writer.sv",
    "rtl/log_writer.sv",
    "rtl/pattern_generator.sv",
    "rtl/plane_lane.sv",
    "rtl/population_count.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ring_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/seed_expander.sv",
    "rtl/sense_queue.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/step_accumulator.sv",
    "rtl/valley_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lampung_bist_tb",
    "files": [
      "model/lampung_bist_model_pkg.sv",
      "tb/lampung_bist_array_pkg.sv",
      "tb/lampung_bist_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=retry",
      "+test=valley +then=lagging",
      "+test=full",
      "+test=ring",
      "+test=abort +then=timeout",
      "+test=resets",
      "+verilator+rand+reset+2 +test=reset_minimum",
      "+test=clock_stop",
      "+test=protocol +then=page_ends",
      "+test=eco +then=wait_abort"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lampung_bist_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "page_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
