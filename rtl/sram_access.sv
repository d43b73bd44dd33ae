// Port arbitration, pin registers and clock gates shared by the SRAM wrappers
//
// The engine port wins. A host request is taken in a cycle without an engine
// request and acknowledged in that cycle. Every macro input is driven straight
// from a register, and the read data goes from the macro into the output
// register with no logic between, so a read returns three cycles after the
// request cycle. Three clock gates keep the wrapper quiet between accesses.
module sram_access #(
  parameter int AW = 6,
  parameter int DW = 64
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  input  logic          eng_req,
  input  logic          eng_we,
  input  logic [AW-1:0] eng_addr,
  input  logic [DW-1:0] eng_wdata,

  input  logic          host_req,
  input  logic          host_we,
  input  logic [AW-1:0] host_addr,
  input  logic [DW-1:0] host_wdata,
  output logic          host_ack,

  output logic [DW-1:0] rdata,

  input  logic          bist_run,
  input  logic          bist_request,
  input  logic          bist_access,
  input  logic          bist_read,

  output logic          input_clk,
  output logic          macro_clk,
  output logic          macro_men,
  output logic          macro_wen,
  output logic          macro_ren,
  output logic [AW-1:0] macro_addr,
  output logic [DW-1:0] macro_din,
  input  logic [DW-1:0] macro_dout
);

  logic          ready;
  logic          engine_take;
  logic          host_take;
  logic          access;
  logic          write;
  logic          men_q;
  logic          wen_q;
  logic          ren_q;
  logic          read_pending;
  logic          read_clk;
  logic          control_clk;
  logic [AW-1:0] addr_q;
  logic [DW-1:0] din_q;

  // The control registers are clocked only while a request or a read is on its way
  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (access | men_q | ren_q | read_pending | bist_read | ~ready),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Nothing is taken until the wrapper has left reset
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // Arbitration
  assign engine_take = eng_req & ready & ~bist_run;
  assign host_take   = host_req & ~eng_req & ready & ~bist_run;
  assign host_ack    = host_take;
  assign access      = engine_take | host_take;
  assign write       = eng_req ? eng_we : host_we;

  // Control pin registers
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q        <= 1'b0;
      wen_q        <= 1'b0;
      ren_q        <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      men_q        <= access;
      wen_q        <= access & write;
      ren_q        <= access & ~write;
      read_pending <= ren_q | bist_read;
    end
  end

  // Address and data pin registers, clocked only when a request is taken
  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (access | bist_request),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    addr_q <= eng_req ? eng_addr : host_addr;
    din_q  <= eng_req ? eng_wdata : host_wdata;
  end

  // Macro clock, open only in access cycles
  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (men_q | bist_access),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // The macro stays disabled in test mode so that scan shift cannot write it
  assign macro_men  = men_q & ~test_mode;
  assign macro_wen  = wen_q;
  assign macro_ren  = ren_q;
  assign macro_addr = addr_q;
  assign macro_din  = din_q;

  // A host write taken in one cycle drives A_MEN and A_WEN in the next, whatever the channel enables
  always @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!$past(host_take && host_we) || (macro_men && macro_wen))
        else $error("host write did not reach the macro enables");
    end
  end

  // Read data register, clocked only in the cycle a read returns
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

endmodule
