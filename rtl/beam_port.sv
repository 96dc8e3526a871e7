// Beam port partition

module beam_port
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // demodulator
  input  logic [31:0] dmd_data,
  input  logic        dmd_first,
  input  logic        dmd_valid,
  output logic        dmd_ready,

  // modulator
  output logic [31:0] mod_data,
  output logic        mod_first,
  output logic        mod_valid,
  input  logic        mod_ready,

  // crossbar
  output logic [63:0] xbar_tx_data,
  output logic        xbar_tx_valid,
  output logic        xbar_tx_first,
  input  logic [63:0] xbar_rx_data,
  input  logic        xbar_rx_valid,
  input  logic        xbar_rx_first,

  // planner
  output logic [7:0]  voq_valid,
  output logic [31:0] voq_bitmap,
  input  logic        grant_valid,
  input  logic [2:0]  grant_queue,
  input  logic [3:0]  grant_bitmap,
  input  logic        slot_sync,
  output logic [1:0]  egress_xoff,

  // bandwidth requests
  output logic        bod_valid,
  output logic [7:0]  bod_slots,
  output logic [1:0]  bod_beam,
  output logic        bod_class,

  // configuration and counters
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_low_threshold,
  input  logic [6:0]  cfg_egress_reserve,
  input  logic        cfg_inject_single,
  input  logic        cfg_inject_double,
  input  logic [3:0]  cfg_inject_bit,
  input  logic [4:0]  csr_addr,
  input  logic        csr_we,
  output logic [15:0] csr_rdata
);

endmodule
