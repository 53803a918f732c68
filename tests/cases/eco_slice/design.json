{
  "top": "dir_slice",
  "files": [
    "rtl/common/dir_pkg.sv",
    "rtl/slice/dir_lookup_pkg.sv",
    "rtl/common/dir_sram_128x64.sv",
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
    "build/eco_slice/rtl/slice/dir_slice_lookup.sv",
    "rtl/slice/dir_slice_protocol.sv",
    "rtl/slice/dir_slice_read.sv",
    "rtl/slice/dir_slice_tracker.sv",
    "rtl/slice/dir_slice_victim.sv",
    "rtl/slice/dir_slice_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "models/dir_mem_fault_pkg.sv",
      "models/fakeram7_128x64.sv",
      "tb/common/dir_ref_pkg.sv",
      "tb/slice/slice_tb_pkg.sv",
      "tb/slice/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=4",
      "+test=ecc +seed=5",
      "+test=directed +seed=6",
      "+test=stream +seed=7",
      "+test=reset +seed=8",
      "+test=reset_random_start +seed=9 +verilator+rand+reset+2",
      "+test=throughput +seed=10",
      "+test=ways +seed=11",
      "+test=peak +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/common/dir_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_slice/settings.tcl",
    "sdc": [
      "constraints/dir_slice/slices_on.sdc"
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
