{
  "top": "bag_top",
  "files": [
    "rtl/bag_pkg.sv",
    "rtl/bag_sync.sv",
    "rtl/bag_reset_sync.sv",
    "rtl/bag_clock_gate.sv",
    "rtl/bag_sram_2p128x64.sv",
    "rtl/bag_ingress.sv",
    "rtl/bag_packer.sv",
    "rtl/bag_buffer.sv",
    "rtl/bag_crc32.sv",
    "rtl/bag_framer.sv",
    "rtl/bag_ring_node.sv",
    "rtl/bag_port.sv",
    "rtl/bag_schedule.sv",
    "rtl/bag_slot_timer.sv",
    "rtl/bag_slot_bcast.sv",
    "rtl/bag_counters.sv",
    "rtl/bag_ring_master.sv",
    "rtl/bag_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "bag_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "tb/kit_cells.sv",
      "model/bag_model.sv",
      "tb/bag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_ring +seed=3",
      "+test=reset_min +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=errors +seed=5",
      "+test=registers +seed=6",
      "+test=full_regions +seed=7",
      "+test=ts_sync +seed=8",
      "+test=schedule +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bag_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "bag_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bag_top/floorplan.tcl",
    "sdc": [
      "constraints/bag_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
