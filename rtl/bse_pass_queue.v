// ===========================================================================
// bse_pass_queue.v : waiting fine passes and pass start
// ===========================================================================
module bse_pass_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        push,
  input  wire        push_slot,
  input  wire [7:0]  push_seq,
  input  wire [15:0] push_sector,
  input  wire [15:0] push_subband,
  input  wire [15:0] push_exponent,

  input  wire        pass_ready,
  input  wire        fine_running,
  input  wire        fine_slot,
  output reg         pass_start,
  output reg         pass_slot,
  output reg  [7:0]  pass_seq,
  output reg  [15:0] pass_sector,
  output reg  [15:0] pass_subband,
  output reg  [15:0] pass_exponent,

  output wire [1:0]  queue_slots,
  output reg         pass_retired,
  output wire        active
);

  // Two entries are enough because each holds a sample slot, and ingest
  // stops at a slot whose pass is waiting.
  reg        head_valid;
  reg        tail_valid;
  reg        tail_slot;
  reg [7:0]  tail_seq;
  reg [15:0] tail_sector;
  reg [15:0] tail_subband;
  reg [15:0] tail_exponent;

  // A started pass keeps its slot held and its backlog counted until the
  // fine engine reports it running, and at least eight cycles. The engine
  // can take a start while the previous pass issues its last reads, and it
  // shows the new slot only once that pass has finished.
  reg [2:0]  start_hold;
  reg        start_wait;
  reg        start_slot;

  wire pop       = pass_start;
  wire load_head = push & (~head_valid | (pop & ~tail_valid));
  wire load_tail = push & ~load_head;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= load_head | (head_valid & ~pop) | (pop & tail_valid);
      tail_valid <= load_tail | (tail_valid & ~pop);
    end
  end

  always @(posedge clk) begin
    if (load_head) begin
      pass_slot     <= push_slot;
      pass_seq      <= push_seq;
      pass_sector   <= push_sector;
      pass_subband  <= push_subband;
      pass_exponent <= push_exponent;
    end else if (pop & tail_valid) begin
      pass_slot     <= tail_slot;
      pass_seq      <= tail_seq;
      pass_sector   <= tail_sector;
      pass_subband  <= tail_subband;
      pass_exponent <= tail_exponent;
    end
    if (load_tail) begin
      tail_slot     <= push_slot;
      tail_seq      <= push_seq;
      tail_sector   <= push_sector;
      tail_subband  <= push_subband;
      tail_exponent <= push_exponent;
    end
  end

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  wire start_seen = fine_running & (fine_slot == start_slot);
  wire start_held = (start_hold != 3'd0) | start_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_start   <= 1'b0;
      pass_retired <= 1'b0;
      start_hold   <= 3'd0;
      start_wait   <= 1'b0;
      start_slot   <= 1'b0;
    end else begin
      pass_start   <= head_valid & ~pass_start & pass_ready & ~start_held;
      pass_retired <= start_wait & (start_hold == 3'd0) & start_seen;
      if (pass_start) begin
        start_hold <= 3'd7;
        start_wait <= 1'b1;
        start_slot <= pass_slot;
      end else begin
        if (start_hold != 3'd0)
          start_hold <= start_hold - 3'd1;
        else if (start_seen)
          start_wait <= 1'b0;
      end
    end
  end

  assign queue_slots = {head_valid &  pass_slot, head_valid & ~pass_slot}
                     | {tail_valid &  tail_slot, tail_valid & ~tail_slot}
                     | {start_held & start_slot, start_held & ~start_slot};

  assign active = head_valid | tail_valid | pass_start | start_held;

endmodule
