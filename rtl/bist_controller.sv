// Memory BIST controller
//
// A start clears the channel enables elsewhere. We then wait until the engine
// has no update in flight and run March C- on the nine memories one after the
// other, sending one operation and address per cycle to the collar of the
// memory under test. After each memory we let its last reads drain through
// the collar and record its fail flag in result.
module bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  input  logic       engine_busy,
  output logic       busy,
  output logic       done,
  output logic [8:0] result,

  output logic [8:0] bist_run,
  output logic [8:0] bist_addr,
  output logic [2:0] bist_op,
  input  logic [8:0] bist_fail
);

  localparam int MEMORIES = 9;
  localparam logic [4:0] GUARD_CYCLES = 5'd16;
  localparam logic [4:0] DRAIN_CYCLES = 5'd8;

  // Operation codes: access, read, inverted background
  localparam logic [2:0] OP_IDLE           = 3'b000;
  localparam logic [2:0] OP_WRITE          = 3'b100;
  localparam logic [2:0] OP_WRITE_INVERTED = 3'b101;
  localparam logic [2:0] OP_READ           = 3'b110;
  localparam logic [2:0] OP_READ_INVERTED  = 3'b111;

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    WAIT_ENGINE,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] memory;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic [8:0] last_address;
  logic [4:0] count;
  logic [8:0] fail_seen;
  logic       descending;
  logic       two_ops;
  logic       element_done;
  logic [2:0] op;

  // Word count of each memory, in result bit order
  always_comb begin
    case (memory)
      4'd6,
      4'd7:    last_address = 9'd511;
      4'd8:    last_address = 9'd255;
      default: last_address = 9'd63;
    endcase
  end

  // March C-: w0 up, (r0 w1) up, (r1 w0) up, (r0 w1) down, (r1 w0) down, r0
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign element_done = (~two_ops | second) & (descending ? (address == 9'd0) : (address == last_address));

  always_comb begin
    case (element)
      3'd0:    op = OP_WRITE;
      3'd1:    op = second ? OP_WRITE_INVERTED : OP_READ;
      3'd2:    op = second ? OP_WRITE : OP_READ_INVERTED;
      3'd3:    op = second ? OP_WRITE_INVERTED : OP_READ;
      3'd4:    op = second ? OP_WRITE : OP_READ_INVERTED;
      default: op = OP_READ;
    endcase
  end

  // The sequencer runs only from a start until its done pulse has been cleared
  logic march_clk;

  clock_gate u_march_gate (
    .clk       (clk),
    .enable    (start | busy | done),
    .scan_en   (scan_en),
    .gated_clk (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= '0;
    end else begin
      fail_seen <= bist_fail;
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      busy      <= 1'b0;
      done      <= 1'b0;
      result    <= '0;
      memory    <= 4'd0;
      element   <= 3'd0;
      second    <= 1'b0;
      address   <= 9'd0;
      count     <= 5'd0;
      bist_run  <= '0;
      bist_addr <= 9'd0;
      bist_op   <= OP_IDLE;
    end else begin
      done    <= 1'b0;
      bist_op <= OP_IDLE;

      case (state)
        IDLE: begin
          if (start) begin
            state  <= GUARD;
            busy   <= 1'b1;
            result <= '0;
            count  <= GUARD_CYCLES;
          end
        end

        // Give the engine time to see the cleared enables before we trust engine_busy
        GUARD: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= WAIT_ENGINE;
          end
        end

        WAIT_ENGINE: begin
          if (!engine_busy) begin
            state    <= MARCH;
            memory   <= 4'd0;
            element  <= 3'd0;
            second   <= 1'b0;
            address  <= 9'd0;
            bist_run <= 9'd1;
          end
        end

        MARCH: begin
          bist_op   <= op;
          bist_addr <= address;
          if (two_ops & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_done) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
              if (element == 3'd5) begin
                state <= DRAIN;
                count <= DRAIN_CYCLES;
              end
            end else if (descending) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end

        // The collar flags a read four cycles after we send it
        DRAIN: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            result         <= result | (fail_seen & bist_run);
            element        <= 3'd0;
            second         <= 1'b0;
            address        <= 9'd0;
            if (memory == 4'(MEMORIES - 1)) begin
              state    <= IDLE;
              busy     <= 1'b0;
              done     <= 1'b1;
              bist_run <= '0;
            end else begin
              state    <= MARCH;
              memory   <= memory + 4'd1;
              bist_run <= bist_run << 1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
