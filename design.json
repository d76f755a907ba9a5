{
  "top": "pothole_mcs",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_mbist_collar.sv",
    "rtl/mcs_sram_256x32.sv",
    "rtl/mcs_sram_64x28.sv",
    "rtl/mcs_ingress.sv",
    "rtl/mcs_admit.sv",
    "rtl/mcs_free_list.sv",
    "rtl/mcs_retry_list.sv",
    "rtl/mcs_grant.sv",
    "rtl/mcs_entry_array.sv",
    "rtl/mcs_header_store.sv",
    "rtl/mcs_rowhit.sv",
    "rtl/mcs_picker.sv",
    "rtl/mcs_cmd_out.sv",
    "rtl/mcs_ahb_regs.sv",
    "rtl/mcs_cfg_cdc.sv",
    "rtl/mcs_mbist_ctrl.sv",
    "rtl/pothole_mcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_mc",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pothole_mcs_tb",
    "files": [
      "tb/mcs_tb_sequencer.sv",
      "tb/pothole_mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mbist +seed=1 +then=bist_phase:23,bist_cases:25,bist_hreset:27,bist_take:29,bist_rerun:21 +sram_late_fault=3 +sram_late_fault_ns=247450 +poll_gap=0",
      "+test=mbist +sram_fault=10 +sram_fault_until_ns=14000 +seed=1 +then=bist_cfg_phase:24,bist_reset:26,bist_rerun:22 +sram_late_fault=13 +sram_late_fault_ns=270800 +poll_gap=6",
      "+test=resets +seed=2",
      "+test=reset_sweep +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=storm +seed=4",
      "+test=same_cycle +seed=5",
      "+test=reservations +seed=6",
      "+test=tokens +seed=7",
      "+test=picks +seed=8",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pothole_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pothole_mcs.sdc"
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
