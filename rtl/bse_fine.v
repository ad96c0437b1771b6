// ===========================================================================
// bse_fine.v : fine beam search, ranking and results stream
// ===========================================================================
module bse_fine #(
  parameter FINE_MULTS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         pass_start,
  input  wire         pass_slot,
  input  wire [7:0]   pass_seq,
  input  wire [15:0]  pass_sector,
  input  wire [15:0]  pass_subband,
  input  wire [15:0]  pass_exponent,
  output wire         pass_ready,

  output wire         fine_running,
  output wire         fine_slot,
  output wire [7:0]   fine_re,
  output wire [12:0]  fine_remaining,
  output wire         fine_busy,

  output wire         fin_valid,
  output wire         fin_slot,
  output wire [7:0]   fin_re,
  output wire [7:0]   fin_waddr,
  output wire         fin_part,

  input  wire [3:0]   par_valid,
  input  wire [83:0]  par_re,
  input  wire [83:0]  par_im,

  input  wire         wgt_req,
  input  wire [1:0]   wgt_part_sel,
  input  wire [7:0]   wgt_addr_in,
  input  wire [127:0] wgt_data_in,
  output wire [3:0]   wgt_en,
  output wire [7:0]   wgt_addr,
  output wire [127:0] wgt_data,
  output wire         wgt_ack,

  output wire         hist_we,
  output wire [5:0]   hist_entry,
  output wire [255:0] hist_data,

  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready
);

  wire         accept_ready;
  wire         tag_parity;
  wire [1:0]   tag_pick;
  wire [2:0]   tag_beam;
  wire         tag_first;
  wire         tag_last;
  wire [31:0]  pick_sector;
  wire [31:0]  pick_subband;
  wire [31:0]  pick_exponent;
  wire [15:0]  pick_group;
  wire [15:0]  pick_seq;

  wire         entry_valid;
  wire [31:0]  entry_power;
  wire [6:0]   entry_beam;
  wire [3:0]   entry_subband;
  wire         entry_parity;

  wire         complete;
  wire         list_parity;
  wire [255:0] list_power;
  wire [55:0]  list_beam;
  wire [31:0]  list_subband;
  wire         take;
  wire         empty;

  // -------------------------------------------------------------------------
  // Pass admission
  // -------------------------------------------------------------------------
  // A pass may start while the previous one issues its last two reads and
  // its results are still in the combiner. The buffer must be empty and no
  // finished list may be waiting, so at most two passes are in flight.
  assign pass_ready = accept_ready & empty & ~complete;

  reg [1:0] in_flight;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, pass_start} - {1'b0, take};
    end
  end

  assign fine_busy = (in_flight != 2'd0) | ~empty;

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------
  bse_fine_sequencer #(
    .FINE_MULTS(FINE_MULTS)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .pass_slot       (pass_slot),
    .pass_seq        (pass_seq),
    .pass_sector     (pass_sector),
    .pass_subband    (pass_subband),
    .pass_exponent   (pass_exponent),
    .accept_ready    (accept_ready),
    .fine_running    (fine_running),
    .fine_slot       (fine_slot),
    .fine_re         (fine_re),
    .fine_remaining  (fine_remaining),
    .fin_valid       (fin_valid),
    .fin_slot        (fin_slot),
    .fin_re          (fin_re),
    .fin_waddr       (fin_waddr),
    .fin_part        (fin_part),
    .tag_parity      (tag_parity),
    .tag_pick        (tag_pick),
    .tag_beam        (tag_beam),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .pick_sector     (pick_sector),
    .pick_subband    (pick_subband),
    .pick_exponent   (pick_exponent),
    .pick_group      (pick_group),
    .pick_seq        (pick_seq),
    .wgt_req         (wgt_req),
    .wgt_part_sel    (wgt_part_sel),
    .wgt_addr_in     (wgt_addr_in),
    .wgt_data_in     (wgt_data_in),
    .wgt_en          (wgt_en),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data),
    .wgt_ack         (wgt_ack)
  );

  bse_combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tag_parity      (tag_parity),
    .tag_pick        (tag_pick),
    .tag_beam        (tag_beam),
    .tag_first       (tag_first),
    .tag_last        (tag_last),
    .pick_sector     (pick_sector),
    .pick_subband    (pick_subband),
    .pick_exponent   (pick_exponent),
    .pick_group      (pick_group),
    .par_valid       (par_valid),
    .par_re          (par_re),
    .par_im          (par_im),
    .entry_valid     (entry_valid),
    .entry_power     (entry_power),
    .entry_beam      (entry_beam),
    .entry_subband   (entry_subband),
    .entry_parity    (entry_parity)
  );

  bse_rank u_rank (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (entry_valid),
    .entry_power     (entry_power),
    .entry_beam      (entry_beam),
    .entry_subband   (entry_subband),
    .entry_parity    (entry_parity),
    .take            (take),
    .complete        (complete),
    .list_parity     (list_parity),
    .list_power      (list_power),
    .list_beam       (list_beam),
    .list_subband    (list_subband)
  );

  bse_results u_results (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .complete        (complete),
    .list_seq        (pick_seq[8*list_parity +: 8]),
    .list_power      (list_power),
    .list_beam       (list_beam),
    .list_subband    (list_subband),
    .take            (take),
    .empty           (empty),
    .hist_we         (hist_we),
    .hist_entry      (hist_entry),
    .hist_data       (hist_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

endmodule
