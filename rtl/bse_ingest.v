// ===========================================================================
// bse_ingest.v : ingest register, snapshot framing and admission
// ===========================================================================
module bse_ingest #(
  parameter [15:0] PASS_CYCLES = 16'd1024
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [255:0] s_axis_tdata,
  input  wire [3:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output reg          s_axis_tready,

  input  wire         bist_block,
  input  wire         fine_running,
  input  wire         fine_slot,
  input  wire [7:0]   fine_re,
  input  wire [12:0]  fine_remaining,
  input  wire [1:0]   queue_slots,
  input  wire         pass_retired,
  input  wire         coarse_final,
  input  wire         pick_push,
  input  wire         pick_slot,

  output reg  [3:0]   ing_valid,
  output reg          ing_clear,
  output reg          coarse_clear,
  output reg          ing_slot,
  output reg  [7:0]   ing_re,
  output reg  [255:0] ing_data,

  output reg  [7:0]   completed,
  output reg  [7:0]   discarded,
  output reg  [7:0]   last_seq,
  output wire [127:0] exponents,
  output wire         active,
  output wire         backlog_any
);

  localparam [15:0] ADMIT_LIMIT = 16'd1300;

  // ---------------------------------------------------------------------------
  // Beat framing
  // ---------------------------------------------------------------------------
  reg  [9:0] beat_count;
  reg        final_beat;
  reg        dropping;
  reg        slot;
  reg        coarse_hold;
  reg        clear_pending;

  wire accept       = s_axis_tvalid & s_axis_tready;
  wire framed       = accept & ~dropping;
  wire complete_now = framed & s_axis_tlast & final_beat;
  wire discard_now  = framed & (s_axis_tlast ^ final_beat);
  wire forward_now  = framed & ~(s_axis_tlast ^ final_beat);
  wire clear_want   = discard_now | clear_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
      final_beat <= 1'b0;
      dropping   <= 1'b0;
      slot       <= 1'b0;
    end else if (accept) begin
      if (s_axis_tlast) begin
        beat_count <= 10'd0;
        final_beat <= 1'b0;
        dropping   <= 1'b0;
        if (complete_now)
          slot <= ~slot;
      end else if (dropping | final_beat) begin
        beat_count <= 10'd0;
        final_beat <= 1'b0;
        dropping   <= 1'b1;
      end else begin
        beat_count <= beat_count + 10'd1;
        final_beat <= (beat_count == 10'd1022);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Panel broadcast
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    ing_data <= s_axis_tdata;
    ing_re   <= beat_count[9:2];
    ing_slot <= slot;
  end

  // Copy of ing_clear for the coarse stage, to keep the port net light
  always @(posedge clk) begin
    if (!rst_n) begin
      ing_valid    <= 4'd0;
      ing_clear    <= 1'b0;
      coarse_clear <= 1'b0;
    end else begin
      ing_valid    <= {4{forward_now}} & (4'b0001 << beat_count[1:0]);
      ing_clear    <= clear_want & ~coarse_hold;
      coarse_clear <= clear_want & ~coarse_hold;
    end
  end

  // The clear waits for the final coarse stream of a complete snapshot,
  // because the panels would drop its last subband with it. Ingest stalls
  // meanwhile to keep the clear ahead of new beats.
  always @(posedge clk) begin
    if (!rst_n) begin
      coarse_hold   <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (complete_now)
        coarse_hold <= 1'b1;
      else if (coarse_final)
        coarse_hold <= 1'b0;
      clear_pending <= clear_want & coarse_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  reg complete_q;
  reg discard_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
      discard_q  <= 1'b0;
      completed  <= 8'd0;
      discarded  <= 8'd0;
      last_seq   <= 8'd0;
    end else begin
      complete_q <= complete_now;
      discard_q  <= discard_now;
      if (complete_q) begin
        completed <= completed + 8'd1;
        last_seq  <= completed;
      end
      if (discard_q)
        discarded <= discarded + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Exponent capture
  // ---------------------------------------------------------------------------
  reg       exponent_we;
  reg       exponent_slot;
  reg [3:0] exponent_subband;
  reg [3:0] exponent_value;
  reg [3:0] exponent_table [0:31];

  always @(posedge clk) begin
    if (!rst_n)
      exponent_we <= 1'b0;
    else
      exponent_we <= framed & (beat_count[5:0] == 6'd0);
  end

  always @(posedge clk) begin
    exponent_slot    <= slot;
    exponent_subband <= beat_count[9:6];
    exponent_value   <= s_axis_tuser;
    if (exponent_we)
      exponent_table[{exponent_slot, exponent_subband}] <= exponent_value;
  end

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_exponent
      assign exponents[4*g+3:4*g] = exponent_table[g];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Outstanding work
  // ---------------------------------------------------------------------------
  reg [2:0] outstanding;
  reg [1:0] pick_pending;
  reg [2:0] recent_complete;

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding     <= 3'd0;
      pick_pending    <= 2'b00;
      recent_complete <= 3'b000;
    end else begin
      outstanding <= outstanding + {2'b00, complete_now} - {2'b00, pass_retired};
      if (complete_now)
        pick_pending[slot] <= 1'b1;
      if (pick_push)
        pick_pending[pick_slot] <= 1'b0;
      recent_complete <= {recent_complete[1:0], complete_now};
    end
  end

  // The backlog compare runs two stages behind. For three cycles after a
  // snapshot completes, the check uses the threshold lowered by one pass.
  reg [12:0] remaining_q;
  reg [15:0] backlog;
  reg        over;
  reg        over_plus;

  always @(posedge clk) begin
    remaining_q <= fine_remaining;
    backlog     <= {3'd0, remaining_q} + {13'd0, outstanding} * PASS_CYCLES;
    over        <= (backlog > ADMIT_LIMIT);
    over_plus   <= ({1'b0, backlog} + {1'b0, PASS_CYCLES} > {1'b0, ADMIT_LIMIT});
  end

  // ---------------------------------------------------------------------------
  // Write-follow interlock
  // ---------------------------------------------------------------------------
  reg       run_q;
  reg       run_slot_q;
  reg [7:0] run_re_q;
  reg [1:0] held_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_q  <= 1'b0;
      held_q <= 2'b00;
    end else begin
      run_q  <= fine_running;
      held_q <= queue_slots | pick_pending;
    end
    run_slot_q <= fine_slot;
    run_re_q   <= fine_re;
  end

  wire [7:0] next_re    = beat_count[9:2] + {7'd0, &beat_count[1:0]};
  wire       run_same   = run_q & (run_slot_q == slot);
  wire       run_other  = run_q & (run_slot_q != slot);
  wire       re_zero    = (run_re_q == 8'd0);

  wire block_same   = held_q[slot]  | (run_same & (beat_count[9:2] >= run_re_q));
  wire block_next   = held_q[slot]  | (run_same & (next_re >= run_re_q));
  wire block_first  = held_q[slot]  | (run_same & re_zero);
  wire block_toggle = held_q[~slot] | (run_other & re_zero);

  wire over_now = (|recent_complete) ? over_plus : over;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // s_axis_tready is a register. Its next value is prepared for each outcome
  // of this cycle's handshake.
  wire ok_same  = dropping
                | (~block_same & ~clear_pending & ((beat_count != 10'd0) | ~over_now));
  wire ok_next  = dropping | final_beat | ~block_next;
  wire ok_done  = ~block_toggle & ~over_plus;
  wire ok_other = ~block_first & ~over_now & ~clear_pending & (dropping | ~coarse_hold);
  wire ok_first = (~dropping & final_beat) ? ok_done : ok_other;

  always @(posedge clk) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else if (bist_block)
      s_axis_tready <= 1'b0;
    else if (!accept)
      s_axis_tready <= ok_same;
    else if (s_axis_tlast)
      s_axis_tready <= ok_first;
    else
      s_axis_tready <= ok_next;
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------
  // Activity is held for 16 cycles after the last beat to cover the panel
  // pipelines.
  reg [3:0] settle;

  always @(posedge clk) begin
    if (!rst_n)
      settle <= 4'd0;
    else if ((|ing_valid) | coarse_clear)
      settle <= 4'd15;
    else if (settle != 4'd0)
      settle <= settle - 4'd1;
  end

  assign active = (beat_count != 10'd0) | dropping | clear_pending | (|ing_valid) | coarse_clear
                | (settle != 4'd0) | exponent_we | complete_q | discard_q;
  assign backlog_any = (outstanding != 3'd0) | (|pick_pending) | coarse_hold;

endmodule
