// Sample port: clock crossing FIFO, drop rule and table load
//
// Samples are captured on smp_clk straight into one of eight FIFO entries,
// tagged with a channel number counted from smp_frame. The core side sees an
// entry once the Gray write pointer has crossed, takes theta at that moment,
// and at each slot drops the oldest entries while more than two wait before
// offering the oldest one to the engine. While a table load runs, the entries
// are assembled into memory words and written through the table memories'
// host ports instead.
module sample_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        smp_clk,
  input  logic        smp_frame,
  input  logic [15:0] smp_data,

  input  logic        slot_strobe,
  input  logic        prefetch_valid,
  input  logic [7:0]  theta_now,
  output logic        offer_valid,
  output logic [5:0]  offer_channel,
  output logic [15:0] offer_sample,
  output logic [7:0]  offer_theta,
  output logic        drop_pulse,
  output logic        overflow_pulse,

  input  logic        table_start,
  output logic        table_busy,
  output logic        table_done,
  output logic [8:0]  table_addr,
  output logic [63:0] table_wdata,
  output logic        bes64_req,
  input  logic        bes64_ack,
  output logic        bes32_req,
  input  logic        bes32_ack,
  output logic        harm_req,
  input  logic        harm_ack
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 23;
  localparam int MAX_WAITING = 2;

  // smp_clk side

  logic                  smp_rst_n;
  logic                  core_ready;
  logic                  write_open;
  logic [3:0]            read_gray_core;
  logic [3:0]            read_gray_smp;
  logic                  frame_seen;
  logic [5:0]            channel;
  logic [5:0]            channel_next;
  logic                  accept;
  logic                  full;
  logic                  write;
  logic [3:0]            write_bin;
  logic [3:0]            write_bin_next;
  logic [3:0]            write_gray;
  logic                  overflow_toggle;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  reset_sync u_smp_reset (
    .clk        (smp_clk),
    .rst_n      (chip_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (smp_rst_n)
  );

  sync_2ff u_ready_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (core_ready),
    .q     (write_open)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (read_gray_core[i]),
      .q     (read_gray_smp[i])
    );
  end

  // Channel tag and write admission
  assign accept         = write_open & (smp_frame | frame_seen);
  assign channel_next   = smp_frame ? 6'd0 : channel + 6'd1;
  assign full           = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
  assign write          = accept & ~full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      frame_seen      <= 1'b0;
      channel         <= 6'd0;
      write_bin       <= 4'd0;
      write_gray      <= 4'd0;
      overflow_toggle <= 1'b0;
    end else begin
      if (!write_open) begin
        frame_seen <= 1'b0;
      end else if (smp_frame) begin
        frame_seen <= 1'b1;
      end
      if (accept) begin
        channel <= channel_next;
      end
      if (write) begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (accept & full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // FIFO entries are the port registers
  always_ff @(posedge smp_clk) begin
    if (write) begin
      entry[write_bin[2:0]] <= {smp_frame, channel_next, smp_data};
    end
  end

  // core_clk side

  logic [3:0]            write_gray_core;
  logic [3:0]            write_bin_core;
  logic [3:0]            visible;
  logic [3:0]            read_bin;
  logic [3:0]            read_bin_next;
  logic [3:0]            waiting;
  logic [3:0]            excess;
  logic [3:0]            head;
  logic [7:0]            theta_entry [DEPTH];
  logic [21:0]           head_entry;
  logic [3:0]            drops_pending;
  logic [3:0]            drops_added;
  logic                  overflow_seen;
  logic                  overflow_last;
  logic                  offer;
  logic                  table_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_seen)
  );

  assign write_bin_core[3] = write_gray_core[3];
  assign write_bin_core[2] = write_bin_core[3] ^ write_gray_core[2];
  assign write_bin_core[1] = write_bin_core[2] ^ write_gray_core[1];
  assign write_bin_core[0] = write_bin_core[1] ^ write_gray_core[0];

  // Entries become visible one per cycle, each with the theta of that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visible <= 4'd0;
    end else if (visible != write_bin_core) begin
      visible <= visible + 4'd1;
    end
  end

  logic theta_clk;

  clock_gate u_theta_gate (
    .clk       (clk),
    .enable    (visible != write_bin_core),
    .scan_en   (scan_en),
    .gated_clk (theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    if (visible != write_bin_core) begin
      theta_entry[visible[2:0]] <= theta_now;
    end
  end

  // Drop rule and offer
  assign waiting     = visible - read_bin;
  assign excess      = (waiting > 4'(MAX_WAITING)) ? waiting - 4'(MAX_WAITING) : 4'd0;
  assign offer       = slot_strobe & ~table_busy & (waiting != 4'd0);
  assign head        = read_bin + excess;
  assign head_entry  = entry[head[2:0]][21:0];
  assign drops_added = (slot_strobe & ~table_busy) ? excess : 4'd0;

  always_comb begin
    read_bin_next = read_bin;
    if (offer) begin
      read_bin_next = head + 4'd1;
    end else if (table_pop) begin
      read_bin_next = read_bin + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin       <= 4'd0;
      read_gray_core <= 4'd0;
      offer_valid    <= 1'b0;
      drops_pending  <= 4'd0;
      drop_pulse     <= 1'b0;
      overflow_last  <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      read_bin       <= read_bin_next;
      read_gray_core <= read_bin_next ^ (read_bin_next >> 1);
      offer_valid    <= offer;
      drops_pending  <= drops_pending - 4'(drops_pending != 4'd0) + drops_added;
      drop_pulse     <= drops_pending != 4'd0;
      overflow_last  <= overflow_seen;
      overflow_pulse <= overflow_seen ^ overflow_last;
    end
  end

  // Occupancy at each slot: at most DEPTH waiting, and after the drops and the offer at most one left
  always @(posedge clk) begin
    if (rst_n && slot_strobe && !table_busy) begin
      assert (waiting <= 4'(DEPTH) && 4'(visible - read_bin_next) < 4'(MAX_WAITING))
        else $error("FIFO holds %0d samples at a slot and keeps %0d", waiting, 4'(visible - read_bin_next));
    end
  end

  // The entry data crossed with the write pointer and is stable here
  always_ff @(posedge clk) begin
    if (offer) begin
      offer_channel <= head_entry[21:16];
    end
  end

  // The sequencer accepts an offer only for its prefetched channel, and only if that channel
  // was enabled at the last offer, so a sample that it cannot take is not loaded. The channel
  // tag still moves with every offer, which keeps the prefetch walking over disabled channels.
  logic offer_clk;

  clock_gate u_offer_gate (
    .clk       (clk),
    .enable    (offer & prefetch_valid),
    .scan_en   (scan_en),
    .gated_clk (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (offer & prefetch_valid) begin
      offer_sample <= {~head_entry[15], head_entry[14:0]};
      offer_theta  <= theta_entry[head[2:0]];
    end
  end

  // Table load, one entry at a time through a holding register
  logic                  table_started;
  logic                  table_final;
  logic                  request_pending;
  logic                  acknowledged;
  logic                  table_held;
  logic [16:0]           table_entry;
  logic [11:0]           word;
  logic [11:0]           word_index;
  logic [1:0]            slot;
  logic [8:0]            word_addr;
  logic                  word_complete;

  assign request_pending = bes64_req | bes32_req | harm_req;
  assign acknowledged    = (bes64_req & bes64_ack) | (bes32_req & bes32_ack) | (harm_req & harm_ack);
  assign table_pop       = table_busy & ~table_held & ~request_pending & (waiting != 4'd0);

  // The table path is clocked only while words move
  logic table_clk;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_pop | table_held),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (table_pop) begin
      table_entry <= {entry[read_bin[2:0]][22], entry[read_bin[2:0]][15:0]};
    end
  end

  // A frame restarts the load at word 0
  assign word_index = table_entry[16] ? 12'd0 : word;

  // Words 0 to 2047 fill u_bes64, 2048 to 3071 u_bes32, 3072 to 4095 u_harm
  always_comb begin
    case (word_index[11:10])
      2'b10: begin
        slot          = {1'b0, word_index[0]};
        word_addr     = word_index[9:1];
        word_complete = word_index[0];
      end
      2'b11: begin
        slot          = word_index[1:0];
        word_addr     = {1'b0, word_index[9:2]};
        word_complete = word_index[1:0] == 2'b11;
      end
      default: begin
        slot          = word_index[1:0];
        word_addr     = word_index[10:2];
        word_complete = word_index[1:0] == 2'b11;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy    <= 1'b0;
      table_done    <= 1'b0;
      table_held    <= 1'b0;
      table_started <= 1'b0;
      table_final   <= 1'b0;
      word          <= 12'd0;
      bes64_req     <= 1'b0;
      bes32_req     <= 1'b0;
      harm_req      <= 1'b0;
    end else begin
      table_done <= 1'b0;
      table_held <= table_pop;

      if (acknowledged) begin
        bes64_req <= 1'b0;
        bes32_req <= 1'b0;
        harm_req  <= 1'b0;
        if (table_final) begin
          table_busy  <= 1'b0;
          table_final <= 1'b0;
          table_done  <= 1'b1;
        end
      end

      if (table_start) begin
        table_busy    <= 1'b1;
        table_held    <= 1'b0;
        table_started <= 1'b0;
        table_final   <= 1'b0;
        word          <= 12'd0;
      end else if (table_held & (table_entry[16] | table_started)) begin
        table_started <= 1'b1;
        word          <= word_index + 12'd1;
        if (word_complete) begin
          bes64_req   <= word_index[11] == 1'b0;
          bes32_req   <= word_index[11:10] == 2'b10;
          harm_req    <= word_index[11:10] == 2'b11;
          table_final <= word_index == 12'hfff;
        end
      end
    end
  end

  // Memory word assembly
  always_ff @(posedge table_clk) begin
    if (table_held) begin
      case (slot)
        2'd0: table_wdata[15:0] <= table_entry[15:0];
        2'd1: table_wdata[31:16] <= table_entry[15:0];
        2'd2: table_wdata[47:32] <= table_entry[15:0];
        default: table_wdata[63:48] <= table_entry[15:0];
      endcase
      if (word_complete) begin
        table_addr <= word_addr;
      end
    end
  end

endmodule
