{
  "top": "mtb_tile",
  "files": [
    "rtl/mtb_pkg.sv",
    "rtl/mtb_clock_gate.sv",
    "rtl/mtb_sync.sv",
    "rtl/mtb_fp_round.sv",
    "rtl/mtb_recip_step.sv",
    "rtl/mtb_recip.sv",
    "rtl/mtb_fmul.sv",
    "rtl/mtb_fma.sv",
    "rtl/mtb_snap.sv",
    "rtl/mtb_input_buffer.sv",
    "rtl/mtb_sequencer.sv",
    "rtl/mtb_bounds.sv",
    "rtl/mtb_walker.sv",
    "rtl/mtb_event_count.sv",
    "rtl/mtb_ring_node.sv",
    "rtl/mtb_tile.sv"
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
      "rtl/mtb_reset_sync.sv",
      "rtl/mtb_sram_128x64.sv",
      "rtl/mtb_queue_core.sv",
      "rtl/mtb_tri_queue.sv",
      "rtl/mtb_lane_segment.sv",
      "rtl/mtb_distributor.sv",
      "rtl/mtb_collector.sv",
      "rtl/mtb_stamp_queue.sv",
      "rtl/mtb_ovs_assembler.sv",
      "rtl/mtb_ovs_port.sv",
      "rtl/mtb_tex_bus.sv",
      "rtl/mtb_ring_top.sv",
      "rtl/mtb_apply_ctrl.sv",
      "rtl/mtb_reset_tree.sv",
      "rtl/mtb.sv",
      "rtl/model/fakeregfile_128x64.sv",
      "tb/mtb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=random +seed=1 +cases=tests/cases",
      "+test=random +seed=2 +cases=tests/cases",
      "+test=oversize +cases=tests/cases",
      "+test=corners +cases=tests/cases",
      "+test=msaa +cases=tests/cases",
      "+test=ring +cases=tests/cases",
      "+test=greset +cases=tests/cases",
      "+test=rreset +cases=tests/cases",
      "+test=bus +cases=tests/cases",
      "+test=credit +cases=tests/cases",
      "+test=poweron +cases=tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mtb_model.py",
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
