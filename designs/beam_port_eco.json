{
  "top": "beam_port",
  "files": [
    "build/eco/src/rtl/switch_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x16.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/port_timer.sv",
    "build/eco/src/rtl/port_ingress.sv",
    "build/eco/src/rtl/port_ingress_buffer.sv",
    "build/eco/src/rtl/port_queues.sv",
    "build/eco/src/rtl/pointer_store.sv",
    "build/eco/src/rtl/port_transmit.sv",
    "build/eco/src/rtl/port_restart.sv",
    "build/eco/src/rtl/egress_round_robin.sv",
    "build/eco/src/rtl/egress_read_buffer.sv",
    "build/eco/src/rtl/port_egress.sv",
    "build/eco/src/rtl/port_counters.sv",
    "build/eco/src/rtl/beam_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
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
      "build/eco/src/rtl/sync_bit.sv",
      "build/eco/src/rtl/reset_sync.sv",
      "build/eco/src/rtl/switch_reset.sv",
      "build/eco/src/rtl/switch_register_port.sv",
      "build/eco/src/rtl/switch_registers.sv",
      "build/eco/src/rtl/switch_request_table.sv",
      "build/eco/src/rtl/switch_slot_timer.sv",
      "build/eco/src/rtl/switch_crossbar.sv",
      "build/eco/src/rtl/switch_plan_store.sv",
      "build/eco/src/rtl/switch_planner.sv",
      "build/eco/src/rtl/switch_allocator.sv",
      "build/eco/src/rtl/cell_switch.sv",
      "build/eco/src/tb/switch_tb_pkg.sv",
      "build/eco/src/tb/cell_switch_tb.sv"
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
      "build/eco/src/tests/cases/header_vectors.hex",
      "build/eco/src/tests/cases/register_reset.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/switch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/beam_port/settings.tcl",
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
