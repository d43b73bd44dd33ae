// SPI slave: frame shift logic in the spi_sclk domain
//
// A frame is a read/write bit, seven address bits, then sixteen data bits for
// a write or three turnaround bits and sixteen data bits for a read, counted
// in rising spi_sclk edges from spi_cs_n falling. A complete request is put
// into hold registers and announced by flipping request_toggle. The core
// answers by flipping ack_toggle, and read data is launched only once that
// answer has crossed back, so the core's read_data register is stable.
module spi_slave (
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request_toggle,
  output logic        request_read,
  output logic [6:0]  request_addr,
  output logic [15:0] request_data,
  input  logic        ack_toggle,
  input  logic [15:0] read_data
);

  localparam logic [4:0] READ_REQUEST_EDGE  = 5'd8;
  localparam logic [4:0] READ_LAUNCH_EDGE   = 5'd11;
  localparam logic [4:0] WRITE_REQUEST_EDGE = 5'd24;

  logic        frame_rst_n;
  logic [4:0]  edge_count;
  logic [4:0]  edge_number;
  logic        frame_read;
  logic [21:0] shift;
  logic [15:0] out_shift;
  logic        miso_q;
  logic        ack_seen;
  logic        answered;

  // The frame logic is held in reset between frames, so no synchronizer on
  // the stopped spi_sclk is needed. The recovery from spi_cs_n falling to the
  // first spi_sclk edge is a timed check.
  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n);

  sync_2ff u_ack_sync (
    .clk   (spi_sclk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign edge_number = edge_count + 5'd1;
  assign answered    = ack_seen == request_toggle;

  // Edge counter and read/write bit
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 5'd0;
      frame_read <= 1'b0;
    end else begin
      if (edge_count != 5'd31) begin
        edge_count <= edge_number;
      end
      if (edge_count == 5'd0) begin
        frame_read <= spi_mosi;
      end
    end
  end

  always_ff @(posedge spi_sclk) begin
    shift <= {shift[20:0], spi_mosi};
  end

  // Request toggle and hold registers survive spi_cs_n
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_read   <= 1'b0;
      request_addr   <= 7'd0;
      request_data   <= 16'd0;
    end else if (frame_read && edge_number == READ_REQUEST_EDGE) begin
      request_toggle <= ~request_toggle;
      request_read   <= 1'b1;
      request_addr   <= {shift[5:0], spi_mosi};
    end else if (!frame_read && edge_number == WRITE_REQUEST_EDGE) begin
      request_toggle <= ~request_toggle;
      request_read   <= 1'b0;
      request_addr   <= shift[21:15];
      request_data   <= {shift[14:0], spi_mosi};
    end
  end

  // Read data out, D15 launched on edge 11
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      out_shift <= 16'd0;
      miso_q    <= 1'b0;
    end else if (frame_read && edge_number == READ_LAUNCH_EDGE) begin
      out_shift <= answered ? {read_data[14:0], 1'b0} : 16'd0;
      miso_q    <= answered & read_data[15];
    end else begin
      out_shift <= {out_shift[14:0], 1'b0};
      miso_q    <= out_shift[15];
    end
  end

  assign spi_miso = miso_q;

endmodule
