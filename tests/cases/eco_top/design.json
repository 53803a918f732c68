{
  "top": "dir_top",
  "files": [
    "rtl/common/dir_pkg.sv",
    "rtl/slice/dir_lookup_pkg.sv",
    "rtl/common/dir_clamp.sv",
    "rtl/common/dir_regfile_128x64.sv",
    "rtl/common/dir_sram_128x64.sv",
    "rtl/common/dir_sync.sv",
    "rtl/slice/dir_secded_decode.sv",
    "rtl/slice/dir_secded_encode.sv",
    "rtl/slice/dir_slice.sv",
    "rtl/slice/dir_slice_backinv.sv",
    "rtl/slice/dir_slice_bank.sv",
    "rtl/slice/dir_slice_clear.sv",
    "rtl/slice/dir_slice_conflict.sv",
    "rtl/slice/dir_slice_fifo.sv",
    "rtl/slice/dir_slice_first.sv",
    "rtl/slice/dir_slice_grant.sv",
    "rtl/slice/dir_slice_input.sv",
    "rtl/slice/dir_slice_lookup.sv",
    "rtl/slice/dir_slice_protocol.sv",
    "rtl/slice/dir_slice_read.sv",
    "rtl/slice/dir_slice_tracker.sv",
    "rtl/slice/dir_slice_victim.sv",
    "rtl/slice/dir_slice_write_queue.sv",
    "rtl/top/dir_channel_merge.sv",
    "build/eco_top/rtl/top/dir_config_regs.sv",
    "rtl/top/dir_fifo.sv",
    "rtl/top/dir_head_egress.sv",
    "rtl/top/dir_head_ingress.sv",
    "rtl/top/dir_pooled_launch.sv",
    "rtl/top/dir_power_control.sv",
    "rtl/top/dir_round_robin.sv",
    "rtl/top/dir_slice_link.sv",
    "rtl/top/dir_status_regs.sv",
    "rtl/top/dir_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_top_tb",
    "files": [
      "models/dir_mem_fault_pkg.sv",
      "models/fakeram7_128x64.sv",
      "models/fakeregfile_128x64.sv",
      "tb/common/dir_ref_pkg.sv",
      "tb/top/dir_top_env_pkg.sv",
      "tb/top/dir_top_axi_master.sv",
      "tb/top/dir_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=backpressure +seed=1",
      "+test=ecc +seed=1",
      "+test=stride +seed=1",
      "+test=reset_core +seed=1",
      "+test=power_cycle +seed=1",
      "+test=reset_min +seed=1",
      "+test=power_fail +seed=1",
      "+test=power_sequence +seed=1",
      "+test=axi +seed=1",
      "+test=directed +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/common/dir_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "dir_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_top/settings.tcl",
    "sdc": [
      "constraints/dir_top/slices_on.sdc"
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
