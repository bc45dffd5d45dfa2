{
  "top": "mcr_slice",
  "files": [
    "rtl/mcr_sram_256x64.sv",
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_sync.sv",
    "rtl/mcr_hash.sv",
    "rtl/mcr_range_table.sv",
    "rtl/mcr_sg_table.sv",
    "rtl/mcr_star_table.sv",
    "rtl/mcr_resolve.sv",
    "rtl/mcr_hit_bits.sv",
    "rtl/mcr_table_port.sv",
    "rtl/mcr_job_queue.sv",
    "rtl/mcr_oif_walker.sv",
    "rtl/mcr_desc_link.sv",
    "rtl/mcr_punt_queue.sv",
    "rtl/mcr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kendal_mcr_tb",
    "files": [
      "rtl/mcr_sram_256x64.sv",
      "rtl/mcr_clock_gate.sv",
      "rtl/mcr_sync.sv",
      "rtl/mcr_hash.sv",
      "rtl/mcr_range_table.sv",
      "rtl/mcr_sg_table.sv",
      "rtl/mcr_star_table.sv",
      "rtl/mcr_resolve.sv",
      "rtl/mcr_hit_bits.sv",
      "rtl/mcr_table_port.sv",
      "rtl/mcr_job_queue.sv",
      "rtl/mcr_oif_walker.sv",
      "rtl/mcr_desc_link.sv",
      "rtl/mcr_punt_queue.sv",
      "rtl/mcr_reset_sync.sv",
      "rtl/mcr_apb_slave.sv",
      "rtl/mcr_apb_bridge.sv",
      "rtl/mcr_regs.sv",
      "rtl/mcr_broadcast.sv",
      "rtl/mcr_punt_arbiter.sv",
      "rtl/mcr_token_bucket.sv",
      "rtl/mcr_slice_counters.sv",
      "rtl/kendal_mcr.sv",
      "tb/kendal_mcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rpf",
      "+test=table_write",
      "+test=punt_bucket",
      "+test=credit_stall",
      "+test=long_lists",
      "+test=fence",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=first_access",
      "+test=apb_regs",
      "+test=contention"
    ],
    "instance": "dut.g_slice[0].u_slice"
  },
  "spec": "doc/interface.rst",
  "model": "model/mcr_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mcr_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}