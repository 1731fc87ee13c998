// =============================================================================
// fdp_port.sv
// Port channel partition
// =============================================================================

module fdp_port #(
  parameter int DESC_DEPTH = 4
) (
  // Clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Static and test
  input  logic [2:0]   port_id,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Link receive
  input  logic [63:0]  link_rx_data,
  input  logic         link_rx_valid,
  output logic         link_rx_ready,
  input  logic         link_rx_sof,
  input  logic         link_rx_eof,
  input  logic [2:0]   link_rx_bytes,
  input  logic         link_rx_err,

  // Link transmit
  output logic [63:0]  link_tx_data,
  output logic         link_tx_valid,
  input  logic         link_tx_ready,
  output logic         link_tx_sof,
  output logic         link_tx_eof,
  output logic [2:0]   link_tx_bytes,

  // Link credit
  input  logic         link_rrdy_in,
  output logic         link_rrdy_out,

  // Read request
  output logic         host_rd_valid,
  output logic [63:0]  host_rd_addr,
  output logic [6:0]   host_rd_len,
  output logic [4:0]   host_rd_tag,
  input  logic         host_rd_credit,

  // Write request
  output logic         host_wr_valid,
  output logic [63:0]  host_wr_addr,
  output logic [6:0]   host_wr_len,
  output logic [4:0]   host_wr_tag,
  input  logic         host_wr_credit,

  // Return
  input  logic         host_rsp_valid,
  input  logic [255:0] host_rsp_data,
  input  logic [4:0]   host_rsp_tag,
  input  logic         host_rsp_last,
  input  logic         host_rsp_err,
  output logic         host_rsp_credit,

  // Write done
  input  logic         host_wdone_valid,
  input  logic [4:0]   host_wdone_tag,
  input  logic         host_wdone_err,

  // Write data
  input  logic         host_wd_start,
  output logic [255:0] host_wd_data,
  output logic [31:0]  host_wd_strb,
  output logic         host_wd_valid,
  output logic         host_wd_last,

  // Configuration
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // ---- Internal signals -----------------------------------------------------

  // Receive frames
  logic         rxw_valid;
  logic         rxw_ready;
  logic [9:0]   rxw_addr;
  logic [63:0]  rxw_data;
  logic         rxf_valid;
  logic         rxf_ready;
  logic [1:0]   rxf_slot;
  logic [11:0]  rxf_bytes;
  logic [7:0]   rxf_r_ctl;
  logic [7:0]   rxf_type;
  logic [2:0]   rxf_class;
  logic [23:0]  rxf_s_id;
  logic [15:0]  rxf_ox_id;
  logic [31:0]  rxf_param;
  logic         rx_slot_free;
  logic [1:0]   rx_slot_free_id;

  // Receive stream
  logic         wdq_valid;
  logic [6:0]   wdq_host_addr;
  logic [6:0]   wdq_len;
  logic [12:0]  wdq_src;
  logic         wdb_valid;
  logic [255:0] wdb_data;
  logic [31:0]  wdb_strb;
  logic         wdb_last;

  // Transmit beats and frames
  logic         txw_valid;
  logic         txw_ready;
  logic [255:0] txw_data;
  logic [4:0]   txw_lo;
  logic [4:0]   txw_hi;
  logic [11:0]  txw_dst;
  logic [2:0]   txw_frame;
  logic         txw_done;
  logic [2:0]   txw_done_frame;
  logic         txr_valid;
  logic         txr_ready;
  logic [7:0]   txr_row;
  logic         txr_rvalid;
  logic [127:0] txr_rdata;
  logic         txf_valid;
  logic         txf_ready;
  logic [11:0]  txf_start;
  logic [11:0]  txf_bytes;
  logic         txf_abort;
  logic         txf_free;
  logic [12:0]  txf_free_bytes;

  // Registers and events
  logic         rx_enable;
  logic         tx_enable;
  logic         rx_stopped;
  logic         tx_stopped;
  logic         cfg_accept_any_did;
  logic [23:0]  cfg_nport_id;
  logic [63:4]  rx_desc_start;
  logic [63:4]  tx_desc_start;
  logic [15:0]  rx_posted;
  logic [15:0]  tx_posted;
  logic         cfg_credit_load;
  logic [7:0]   cfg_credit_value;
  logic [7:0]   tx_credit;
  logic         ev_rx_frame;
  logic         ev_rx_crc_error;
  logic         ev_rx_did_miss;
  logic         ev_rx_discarded;
  logic         ev_tx_frame;
  logic         ev_tx_aborted;
  logic         rx_fetch_error;
  logic         tx_fetch_error;
  logic         rx_complete_error;
  logic         tx_piece_zero;
  logic         tx_frame_long;

  // Descriptor fetches
  logic         rx_fetch_valid;
  logic [63:4]  rx_fetch_addr;
  logic [2:0]   rx_fetch_slot;
  logic         rx_fetch_grant;
  logic         tx_fetch_valid;
  logic [63:4]  tx_fetch_addr;
  logic [2:0]   tx_fetch_slot;
  logic         tx_fetch_grant;
  logic         rx_rsp_valid;
  logic         tx_rsp_valid;
  logic [2:0]   desc_rsp_slot;
  logic [63:0]  desc_rsp_word;
  logic [15:0]  desc_rsp_len;
  logic         desc_rsp_last;
  logic         desc_rsp_link;
  logic         desc_rsp_err;

  // Blocks
  logic         rx_blk_valid;
  logic [63:0]  rx_blk_addr;
  logic [15:0]  rx_blk_len;
  logic [63:4]  rx_blk_desc;
  logic         rx_blk_take;
  logic         tx_blk_valid;
  logic [63:0]  tx_blk_addr;
  logic [15:0]  tx_blk_len;
  logic         tx_blk_last;
  logic         tx_blk_take;

  // Payload reads
  logic         pay_valid;
  logic [63:0]  pay_addr;
  logic [6:0]   pay_len;
  logic [11:0]  pay_dst;
  logic [2:0]   pay_frame;
  logic         pay_grant;
  logic         pay_err_valid;
  logic [2:0]   pay_err_frame;

  // Writes
  logic         wr_valid;
  logic [63:0]  wr_addr;
  logic [6:0]   wr_len;
  logic [12:0]  wr_src;
  logic         wr_complete;
  logic [1:0]   wr_slot;
  logic         wr_grant;
  logic [1:0]   cpl_slot;
  logic [127:0] cpl_data;
  logic         done_valid;
  logic [1:0]   done_slot;
  logic         done_complete;
  logic         done_err;

  // Outputs with no load here: rx blocks have no last-piece flag, and tx
  // blocks get no completion. The static and test pins are not used in the RTL.
  logic         unused_rx_last;
  logic [63:4]  unused_tx_desc;
  logic [7:0]   unused_pins;

  assign unused_pins = {port_id, test_mode, scan_in};

  // Loop status
  logic         rx_release;
  logic         rx_wait_head;
  logic [2:0]   rx_head_slot;
  logic         tx_release;
  logic         tx_wait_head;
  logic [2:0]   tx_head_slot;
  logic [1:0]   read_credits;
  logic [5:0]   read_tags_free;

  // ---- Frame buffer ---------------------------------------------------------

  fdp_fbuf u_fbuf (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rxw_valid      (rxw_valid),
    .rxw_ready      (rxw_ready),
    .rxw_addr       (rxw_addr),
    .rxw_data       (rxw_data),
    .wdq_valid      (wdq_valid),
    .wdq_host_addr  (wdq_host_addr),
    .wdq_len        (wdq_len),
    .wdq_src        (wdq_src),
    .wdb_valid      (wdb_valid),
    .wdb_data       (wdb_data),
    .wdb_strb       (wdb_strb),
    .wdb_last       (wdb_last),
    .txw_valid      (txw_valid),
    .txw_ready      (txw_ready),
    .txw_data       (txw_data),
    .txw_lo         (txw_lo),
    .txw_hi         (txw_hi),
    .txw_dst        (txw_dst),
    .txw_frame      (txw_frame),
    .txw_done       (txw_done),
    .txw_done_frame (txw_done_frame),
    .txr_valid      (txr_valid),
    .txr_ready      (txr_ready),
    .txr_row        (txr_row),
    .txr_rvalid     (txr_rvalid),
    .txr_rdata      (txr_rdata)
  );

  // ---- Link receive ---------------------------------------------------------

  fdp_link_rx u_link_rx (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_rx_data       (link_rx_data),
    .link_rx_valid      (link_rx_valid),
    .link_rx_ready      (link_rx_ready),
    .link_rx_sof        (link_rx_sof),
    .link_rx_eof        (link_rx_eof),
    .link_rx_bytes      (link_rx_bytes),
    .link_rx_err        (link_rx_err),
    .link_rrdy_out      (link_rrdy_out),
    .rxw_valid          (rxw_valid),
    .rxw_ready          (rxw_ready),
    .rxw_addr           (rxw_addr),
    .rxw_data           (rxw_data),
    .rxf_valid          (rxf_valid),
    .rxf_ready          (rxf_ready),
    .rxf_slot           (rxf_slot),
    .rxf_bytes          (rxf_bytes),
    .rxf_r_ctl          (rxf_r_ctl),
    .rxf_type           (rxf_type),
    .rxf_class          (rxf_class),
    .rxf_s_id           (rxf_s_id),
    .rxf_ox_id          (rxf_ox_id),
    .rxf_param          (rxf_param),
    .rx_slot_free       (rx_slot_free),
    .rx_slot_free_id    (rx_slot_free_id),
    .ev_rx_crc_error    (ev_rx_crc_error),
    .ev_rx_did_miss     (ev_rx_did_miss),
    .ev_rx_discarded    (ev_rx_discarded),
    .cfg_nport_id       (cfg_nport_id),
    .cfg_accept_any_did (cfg_accept_any_did)
  );

  // ---- Link transmit --------------------------------------------------------

  fdp_link_tx u_link_tx (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_tx_data     (link_tx_data),
    .link_tx_valid    (link_tx_valid),
    .link_tx_ready    (link_tx_ready),
    .link_tx_sof      (link_tx_sof),
    .link_tx_eof      (link_tx_eof),
    .link_tx_bytes    (link_tx_bytes),
    .link_rrdy_in     (link_rrdy_in),
    .txf_valid        (txf_valid),
    .txf_ready        (txf_ready),
    .txf_start        (txf_start),
    .txf_bytes        (txf_bytes),
    .txf_abort        (txf_abort),
    .txf_free         (txf_free),
    .txf_free_bytes   (txf_free_bytes),
    .txr_valid        (txr_valid),
    .txr_ready        (txr_ready),
    .txr_row          (txr_row),
    .txr_rvalid       (txr_rvalid),
    .txr_rdata        (txr_rdata),
    .ev_tx_frame      (ev_tx_frame),
    .ev_tx_aborted    (ev_tx_aborted),
    .tx_credit        (tx_credit),
    .cfg_credit_load  (cfg_credit_load),
    .cfg_credit_value (cfg_credit_value)
  );

  // ---- Descriptor queues ----------------------------------------------------

  fdp_desc_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_rx_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (rx_enable),
    .stopped      (rx_stopped),
    .start_addr   (rx_desc_start),
    .posted       (rx_posted),
    .fetch_valid  (rx_fetch_valid),
    .fetch_addr   (rx_fetch_addr),
    .fetch_slot   (rx_fetch_slot),
    .fetch_grant  (rx_fetch_grant),
    .rsp_valid    (rx_rsp_valid),
    .rsp_slot     (desc_rsp_slot),
    .rsp_word     (desc_rsp_word),
    .rsp_len      (desc_rsp_len),
    .rsp_last     (desc_rsp_last),
    .rsp_link     (desc_rsp_link),
    .rsp_err      (desc_rsp_err),
    .fetch_error  (rx_fetch_error),
    .blk_valid    (rx_blk_valid),
    .blk_addr     (rx_blk_addr),
    .blk_len      (rx_blk_len),
    .blk_last     (unused_rx_last),
    .blk_desc     (rx_blk_desc),
    .blk_take     (rx_blk_take),
    .release_head (rx_release),
    .wait_head    (rx_wait_head),
    .head_slot    (rx_head_slot)
  );

  fdp_desc_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_tx_queue (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (tx_enable),
    .stopped      (tx_stopped),
    .start_addr   (tx_desc_start),
    .posted       (tx_posted),
    .fetch_valid  (tx_fetch_valid),
    .fetch_addr   (tx_fetch_addr),
    .fetch_slot   (tx_fetch_slot),
    .fetch_grant  (tx_fetch_grant),
    .rsp_valid    (tx_rsp_valid),
    .rsp_slot     (desc_rsp_slot),
    .rsp_word     (desc_rsp_word),
    .rsp_len      (desc_rsp_len),
    .rsp_last     (desc_rsp_last),
    .rsp_link     (desc_rsp_link),
    .rsp_err      (desc_rsp_err),
    .fetch_error  (tx_fetch_error),
    .blk_valid    (tx_blk_valid),
    .blk_addr     (tx_blk_addr),
    .blk_len      (tx_blk_len),
    .blk_last     (tx_blk_last),
    .blk_desc     (unused_tx_desc),
    .blk_take     (tx_blk_take),
    .release_head (tx_release),
    .wait_head    (tx_wait_head),
    .head_slot    (tx_head_slot)
  );

  // ---- Host interface -------------------------------------------------------

  fdp_host_if u_host_if (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .host_rd_valid    (host_rd_valid),
    .host_rd_addr     (host_rd_addr),
    .host_rd_len      (host_rd_len),
    .host_rd_tag      (host_rd_tag),
    .host_rd_credit   (host_rd_credit),
    .host_wr_valid    (host_wr_valid),
    .host_wr_addr     (host_wr_addr),
    .host_wr_len      (host_wr_len),
    .host_wr_tag      (host_wr_tag),
    .host_wr_credit   (host_wr_credit),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_tag     (host_rsp_tag),
    .host_rsp_last    (host_rsp_last),
    .host_rsp_err     (host_rsp_err),
    .host_rsp_credit  (host_rsp_credit),
    .host_wdone_valid (host_wdone_valid),
    .host_wdone_tag   (host_wdone_tag),
    .host_wdone_err   (host_wdone_err),
    .host_wd_start    (host_wd_start),
    .host_wd_data     (host_wd_data),
    .host_wd_strb     (host_wd_strb),
    .host_wd_valid    (host_wd_valid),
    .host_wd_last     (host_wd_last),
    .rx_fetch_valid   (rx_fetch_valid),
    .rx_fetch_addr    (rx_fetch_addr),
    .rx_fetch_slot    (rx_fetch_slot),
    .rx_fetch_grant   (rx_fetch_grant),
    .tx_fetch_valid   (tx_fetch_valid),
    .tx_fetch_addr    (tx_fetch_addr),
    .tx_fetch_slot    (tx_fetch_slot),
    .tx_fetch_grant   (tx_fetch_grant),
    .rx_rsp_valid     (rx_rsp_valid),
    .tx_rsp_valid     (tx_rsp_valid),
    .desc_rsp_slot    (desc_rsp_slot),
    .desc_rsp_word    (desc_rsp_word),
    .desc_rsp_len     (desc_rsp_len),
    .desc_rsp_last    (desc_rsp_last),
    .desc_rsp_link    (desc_rsp_link),
    .desc_rsp_err     (desc_rsp_err),
    .pay_valid        (pay_valid),
    .pay_addr         (pay_addr),
    .pay_len          (pay_len),
    .pay_dst          (pay_dst),
    .pay_frame        (pay_frame),
    .pay_grant        (pay_grant),
    .pay_err_valid    (pay_err_valid),
    .pay_err_frame    (pay_err_frame),
    .txw_valid        (txw_valid),
    .txw_ready        (txw_ready),
    .txw_data         (txw_data),
    .txw_lo           (txw_lo),
    .txw_hi           (txw_hi),
    .txw_dst          (txw_dst),
    .txw_frame        (txw_frame),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_len           (wr_len),
    .wr_src           (wr_src),
    .wr_complete      (wr_complete),
    .wr_slot          (wr_slot),
    .wr_grant         (wr_grant),
    .wdq_valid        (wdq_valid),
    .wdq_host_addr    (wdq_host_addr),
    .wdq_len          (wdq_len),
    .wdq_src          (wdq_src),
    .wdb_valid        (wdb_valid),
    .wdb_data         (wdb_data),
    .wdb_strb         (wdb_strb),
    .wdb_last         (wdb_last),
    .cpl_slot         (cpl_slot),
    .cpl_data         (cpl_data),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_complete    (done_complete),
    .done_err         (done_err),
    .read_credits     (read_credits),
    .read_tags_free   (read_tags_free)
  );

  // ---- Receive DMA ----------------------------------------------------------

  fdp_rx_dma u_rx_dma (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stopped         (rx_stopped),
    .rxf_valid       (rxf_valid),
    .rxf_ready       (rxf_ready),
    .rxf_slot        (rxf_slot),
    .rxf_bytes       (rxf_bytes),
    .rxf_r_ctl       (rxf_r_ctl),
    .rxf_type        (rxf_type),
    .rxf_class       (rxf_class),
    .rxf_s_id        (rxf_s_id),
    .rxf_ox_id       (rxf_ox_id),
    .rxf_param       (rxf_param),
    .rx_slot_free    (rx_slot_free),
    .rx_slot_free_id (rx_slot_free_id),
    .blk_valid       (rx_blk_valid),
    .blk_addr        (rx_blk_addr),
    .blk_len         (rx_blk_len),
    .blk_desc        (rx_blk_desc),
    .blk_take        (rx_blk_take),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_len          (wr_len),
    .wr_src          (wr_src),
    .wr_complete     (wr_complete),
    .wr_slot         (wr_slot),
    .wr_grant        (wr_grant),
    .cpl_slot        (cpl_slot),
    .cpl_data        (cpl_data),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .done_complete   (done_complete),
    .done_err        (done_err),
    .ev_rx_frame     (ev_rx_frame),
    .complete_error  (rx_complete_error)
  );

  // ---- Transmit DMA ---------------------------------------------------------

  fdp_tx_dma u_tx_dma (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .blk_valid      (tx_blk_valid),
    .blk_addr       (tx_blk_addr),
    .blk_len        (tx_blk_len),
    .blk_last       (tx_blk_last),
    .blk_take       (tx_blk_take),
    .pay_valid      (pay_valid),
    .pay_addr       (pay_addr),
    .pay_len        (pay_len),
    .pay_dst        (pay_dst),
    .pay_frame      (pay_frame),
    .pay_grant      (pay_grant),
    .pay_err_valid  (pay_err_valid),
    .pay_err_frame  (pay_err_frame),
    .txw_done       (txw_done),
    .txw_done_frame (txw_done_frame),
    .txf_valid      (txf_valid),
    .txf_ready      (txf_ready),
    .txf_start      (txf_start),
    .txf_bytes      (txf_bytes),
    .txf_abort      (txf_abort),
    .txf_free       (txf_free),
    .txf_free_bytes (txf_free_bytes),
    .piece_zero     (tx_piece_zero),
    .frame_long     (tx_frame_long)
  );

  // ---- Port registers -------------------------------------------------------

  fdp_port_regs u_port_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .rx_enable          (rx_enable),
    .tx_enable          (tx_enable),
    .cfg_accept_any_did (cfg_accept_any_did),
    .cfg_nport_id       (cfg_nport_id),
    .rx_desc_start      (rx_desc_start),
    .tx_desc_start      (tx_desc_start),
    .rx_posted          (rx_posted),
    .tx_posted          (tx_posted),
    .cfg_credit_load    (cfg_credit_load),
    .cfg_credit_value   (cfg_credit_value),
    .tx_credit          (tx_credit),
    .rx_fetch_error     (rx_fetch_error),
    .rx_complete_error  (rx_complete_error),
    .tx_fetch_error     (tx_fetch_error),
    .tx_piece_zero      (tx_piece_zero),
    .tx_frame_long      (tx_frame_long),
    .rx_stopped         (rx_stopped),
    .tx_stopped         (tx_stopped),
    .ev_rx_frame        (ev_rx_frame),
    .ev_rx_crc_error    (ev_rx_crc_error),
    .ev_rx_did_miss     (ev_rx_did_miss),
    .ev_rx_discarded    (ev_rx_discarded),
    .ev_tx_frame        (ev_tx_frame),
    .ev_tx_aborted      (ev_tx_aborted)
  );

  // ---- Scan -----------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ---- Descriptor loop ------------------------------------------------------

  // A return at the pins reaches its queue one cycle later, and a grant reaches
  // the pins one cycle after it. When the return frees the head of a full queue
  // with a block posted, and a credit and a tag are free for this direction, the
  // next fetch of that direction must be at the pins within 4 cycles of the return.
  logic rx_wake;
  logic tx_wake;
  logic rx_fetch_room;
  logic tx_fetch_room;

  assign rx_wake       = rx_rsp_valid && !desc_rsp_err && rx_wait_head && desc_rsp_slot == rx_head_slot;
  assign tx_wake       = tx_rsp_valid && !desc_rsp_err && tx_wait_head && desc_rsp_slot == tx_head_slot;
  assign rx_fetch_room = read_credits != 2'd0 && read_tags_free != 6'd0 && (!tx_fetch_valid || (read_credits == 2'd2 && read_tags_free > 6'd1));
  assign tx_fetch_room = read_credits != 2'd0 && read_tags_free != 6'd0 && (!rx_fetch_valid || (read_credits == 2'd2 && read_tags_free > 6'd1));

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !($past(rx_wake, 2) && $past(rx_release && rx_fetch_room)) || $past(rx_fetch_grant) || rx_fetch_grant);

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !($past(tx_wake, 2) && $past(tx_release && tx_fetch_room)) || $past(tx_fetch_grant) || tx_fetch_grant);

  // A LINK that returns to the head leaves its slot in the next cycle
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(rx_wake && desc_rsp_link) || rx_release);

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(tx_wake && desc_rsp_link) || tx_release);

  // Every grant is at the read request pins in the next cycle
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(rx_fetch_grant) || (host_rd_valid && host_rd_addr[63:4] == $past(rx_fetch_addr)));

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !$past(tx_fetch_grant) || (host_rd_valid && host_rd_addr[63:4] == $past(tx_fetch_addr)));

endmodule
