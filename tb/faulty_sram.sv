// Behavioural models of the four SRAM macros, one of which can hold a stuck cell
`timescale 1ns/1ps

package faulty_sram_pkg;
  int models = 0;
  int stuck_cells = 0;
endpackage

// Single-port memory with the macro's BIST port. +fault=NAME gives a stuck cell to the memory
// whose own path holds the instance NAME (u_harm, for example), at +fault_address, +fault_bit
// and +fault_value.
module faulty_sram_array #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  localparam int AW = $clog2(WORDS)
) (
  input  logic            A_CLK,
  input  logic            A_MEN,
  input  logic            A_WEN,
  input  logic            A_REN,
  input  logic [AW-1:0]   A_ADDR,
  input  logic [BITS-1:0] A_DIN,
  input  logic            A_DLY,
  output logic [BITS-1:0] A_DOUT,
  input  logic [BITS-1:0] A_BM,
  input  logic            A_BIST_CLK,
  input  logic            A_BIST_EN,
  input  logic            A_BIST_MEN,
  input  logic            A_BIST_WEN,
  input  logic            A_BIST_REN,
  input  logic [AW-1:0]   A_BIST_ADDR,
  input  logic [BITS-1:0] A_BIST_DIN,
  input  logic [BITS-1:0] A_BIST_BM
);

  logic            stuck = 1'b0;
  int              stuck_address = 42;
  int              stuck_bit = 13;
  logic            stuck_value = 1'b1;

  logic [BITS-1:0] cells [WORDS];
  logic [BITS-1:0] read_word;
  logic [BITS-1:0] written;

  function automatic bit path_holds(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".") return path.substr(0, i - 1);
    return path;
  endfunction

  // fault selection
  initial begin : select_fault
    string target;
    string path;
    int value;
    faulty_sram_pkg::models++;
    path = parent(parent($sformatf("%m")));
    if ($value$plusargs("fault=%s", target) && path_holds(path, {".", target, "."})) begin
      if ($value$plusargs("fault_address=%d", value)) stuck_address = value;
      if ($value$plusargs("fault_bit=%d", value)) stuck_bit = value;
      if ($value$plusargs("fault_value=%d", value)) stuck_value = value[0];
      if (stuck_address >= WORDS || stuck_bit >= BITS)
        $error("%s: no cell at word %0d, bit %0d", path, stuck_address, stuck_bit);
      stuck = 1'b1;
      faulty_sram_pkg::stuck_cells++;
      $display("%s: bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_address, stuck_value);
    end
  end

  // port selection
  wire            clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire            enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire            write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire            read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [AW-1:0]   address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [BITS-1:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [BITS-1:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // The stuck cell shows its value on every read, whatever was written to it.
  function automatic logic [BITS-1:0] sensed(logic [BITS-1:0] word, logic [AW-1:0] at);
    if (stuck && int'(at) == stuck_address) word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // A write with A_REN also high passes the new word to the output.
  always @(posedge clock) begin
    if (enable && write) begin
      written = (cells[address] & ~mask) | (data & mask);
      cells[address] <= written;
      if (read) read_word <= sensed(written, address);
    end else if (enable && read) begin
      read_word <= sensed(cells[address], address);
    end
  end

  assign A_DOUT = read_word;

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  faulty_sram_array #(.WORDS(64), .BITS(64)) u_array (.*);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  faulty_sram_array #(.WORDS(512), .BITS(64)) u_array (.*);
endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  faulty_sram_array #(.WORDS(512), .BITS(32)) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  faulty_sram_array #(.WORDS(256), .BITS(64)) u_array (.*);
endmodule
