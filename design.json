{
  "top": "stpb_cluster",
  "files": [
    "rtl/stpb_pkg.sv",
    "rtl/stpb_clock_gate.sv",
    "rtl/stpb_reset_sync.sv",
    "rtl/stpb_sram_512x32.sv",
    "rtl/stpb_fis_buf.sv",
    "rtl/stpb_sdb_queue.sv",
    "rtl/stpb_tagmap.sv",
    "rtl/stpb_ncq.sv",
    "rtl/stpb_affil.sv",
    "rtl/stpb_write_phase.sv",
    "rtl/stpb_sas_rx.sv",
    "rtl/stpb_sas_tx.sv",
    "rtl/stpb_log_answer.sv",
    "rtl/stpb_sata_rx.sv",
    "rtl/stpb_sata_tx.sv",
    "rtl/stpb_port.sv",
    "rtl/stpb_counters.sv",
    "rtl/stpb_regs.sv",
    "rtl/stpb_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stpb_tb",
    "files": [
      "tb/stpb_ref_model.sv",
      "tb/stpb_drive_model.sv",
      "tb/stpb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=staging",
      "+test=events",
      "+test=translation",
      "+test=recovery",
      "+test=full",
      "+test=release",
      "+test=misc",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/stpb_ref_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/stpb_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwords_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
