// Egress buffer and modulator drain

module port_egress
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_sync,

  // crossbar words, straight from the partition pins
  input  logic [63:0] xbar_rx_data,
  input  logic        xbar_rx_valid,
  input  logic        xbar_rx_first,

  // modulator
  output logic [31:0] mod_data,
  output logic        mod_first,
  output logic        mod_valid,
  input  logic        mod_ready,

  // flow control
  input  logic [6:0]  cfg_egress_reserve,
  input  logic        force_xoff,
  output logic [1:0]  egress_xoff,

  // pointer store, egress side
  output logic        alloc_req,
  input  logic        alloc_ok,
  input  logic [5:0]  alloc_cell,
  output logic        free_req,
  output logic [5:0]  free_cell,
  output logic        link_req,
  output logic [5:0]  link_tail,
  output logic [5:0]  link_cell,
  output logic        next_req,
  output logic [5:0]  next_head,
  input  logic [5:0]  next_cell,

  // buffer restart
  output logic        quiet,
  input  logic        restart,
  output logic [6:0]  restart_lost,

  // events and occupancy for the counters
  output logic        cell_received,
  output logic        cell_sent,
  output logic [6:0]  occupancy
);

endmodule
