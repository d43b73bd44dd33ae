// Behavioral SRAM wrapper for the engine testbench: request registered, macro, output register
module tb_memory #(
  parameter int AW = 6,
  parameter int DW = 64
) (
  input  logic          clk,
  input  logic          req,
  input  logic          we,
  input  logic [AW-1:0] addr,
  input  logic [DW-1:0] wdata,
  output logic [DW-1:0] rdata
);

  logic [DW-1:0] memory [2**AW];
  logic          req_q;
  logic          we_q;
  logic [AW-1:0] addr_q;
  logic [DW-1:0] wdata_q;
  logic          read_q;
  logic [DW-1:0] data_q;
  int            accesses;

  initial begin
    req_q = 0;
    read_q = 0;
    accesses = 0;
  end

  always_ff @(posedge clk) begin
    req_q   <= req;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
    read_q  <= req_q & ~we_q;
    if (req_q) begin
      accesses <= accesses + 1;
      if (we_q) begin
        memory[addr_q] <= wdata_q;
      end else begin
        data_q <= memory[addr_q];
      end
    end
    if (read_q) begin
      rdata <= data_q;
    end
  end

endmodule
