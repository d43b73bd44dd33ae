// Update sequencer. It keeps the slot grid (one update may start every II cycles, aligned to the
// record grid through the 24-cycle grid counter), accepts or rejects the sample offered one cycle
// after each slot strobe, and carries the valid bit and channel of every update in flight from
// stage to stage. The prefetch channel for the next slot follows the last offer.
module update_sequencer
  import update_schedule_pkg::*;
#(
  parameter int NUM_MULT = 6
) (
  input  logic                       clk,
  input  logic                       unit_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       offer_valid,
  input  logic [5:0]                 offer_channel,
  input  logic [63:0]                channel_enable,
  input  logic                       table_valid,
  output logic                       slot_strobe,
  output logic [4:0]                 grid_phase,
  output logic [3:0]                 slot_phase,
  output logic [STAGE_LIMIT-1:0]     stage_valid,
  output logic [STAGE_LIMIT-1:0][5:0] stage_channel,
  output logic                       prefetch_valid,
  output logic [5:0]                 prefetch_channel,
  output logic                       prefetch_fresh,
  output logic                       offer_accept,
  output logic                       reject_pulse,
  output logic [NUM_MULT-1:0]        issue
);

  localparam int C = configuration(NUM_MULT);
  localparam int II = interval(C);
  localparam int WINDOW = collision_window(C);
  localparam int TRACK = maximum(stage_count(C), WINDOW + 1);
  localparam logic [3:0] SLOT_LAST = 4'(II - 1);
  localparam logic [3:0] SLOT_RESET = 4'(phase_of(-slot_offset(C), II));

  logic        offer_cycle;
  logic        slot_end;
  logic        mismatch;
  logic        collision;
  logic        enabled;
  logic        reject;
  logic [5:0]  next_channel;
  logic [63:0] fresh;
  logic        fresh_clk;

  // grid and slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_phase <= 5'd0;
      slot_phase <= SLOT_RESET;
    end else begin
      grid_phase <= (grid_phase == 5'(GRID_PERIOD - 1)) ? 5'd0 : grid_phase + 5'd1;
      slot_phase <= (slot_phase == SLOT_LAST) ? 4'd0 : slot_phase + 4'd1;
    end
  end

  assign slot_strobe = slot_phase == 4'd0;
  assign offer_cycle = slot_phase == 4'd1;
  assign slot_end    = slot_phase == SLOT_LAST;

  // offer checks
  assign mismatch = offer_channel != prefetch_channel;
  assign enabled  = channel_enable[offer_channel] & table_valid;

  always_comb begin
    collision = 1'b0;
    for (int k = 1; k <= WINDOW; k++) begin
      if (stage_valid[k] && stage_channel[k] == offer_channel) begin
        collision = 1'b1;
      end
    end
  end

  // A disabled channel's sample is consumed without an update, so only an enabled one counts as lost.
  assign reject       = offer_valid & enabled & (mismatch | collision);
  assign offer_accept = offer_valid & ~mismatch & ~collision & enabled & prefetch_valid;
  assign next_channel = offer_valid ? offer_channel + 6'd1 : prefetch_channel;

  // prefetch target and fresh flags, on the free clock so that enables are followed while idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_channel <= 6'd0;
      prefetch_valid   <= 1'b0;
      prefetch_fresh   <= 1'b1;
      reject_pulse     <= 1'b0;
    end else begin
      reject_pulse <= offer_cycle & reject;
      if (offer_cycle) begin
        prefetch_channel <= next_channel;
        prefetch_valid   <= channel_enable[next_channel] & table_valid;
        prefetch_fresh   <= fresh[next_channel] | ~channel_enable[next_channel];
      end
    end
  end

  // With every channel off and every flag set, the flags cannot change
  clock_gate u_fresh_gate (
    .clk       (clk),
    .enable    ((|channel_enable) | ~(&fresh)),
    .scan_en   (scan_en),
    .gated_clk (fresh_clk)
  );

  always_ff @(posedge fresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '1;
    end else begin
      for (int channel = 0; channel < 64; channel++) begin
        if (!channel_enable[channel]) begin
          fresh[channel] <= 1'b1;
        end else if (offer_cycle && offer_accept && offer_channel == 6'(channel)) begin
          fresh[channel] <= 1'b0;
        end
      end
    end
  end

  // updates in flight
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[TRACK-1:0] <= '0;
    end else if (slot_end) begin
      stage_valid[TRACK-1:0] <= {stage_valid[TRACK-2:0], 1'b0};
    end else if (offer_cycle) begin
      stage_valid[0] <= offer_accept;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (slot_end) begin
      for (int s = 1; s < TRACK; s++) begin
        stage_channel[s] <= stage_channel[s-1];
      end
    end else if (offer_cycle) begin
      stage_channel[0] <= offer_channel;
    end
  end

  if (TRACK < STAGE_LIMIT) begin : g_unused_stages
    assign stage_valid[STAGE_LIMIT-1:TRACK]   = '0;
    assign stage_channel[STAGE_LIMIT-1:TRACK] = '0;
  end

  // issue of each multiplier from the schedule tables
  always_comb begin
    for (int m = 0; m < NUM_MULT; m++) begin
      int count;
      count = 0;
      issue[m] = 1'b0;
      for (int p = 0; p < PRODUCT_COUNT; p++) begin
        if (multiplier_of(C, p) == m && slot_phase == 4'(phase_of(issue_time(C, p), II))) begin
          if (stage_valid[stage_of(issue_time(C, p), II)]) begin
            issue[m] = 1'b1;
            count++;
          end
        end
      end
      if (rst_n) begin
        assert (count <= 1) else $error("multiplier %0d issued twice in one cycle", m);
      end
    end
  end

  // elaboration checks
  if (TRACK > STAGE_LIMIT) begin : g_track_limit
    $fatal(1, "stage limit too small");
  end

  // Checked at the clock edge, so that a random power-up state before reset does not count
  always @(posedge clk) begin
    if (rst_n && offer_valid) begin
      assert (offer_cycle) else $error("offer outside the offer cycle");
    end
  end

endmodule
