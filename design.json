{
  "top": "heron_sdirx",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ring_frame.sv",
    "rtl/core_registers.sv",
    "rtl/ring_slave.sv",
    "rtl/line_flywheel.sv",
    "rtl/lane_frontend.sv",
    "rtl/payload_id_reader.sv",
    "rtl/payload_id_check.sv",
    "rtl/write_packer.sv",
    "rtl/line_start_table.sv",
    "rtl/skew_buffer.sv",
    "rtl/release_group.sv",
    "rtl/group_aligner.sv",
    "rtl/lane_crossbar.sv",
    "rtl/heron_sdirx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "heron_tb",
    "files": [
      "tb/tb_heron_pkg.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_sdi_lane.sv",
      "tb/tb_xp_checker.sv",
      "tb/heron_model.sv",
      "tb/heron_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quads,lagging,late_lock",
      "+test=lock_loss,line_fall",
      "+test=short_long,regroup,pid_frames",
      "+test=line_numbers,line_one",
      "+test=errors,registers,damaged_eav,frame_shorten",
      "+test=hold,pid_lines,damaged_eav_sav",
      "+test=core_reset,ring_reset,relock_frame"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/heron_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/heron_sdirx.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementing the L1 trigger path"
    ]
  }
}
