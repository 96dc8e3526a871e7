// Four-beam cell switch

module cell_switch
  import switch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  // demodulators
  input  logic [31:0] dmd0_data,
  input  logic        dmd0_first,
  input  logic        dmd0_valid,
  output logic        dmd0_ready,
  input  logic [31:0] dmd1_data,
  input  logic        dmd1_first,
  input  logic        dmd1_valid,
  output logic        dmd1_ready,
  input  logic [31:0] dmd2_data,
  input  logic        dmd2_first,
  input  logic        dmd2_valid,
  output logic        dmd2_ready,
  input  logic [31:0] dmd3_data,
  input  logic        dmd3_first,
  input  logic        dmd3_valid,
  output logic        dmd3_ready,

  // modulators
  output logic [31:0] mod0_data,
  output logic        mod0_first,
  output logic        mod0_valid,
  input  logic        mod0_ready,
  output logic [31:0] mod1_data,
  output logic        mod1_first,
  output logic        mod1_valid,
  input  logic        mod1_ready,
  output logic [31:0] mod2_data,
  output logic        mod2_first,
  output logic        mod2_valid,
  input  logic        mod2_ready,
  output logic [31:0] mod3_data,
  output logic        mod3_first,
  output logic        mod3_valid,
  input  logic        mod3_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
