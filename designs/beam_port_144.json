{
  "top": "beam_port",
  "files": [
    "rtl/switch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x16.sv",
    "build/144/rtl/sram_512x64.sv",
    "rtl/port_timer.sv",
    "rtl/port_ingress.sv",
    "rtl/port_ingress_buffer.sv",
    "rtl/port_queues.sv",
    "rtl/pointer_store.sv",
    "rtl/port_transmit.sv",
    "rtl/port_restart.sv",
    "rtl/egress_round_robin.sv",
    "rtl/egress_read_buffer.sv",
    "rtl/port_egress.sv",
    "rtl/port_counters.sv",
    "rtl/beam_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cell_switch_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/switch_reset.sv",
      "rtl/switch_register_port.sv",
      "rtl/switch_registers.sv",
      "rtl/switch_request_table.sv",
      "rtl/switch_slot_timer.sv",
      "rtl/switch_crossbar.sv",
      "rtl/switch_plan_store.sv",
      "rtl/switch_planner.sv",
      "rtl/switch_allocator.sv",
      "rtl/cell_switch.sv",
      "tb/switch_tb_pkg.sv",
      "tb/cell_switch_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=reservation",
      "+test=multicast",
      "+test=register",
      "+test=pointer",
      "+test=backpressure",
      "+test=ingress",
      "+test=mixed",
      "+test=backlog"
    ],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/header_vectors.hex",
      "tests/cases/register_reset.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/switch_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/beam_port/settings_144.tcl",
    "sdc": [
      "constraints/beam_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
