// Wrapper for the 256-word by 64-bit single-port SRAM macro
module sram_256x64 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  input  logic          eng_req,
  input  logic          eng_we,
  input  logic [7:0]    eng_addr,
  input  logic [63:0]   eng_wdata,

  input  logic          host_req,
  input  logic          host_we,
  input  logic [7:0]    host_addr,
  input  logic [63:0]   host_wdata,
  output logic          host_ack,

  output logic [63:0]   rdata,

  input  logic          bist_run,
  input  logic [7:0]    bist_addr,
  input  logic [2:0]    bist_op,
  output logic          bist_fail
);

  localparam int AW = 8;
  localparam int DW = 64;

  logic          input_clk;
  logic          macro_clk;
  logic          macro_men;
  logic          macro_wen;
  logic          macro_ren;
  logic [AW-1:0] macro_addr;
  logic [DW-1:0] macro_din;
  logic [DW-1:0] macro_dout;
  logic          bist_request;
  logic          bist_access;
  logic          bist_read;
  logic          macro_bist_en;
  logic          macro_bist_men;
  logic          macro_bist_wen;
  logic          macro_bist_ren;
  logic [AW-1:0] macro_bist_addr;
  logic [DW-1:0] macro_bist_din;

  sram_access #(
    .AW (AW),
    .DW (DW)
  ) u_access (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .eng_req      (eng_req),
    .eng_we       (eng_we),
    .eng_addr     (eng_addr),
    .eng_wdata    (eng_wdata),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .rdata        (rdata),
    .bist_run     (bist_run),
    .bist_request (bist_request),
    .bist_access  (bist_access),
    .bist_read    (bist_read),
    .input_clk    (input_clk),
    .macro_clk    (macro_clk),
    .macro_men    (macro_men),
    .macro_wen    (macro_wen),
    .macro_ren    (macro_ren),
    .macro_addr   (macro_addr),
    .macro_din    (macro_din),
    .macro_dout   (macro_dout)
  );

  bist_collar #(
    .AW (AW),
    .DW (DW)
  ) u_collar (
    .clk             (clk),
    .input_clk       (input_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist_run        (bist_run),
    .bist_addr       (bist_addr),
    .bist_op         (bist_op),
    .bist_fail       (bist_fail),
    .bist_request    (bist_request),
    .bist_access     (bist_access),
    .bist_read       (bist_read),
    .read_data       (rdata),
    .macro_bist_en   (macro_bist_en),
    .macro_bist_men  (macro_bist_men),
    .macro_bist_wen  (macro_bist_wen),
    .macro_bist_ren  (macro_bist_ren),
    .macro_bist_addr (macro_bist_addr),
    .macro_bist_din  (macro_bist_din)
  );

  // Both clock pins take the gated clock, so the macro's internal clock
  // select cannot glitch when the test port is switched in.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({DW{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (macro_bist_wen),
    .A_BIST_REN  (macro_bist_ren),
    .A_BIST_ADDR (macro_bist_addr),
    .A_BIST_DIN  (macro_bist_din),
    .A_BIST_BM   ({DW{1'b1}})
  );

endmodule
