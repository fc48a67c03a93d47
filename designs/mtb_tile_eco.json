{
  "top": "mtb_tile",
  "files": [
    "build/eco/src/rtl/mtb_pkg.sv",
    "build/eco/src/rtl/mtb_clock_gate.sv",
    "build/eco/src/rtl/mtb_sync.sv",
    "build/eco/src/rtl/mtb_fp_round.sv",
    "build/eco/src/rtl/mtb_recip_step.sv",
    "build/eco/src/rtl/mtb_recip.sv",
    "build/eco/src/rtl/mtb_fmul.sv",
    "build/eco/src/rtl/mtb_fma.sv",
    "build/eco/src/rtl/mtb_snap.sv",
    "build/eco/src/rtl/mtb_input_buffer.sv",
    "build/eco/src/rtl/mtb_sequencer.sv",
    "build/eco/src/rtl/mtb_bounds.sv",
    "build/eco/src/rtl/mtb_walker.sv",
    "build/eco/src/rtl/mtb_event_count.sv",
    "build/eco/src/rtl/mtb_ring_node.sv",
    "build/eco/src/rtl/mtb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "grst_n",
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
    "top": "mtb_tb",
    "files": [
      "build/eco/src/rtl/mtb_reset_sync.sv",
      "build/eco/src/rtl/mtb_sram_128x64.sv",
      "build/eco/src/rtl/mtb_queue_core.sv",
      "build/eco/src/rtl/mtb_tri_queue.sv",
      "build/eco/src/rtl/mtb_lane_segment.sv",
      "build/eco/src/rtl/mtb_distributor.sv",
      "build/eco/src/rtl/mtb_collector.sv",
      "build/eco/src/rtl/mtb_stamp_queue.sv",
      "build/eco/src/rtl/mtb_ovs_assembler.sv",
      "build/eco/src/rtl/mtb_ovs_port.sv",
      "build/eco/src/rtl/mtb_tex_bus.sv",
      "build/eco/src/rtl/mtb_ring_top.sv",
      "build/eco/src/rtl/mtb_apply_ctrl.sv",
      "build/eco/src/rtl/mtb_reset_tree.sv",
      "build/eco/src/rtl/mtb.sv",
      "build/eco/src/rtl/model/fakeregfile_128x64.sv",
      "build/eco/src/tb/mtb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=oversize",
      "+test=corners",
      "+test=msaa",
      "+test=ring",
      "+test=greset",
      "+test=rreset",
      "+test=bus",
      "+test=credit",
      "+test=poweron"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/mtb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mtb_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tri_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Microtriangle shader rasterization, Sections 3.1 and 3.2"
    ]
  }
}
