// =============================================================================
// qfm_top.sv : Hawksbill-QFM top level
// =============================================================================

module qfm_top (
  // Rasterizer, north edge
  input  logic         rast_valid,
  input  logic [159:0] rast_quad,
  output logic         rast_ready,

  // Dispatch, south edge
  output logic         disp_valid,
  output logic [207:0] disp_quad,
  input  logic         disp_ready,

  // Export, east end
  input  logic         exp_req_valid,
  input  logic [6:0]   exp_req_tag,
  output logic         exp_req_ready,
  output logic         exp_rsp_valid,
  output logic [63:0]  exp_rsp_owner,

  // Register ring, west end
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_in_ready,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         ring_out_ready,

  // Clocks, resets and test
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [22:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [22:0]  scan_out
);

  // Resets
  logic [3:0]   rst_bank;
  logic         rst_merge;
  logic         rst_core;
  logic         port_rst;
  logic         ring_rst;
  logic         ring_port_rst;

  // Partition scan chains
  logic [19:0]  partition_scan_in;
  logic [19:0]  partition_scan_out;

  // Input and issue
  logic         enable;
  logic         accepted;
  logic         head_valid;
  logic [159:0] head_quad;
  logic         head_pop;
  logic         hold;
  logic [1:0]   fold;
  logic         credits_full;
  logic [3:0]   in_valid;
  logic [5:0]   in_set;
  logic [159:0] in_quad;
  logic [3:0]   in_credit;

  // Candidates
  logic [3:0]   cand_valid;
  logic [3:0]   cand_single;
  logic [319:0] cand_pair [4];
  logic [3:0]   cand_credit;

  // Configuration, order and status
  logic [45:0]  ring_cfg_word;
  logic         ring_cfg_write;
  logic [35:0]  ring_status_word;
  logic [45:0]  cfg_word;
  logic         loaded;
  logic [35:0]  status_word;
  logic [3:0]   ord_epoch;
  logic         ord_drain;
  logic [4:0]   stat_empty;
  logic         stat_merged;
  logic         stat_quad;

  // Owner port
  logic         own_req_valid;
  logic [6:0]   own_req_tag;
  logic         own_rsp_valid;
  logic [63:0]  own_rsp_owner;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  qfm_reset u_reset (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .rst_bank      (rst_bank),
    .rst_merge     (rst_merge),
    .rst_core      (rst_core),
    .port_rst      (port_rst),
    .ring_rst      (ring_rst),
    .ring_port_rst (ring_port_rst)
  );

  // ---------------------------------------------------------------------------
  // Input, issue and order
  // ---------------------------------------------------------------------------

  qfm_in_stage u_in_stage (
    .clk        (clk),
    .rst        (rst_core),
    .port_rst   (port_rst),
    .rast_valid (rast_valid),
    .rast_quad  (rast_quad),
    .rast_ready (rast_ready),
    .enable     (enable),
    .accepted   (accepted),
    .head_valid (head_valid),
    .head_quad  (head_quad),
    .head_pop   (head_pop)
  );

  qfm_issue u_issue (
    .clk          (clk),
    .rst          (rst_core),
    .head_valid   (head_valid),
    .head_quad    (head_quad),
    .head_pop     (head_pop),
    .fold         (fold),
    .hold         (hold),
    .in_valid     (in_valid),
    .in_set       (in_set),
    .in_quad      (in_quad),
    .in_credit    (in_credit),
    .credits_full (credits_full)
  );

  qfm_order u_order (
    .clk           (clk),
    .rst           (rst_core),
    .loaded        (loaded),
    .cfg_fold      (cfg_word[1:0]),
    .cfg_age_shift (cfg_word[36:34]),
    .cfg_age_limit (cfg_word[33:30]),
    .cfg_idle      (cfg_word[44:37]),
    .accepted      (accepted),
    .credits_full  (credits_full),
    .enable        (enable),
    .hold          (hold),
    .fold          (fold),
    .ord_epoch     (ord_epoch),
    .ord_drain     (ord_drain),
    .stat_empty    (stat_empty),
    .stat_merged   (stat_merged),
    .stat_quad     (stat_quad),
    .status_word   (status_word)
  );

  // ---------------------------------------------------------------------------
  // Register ring and crossings
  // ---------------------------------------------------------------------------

  qfm_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_port_rst  (ring_port_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .cfg_word       (ring_cfg_word),
    .cfg_write      (ring_cfg_write),
    .status_word    (ring_status_word)
  );

  qfm_cfg_sync u_cfg_sync (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_cfg_word    (ring_cfg_word),
    .ring_cfg_write   (ring_cfg_write),
    .ring_status_word (ring_status_word),
    .clk              (clk),
    .rst              (rst_core),
    .cfg_word         (cfg_word),
    .loaded           (loaded),
    .status_word      (status_word)
  );

  // ---------------------------------------------------------------------------
  // Owner path
  // ---------------------------------------------------------------------------

  qfm_export u_export (
    .clk           (clk),
    .rst           (rst_core),
    .port_rst      (port_rst),
    .exp_req_valid (exp_req_valid),
    .exp_req_tag   (exp_req_tag),
    .exp_req_ready (exp_req_ready),
    .exp_rsp_valid (exp_rsp_valid),
    .exp_rsp_owner (exp_rsp_owner),
    .own_req_valid (own_req_valid),
    .own_req_tag   (own_req_tag),
    .own_rsp_valid (own_rsp_valid),
    .own_rsp_owner (own_rsp_owner)
  );

  // ---------------------------------------------------------------------------
  // Bank partitions, west to east with the merge partition in the middle
  // ---------------------------------------------------------------------------

  qfm_bank u_bank0 (
    .clk           (clk),
    .rst           (rst_bank[0]),
    .in_valid      (in_valid[0]),
    .in_set        (in_set),
    .in_quad       (in_quad),
    .in_credit     (in_credit[0]),
    .cand_valid    (cand_valid[0]),
    .cand_single   (cand_single[0]),
    .cand_pair     (cand_pair[0]),
    .cand_credit   (cand_credit[0]),
    .cfg_age_limit (cfg_word[33:30]),
    .ord_epoch     (ord_epoch),
    .ord_drain     (ord_drain),
    .stat_empty    (stat_empty[0]),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[3:0]),
    .scan_out      (partition_scan_out[3:0])
  );

  qfm_bank u_bank1 (
    .clk           (clk),
    .rst           (rst_bank[1]),
    .in_valid      (in_valid[1]),
    .in_set        (in_set),
    .in_quad       (in_quad),
    .in_credit     (in_credit[1]),
    .cand_valid    (cand_valid[1]),
    .cand_single   (cand_single[1]),
    .cand_pair     (cand_pair[1]),
    .cand_credit   (cand_credit[1]),
    .cfg_age_limit (cfg_word[33:30]),
    .ord_epoch     (ord_epoch),
    .ord_drain     (ord_drain),
    .stat_empty    (stat_empty[1]),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[7:4]),
    .scan_out      (partition_scan_out[7:4])
  );

  qfm_bank u_bank2 (
    .clk           (clk),
    .rst           (rst_bank[2]),
    .in_valid      (in_valid[2]),
    .in_set        (in_set),
    .in_quad       (in_quad),
    .in_credit     (in_credit[2]),
    .cand_valid    (cand_valid[2]),
    .cand_single   (cand_single[2]),
    .cand_pair     (cand_pair[2]),
    .cand_credit   (cand_credit[2]),
    .cfg_age_limit (cfg_word[33:30]),
    .ord_epoch     (ord_epoch),
    .ord_drain     (ord_drain),
    .stat_empty    (stat_empty[2]),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[15:12]),
    .scan_out      (partition_scan_out[15:12])
  );

  qfm_bank u_bank3 (
    .clk           (clk),
    .rst           (rst_bank[3]),
    .in_valid      (in_valid[3]),
    .in_set        (in_set),
    .in_quad       (in_quad),
    .in_credit     (in_credit[3]),
    .cand_valid    (cand_valid[3]),
    .cand_single   (cand_single[3]),
    .cand_pair     (cand_pair[3]),
    .cand_credit   (cand_credit[3]),
    .cfg_age_limit (cfg_word[33:30]),
    .ord_epoch     (ord_epoch),
    .ord_drain     (ord_drain),
    .stat_empty    (stat_empty[3]),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[19:16]),
    .scan_out      (partition_scan_out[19:16])
  );

  // ---------------------------------------------------------------------------
  // Merge partition
  // ---------------------------------------------------------------------------

  qfm_merge u_merge (
    .clk           (clk),
    .rst           (rst_merge),
    .cand0_valid   (cand_valid[0]),
    .cand0_single  (cand_single[0]),
    .cand0_pair    (cand_pair[0]),
    .cand0_credit  (cand_credit[0]),
    .cand1_valid   (cand_valid[1]),
    .cand1_single  (cand_single[1]),
    .cand1_pair    (cand_pair[1]),
    .cand1_credit  (cand_credit[1]),
    .cand2_valid   (cand_valid[2]),
    .cand2_single  (cand_single[2]),
    .cand2_pair    (cand_pair[2]),
    .cand2_credit  (cand_credit[2]),
    .cand3_valid   (cand_valid[3]),
    .cand3_single  (cand_single[3]),
    .cand3_pair    (cand_pair[3]),
    .cand3_credit  (cand_credit[3]),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_quad     (disp_quad),
    .own_req_valid (own_req_valid),
    .own_req_tag   (own_req_tag),
    .own_rsp_valid (own_rsp_valid),
    .own_rsp_owner (own_rsp_owner),
    .cfg_depth_tol (cfg_word[17:2]),
    .cfg_slope_tol (cfg_word[29:18]),
    .cfg_merge_en  (cfg_word[45]),
    .stat_empty    (stat_empty[4]),
    .stat_merged   (stat_merged),
    .stat_quad     (stat_quad),
    .scan_en       (scan_en),
    .scan_in       (partition_scan_in[11:8]),
    .scan_out      (partition_scan_out[11:8])
  );

  // The partition chains start and end up to 550 um from the west edge, too
  // far for a func budget. Nothing drives or samples them outside test mode,
  // so both ends are held at 0 there.
  assign partition_scan_in = scan_in[19:0] & {20{test_mode}};
  assign scan_out[19:0] = partition_scan_out & {20{test_mode}};

  // The top's own chains are stitched after synthesis
  assign scan_out[22:20] = 3'b000;

endmodule
