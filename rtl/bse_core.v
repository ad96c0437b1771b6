// ===========================================================================
// bse_core.v : core_clk datapath and control of the top
// ===========================================================================
module bse_core #(
  parameter FINE_MULTS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  // low while both resets are asserted together, as at power-up
  input  wire         joint_rst_n,
  input  wire         test_mode,

  input  wire [255:0] s_axis_tdata,
  input  wire [3:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  output wire [3:0]   ing_valid,
  output wire         ing_clear,
  output wire         ing_slot,
  output wire [7:0]   ing_re,
  output wire [255:0] ing_data,

  input  wire [3:0]   crs_ready,
  output wire         fin_take,
  input  wire [3:0]   crs_valid,
  input  wire [111:0] crs_power,

  output wire         fin_valid,
  output wire         fin_slot,
  output wire [7:0]   fin_re,
  output wire [7:0]   fin_waddr,
  output wire         fin_part,
  input  wire [3:0]   par_valid,
  input  wire [83:0]  par_re,
  input  wire [83:0]  par_im,

  output wire [3:0]   wgt_en,
  output wire [7:0]   wgt_addr,
  output wire [127:0] wgt_data,

  output wire         bist_start,
  input  wire [3:0]   bist_done,
  input  wire [19:0]  bist_fail,

  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire [9:0]   wgt_stage_addr,
  input  wire [127:0] wgt_stage_data
);

  localparam [15:0] PASS_CYCLES = 8192 / FINE_MULTS;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  wire         bist_block;
  wire         bist_running;
  wire         bist_finished;
  wire         bist_refused;
  wire [22:0]  bist_fail_all;
  wire         bist_request;
  wire         bist_response;

  wire         pass_ready;
  wire         fine_running;
  wire         fine_slot;
  wire [7:0]   fine_re;
  wire [12:0]  fine_remaining;
  wire         fine_busy;

  wire         pass_start;
  wire         pass_slot;
  wire [7:0]   pass_seq;
  wire [15:0]  pass_sector;
  wire [15:0]  pass_subband;
  wire [15:0]  pass_exponent;
  wire [1:0]   queue_slots;
  wire         pass_retired;
  wire         queue_active;

  wire         coarse_clear;
  wire [7:0]   completed;
  wire [7:0]   discarded;
  wire [7:0]   last_seq;
  wire [127:0] exponents;
  wire         ingest_active;
  wire         backlog_any;

  wire         coarse_final;
  wire         table_we;
  wire         table_select;
  wire [7:0]   table_addr;
  wire [31:0]  table_data;
  wire         finished_table;
  wire         cand_valid;
  wire         cand_first;
  wire         cand_last;
  wire         cand_slot;
  wire [3:0]   cand_sector;
  wire [3:0]   cand_subband;
  wire [3:0]   cand_exponent;
  wire [31:0]  cand_power;
  wire         coarse_active;

  wire         pick_valid;
  wire         pick_slot;
  wire [7:0]   pick_seq;
  wire [15:0]  pick_sector;
  wire [15:0]  pick_subband;
  wire [15:0]  pick_exponent;
  wire         pick_active;

  wire         wgt_req;
  wire [1:0]   wgt_part_sel;
  wire [7:0]   wgt_addr_in;
  wire [127:0] wgt_data_in;
  wire         wgt_ack;

  wire         hist_we;
  wire [5:0]   hist_entry;
  wire [255:0] hist_data;
  wire [15:0]  hist_count;

  wire         sector_read;
  wire [7:0]   sector_index;
  wire [31:0]  sector_rdata;
  wire         history_read;
  wire [5:0]   history_entry;
  wire [2:0]   history_word;
  wire         history_ack;
  wire [31:0]  history_data;

  wire         engine_busy = ingest_active | backlog_any | coarse_active | pick_active
                           | queue_active | fine_busy;

  // ---------------------------------------------------------------------------
  // Ingest
  // ---------------------------------------------------------------------------
  bse_ingest #(
    .PASS_CYCLES(PASS_CYCLES)
  ) u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .bist_block    (bist_block),
    .fine_running  (fine_running),
    .fine_slot     (fine_slot),
    .fine_re       (fine_re),
    .fine_remaining(fine_remaining),
    .queue_slots   (queue_slots),
    .pass_retired  (pass_retired),
    .coarse_final  (coarse_final),
    .pick_push     (pick_valid),
    .pick_slot     (pick_slot),
    .ing_valid     (ing_valid),
    .ing_clear     (ing_clear),
    .coarse_clear  (coarse_clear),
    .ing_slot      (ing_slot),
    .ing_re        (ing_re),
    .ing_data      (ing_data),
    .completed     (completed),
    .discarded     (discarded),
    .last_seq      (last_seq),
    .exponents     (exponents),
    .active        (ingest_active),
    .backlog_any   (backlog_any)
  );

  // ---------------------------------------------------------------------------
  // Coarse stage and pick
  // ---------------------------------------------------------------------------
  bse_coarse u_coarse (
    .clk           (clk),
    .rst_n         (rst_n),
    .joint_rst_n   (joint_rst_n),
    .coarse_clear  (coarse_clear),
    .ingest_slot   (ing_slot),
    .exponents     (exponents),
    .crs_ready     (crs_ready),
    .fin_take      (fin_take),
    .crs_valid     (crs_valid),
    .crs_power     (crs_power),
    .coarse_final  (coarse_final),
    .table_we      (table_we),
    .table_select  (table_select),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .finished_table(finished_table),
    .cand_valid    (cand_valid),
    .cand_first    (cand_first),
    .cand_last     (cand_last),
    .cand_slot     (cand_slot),
    .cand_sector   (cand_sector),
    .cand_subband  (cand_subband),
    .cand_exponent (cand_exponent),
    .cand_power    (cand_power),
    .active        (coarse_active)
  );

  bse_pick u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .cand_valid   (cand_valid),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .cand_slot    (cand_slot),
    .cand_sector  (cand_sector),
    .cand_subband (cand_subband),
    .cand_exponent(cand_exponent),
    .cand_power   (cand_power),
    .snapshot_seq (last_seq),
    .pick_valid   (pick_valid),
    .pick_slot    (pick_slot),
    .pick_seq     (pick_seq),
    .pick_sector  (pick_sector),
    .pick_subband (pick_subband),
    .pick_exponent(pick_exponent),
    .active       (pick_active)
  );

  bse_pass_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (pick_valid),
    .push_slot    (pick_slot),
    .push_seq     (pick_seq),
    .push_sector  (pick_sector),
    .push_subband (pick_subband),
    .push_exponent(pick_exponent),
    .pass_ready   (pass_ready),
    .fine_running (fine_running),
    .fine_slot    (fine_slot),
    .pass_start   (pass_start),
    .pass_slot    (pass_slot),
    .pass_seq     (pass_seq),
    .pass_sector  (pass_sector),
    .pass_subband (pass_subband),
    .pass_exponent(pass_exponent),
    .queue_slots  (queue_slots),
    .pass_retired (pass_retired),
    .active       (queue_active)
  );

  // ---------------------------------------------------------------------------
  // Fine pass
  // ---------------------------------------------------------------------------
  bse_fine u_fine (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pass_start    (pass_start),
    .pass_slot     (pass_slot),
    .pass_seq      (pass_seq),
    .pass_sector   (pass_sector),
    .pass_subband  (pass_subband),
    .pass_exponent (pass_exponent),
    .pass_ready    (pass_ready),
    .fine_running  (fine_running),
    .fine_slot     (fine_slot),
    .fine_re       (fine_re),
    .fine_remaining(fine_remaining),
    .fine_busy     (fine_busy),
    .fin_valid     (fin_valid),
    .fin_slot      (fin_slot),
    .fin_re        (fin_re),
    .fin_waddr     (fin_waddr),
    .fin_part      (fin_part),
    .par_valid     (par_valid),
    .par_re        (par_re),
    .par_im        (par_im),
    .wgt_req       (wgt_req),
    .wgt_part_sel  (wgt_part_sel),
    .wgt_addr_in   (wgt_addr_in),
    .wgt_data_in   (wgt_data_in),
    .wgt_en        (wgt_en),
    .wgt_addr      (wgt_addr),
    .wgt_data      (wgt_data),
    .wgt_ack       (wgt_ack),
    .hist_we       (hist_we),
    .hist_entry    (hist_entry),
    .hist_data     (hist_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Sector tables
  // ---------------------------------------------------------------------------
  // The coarse stage writes one table while register reads go to the other,
  // the finished one.
  wire [1:0]  sector_write = {table_we & table_select, table_we & ~table_select};
  wire [1:0]  sector_fetch = {sector_read & finished_table, sector_read & ~finished_table};
  wire [31:0] sector_rdata0;
  wire [31:0] sector_rdata1;
  reg         read_table;

  wire        sector_bist_mode;
  wire        sector_bist_ce;
  wire        sector_bist_we;
  wire [7:0]  sector_bist_addr;
  wire [31:0] sector_bist_wdata;

  always @(posedge clk) begin
    if (sector_read)
      read_table <= finished_table;
  end

  assign sector_rdata = read_table ? sector_rdata1 : sector_rdata0;

  bse_sram_256x32 u_sector0 (
    .clk       (clk),
    .ce        (sector_write[0] | sector_fetch[0]),
    .we        (sector_write[0]),
    .addr      (sector_write[0] ? table_addr : sector_index),
    .wdata     (table_data),
    .rdata     (sector_rdata0),
    .bist_mode (sector_bist_mode),
    .bist_ce   (sector_bist_ce),
    .bist_we   (sector_bist_we),
    .bist_addr (sector_bist_addr),
    .bist_wdata(sector_bist_wdata)
  );

  bse_sram_256x32 u_sector1 (
    .clk       (clk),
    .ce        (sector_write[1] | sector_fetch[1]),
    .we        (sector_write[1]),
    .addr      (sector_write[1] ? table_addr : sector_index),
    .wdata     (table_data),
    .rdata     (sector_rdata1),
    .bist_mode (sector_bist_mode),
    .bist_ce   (sector_bist_ce),
    .bist_we   (sector_bist_we),
    .bist_addr (sector_bist_addr),
    .bist_wdata(sector_bist_wdata)
  );

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------
  wire         history_ce;
  wire         history_we;
  wire [5:0]   history_addr;
  wire [255:0] history_wdata;
  wire [255:0] history_rdata;

  wire         history_bist_mode;
  wire         history_bist_ce;
  wire         history_bist_we;
  wire [5:0]   history_bist_addr;
  wire [255:0] history_bist_wdata;

  bse_history u_history_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .hist_we   (hist_we),
    .hist_entry(hist_entry),
    .hist_data (hist_data),
    .read_req  (history_read),
    .read_entry(history_entry),
    .read_word (history_word),
    .read_ack  (history_ack),
    .read_data (history_data),
    .mem_ce    (history_ce),
    .mem_we    (history_we),
    .mem_addr  (history_addr),
    .mem_wdata (history_wdata),
    .mem_rdata (history_rdata),
    .hist_count(hist_count)
  );

  bse_sram_64x256 u_history (
    .clk       (clk),
    .ce        (history_ce),
    .we        (history_we),
    .addr      (history_addr),
    .wdata     (history_wdata),
    .rdata     (history_rdata),
    .bist_mode (history_bist_mode),
    .bist_ce   (history_bist_ce),
    .bist_we   (history_bist_we),
    .bist_addr (history_bist_addr),
    .bist_wdata(history_bist_wdata)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  bse_core_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .engine_busy   (engine_busy),
    .bist_running  (bist_running),
    .bist_finished (bist_finished),
    .bist_refused  (bist_refused),
    .bist_fail     (bist_fail_all),
    .completed     (completed),
    .discarded     (discarded),
    .hist_count    (hist_count),
    .bist_request  (bist_request),
    .bist_response (bist_response),
    .bist_block    (bist_block),
    .wgt_stage_addr(wgt_stage_addr),
    .wgt_stage_data(wgt_stage_data),
    .wgt_req       (wgt_req),
    .wgt_part_sel  (wgt_part_sel),
    .wgt_addr_in   (wgt_addr_in),
    .wgt_data_in   (wgt_data_in),
    .wgt_ack       (wgt_ack),
    .sector_read   (sector_read),
    .sector_index  (sector_index),
    .sector_rdata  (sector_rdata),
    .history_read  (history_read),
    .history_entry (history_entry),
    .history_word  (history_word),
    .history_ack   (history_ack),
    .history_data  (history_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  bse_core_bist u_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .request           (bist_request),
    .engine_idle       (~engine_busy),
    .response          (bist_response),
    .block             (bist_block),
    .running           (bist_running),
    .finished          (bist_finished),
    .refused           (bist_refused),
    .fail              (bist_fail_all),
    .panel_start       (bist_start),
    .panel_done        (bist_done),
    .panel_fail        (bist_fail),
    .sector_bist_mode  (sector_bist_mode),
    .sector_bist_ce    (sector_bist_ce),
    .sector_bist_we    (sector_bist_we),
    .sector_bist_addr  (sector_bist_addr),
    .sector_bist_wdata (sector_bist_wdata),
    .sector_bist_rdata ({sector_rdata1, sector_rdata0}),
    .history_bist_mode (history_bist_mode),
    .history_bist_ce   (history_bist_ce),
    .history_bist_we   (history_bist_we),
    .history_bist_addr (history_bist_addr),
    .history_bist_wdata(history_bist_wdata),
    .history_bist_rdata(history_rdata)
  );

endmodule
