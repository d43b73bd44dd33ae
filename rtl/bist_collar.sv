// BIST collar: drives the macro's test port and checks its read data
//
// The controller sends one operation per cycle with its address. We register
// them onto the macro's BIST pins together with the background pattern for
// that address, and compare the read data three cycles later against the same
// pattern. A mismatch sets bist_fail, which holds until bist_run falls.
module bist_collar #(
  parameter int AW = 6,
  parameter int DW = 64
) (
  input  logic          clk,
  input  logic          input_clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  input  logic          bist_run,
  input  logic [AW-1:0] bist_addr,
  input  logic [2:0]    bist_op,
  output logic          bist_fail,

  output logic          bist_request,
  output logic          bist_access,
  output logic          bist_read,
  input  logic [DW-1:0] read_data,

  output logic          macro_bist_en,
  output logic          macro_bist_men,
  output logic          macro_bist_wen,
  output logic          macro_bist_ren,
  output logic [AW-1:0] macro_bist_addr,
  output logic [DW-1:0] macro_bist_din
);

  // Operation code: bit 2 access, bit 1 read, bit 0 inverted background
  localparam logic [DW-1:0] BACKGROUND = {(DW / 2){2'b01}};

  logic          invert;
  logic          en_q;
  logic          men_q;
  logic          wen_q;
  logic          ren_q;
  logic          invert_q;
  logic          check_read;
  logic          check_compare;
  logic          invert_read;
  logic          invert_compare;
  logic [AW-1:0] addr_q;
  logic [DW-1:0] din_q;
  logic [DW-1:0] expected;
  logic          mismatch;
  logic          control_clk;

  // The background is a checkerboard that flips on odd addresses
  assign invert       = bist_op[0] ^ bist_addr[0];
  assign bist_request = bist_run & bist_op[2];

  // The control and compare registers hold still outside BIST. The background
  // flags may then go stale, but they are read only behind a check that BIST set.
  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (bist_run | en_q | men_q | ren_q | check_read | check_compare | bist_fail),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Control pin registers
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q     <= 1'b0;
      men_q    <= 1'b0;
      wen_q    <= 1'b0;
      ren_q    <= 1'b0;
      invert_q <= 1'b0;
    end else begin
      en_q     <= bist_run;
      men_q    <= bist_request;
      wen_q    <= bist_request & ~bist_op[1];
      ren_q    <= bist_request & bist_op[1];
      invert_q <= invert;
    end
  end

  // Address and pattern registers
  always_ff @(posedge input_clk) begin
    addr_q <= bist_addr;
    din_q  <= invert ? ~BACKGROUND : BACKGROUND;
  end

  assign macro_bist_en   = en_q & ~test_mode;
  assign macro_bist_men  = men_q & ~test_mode;
  assign macro_bist_wen  = wen_q;
  assign macro_bist_ren  = ren_q;
  assign macro_bist_addr = addr_q;
  assign macro_bist_din  = din_q;
  assign bist_access     = men_q;
  assign bist_read       = ren_q;

  // Expected data follows the read through the macro and the output register
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read     <= 1'b0;
      check_compare  <= 1'b0;
      invert_read    <= 1'b0;
      invert_compare <= 1'b0;
    end else begin
      check_read     <= ren_q;
      check_compare  <= check_read;
      invert_read    <= invert_q;
      invert_compare <= invert_read;
    end
  end

  // Compare
  assign expected = invert_compare ? ~BACKGROUND : BACKGROUND;
  assign mismatch = check_compare & (read_data != expected);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (!bist_run) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
