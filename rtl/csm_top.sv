// ============================================================================
// csm_top.sv : MEKBUDA-CSM compressed channel-state memory
// ============================================================================

module csm_top
  import csm_pkg::*;
(
  input  logic        core_clk,
  input  logic        csi_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        csi_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // the top's own chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out,

  input  logic        csi_valid,
  output logic        csi_ready,
  input  logic [63:0] csi_data,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [6:0]  req_layer,
  input  logic [3:0]  req_subband,

  output logic        wgt0_tx,
  output logic [63:0] wgt0_data,
  input  logic        wgt0_credit,
  output logic        wgt1_tx,
  output logic [63:0] wgt1_data,
  input  logic        wgt1_credit,
  output logic        wgt2_tx,
  output logic [63:0] wgt2_data,
  input  logic        wgt2_credit,
  output logic        wgt3_tx,
  output logic [63:0] wgt3_data,
  input  logic        wgt3_credit
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clock;
  logic csi_clock;
  logic core_reset_n;
  logic csi_reset_n;
  logic core_side_rst_n;
  logic csi_side_rst_n;
  logic csi_link_rst_n;

  csm_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  csm_clock_mux u_csi_clock_mux (
    .clk       (csi_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (csi_clock)
  );

  csm_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  csm_reset_sync u_csi_reset_sync (
    .clk       (csi_clock),
    .rst_n_in  (csi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (csi_reset_n)
  );

  // ==========================================================================
  // Ingress and crossing
  // ==========================================================================

  logic [1:0]  buffer_free;
  logic        buffer_claim;
  logic        buffer_claim_index;
  logic [1:0]  buffer_write_enable;
  logic        buffer_write_last;
  logic [6:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic [1:0]  buffer_full;
  logic [1:0]  buffer_stale;
  logic        buffer_epoch;
  logic        buffer_release;
  logic        buffer_release_index;
  logic [1:0]  buffer_read_enable;
  logic [6:0]  buffer_read_address;
  logic [63:0] buffer_read_data;

  csm_ingress u_ingress (
    .clk           (csi_clock),
    .rst_n         (csi_side_rst_n),
    .link_rst_n    (csi_link_rst_n),
    .scan_en       (scan_en),
    .csi_valid     (csi_valid),
    .csi_ready     (csi_ready),
    .csi_data      (csi_data),
    .free          (buffer_free),
    .claim         (buffer_claim),
    .claim_buffer  (buffer_claim_index),
    .write_enable  (buffer_write_enable),
    .write_last    (buffer_write_last),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data)
  );

  csm_cdc_buffer u_cdc_buffer (
    .scan_en             (scan_en),
    .csi_clk             (csi_clock),
    .csi_rst_n           (csi_reset_n),
    .csi_side_rst_n      (csi_side_rst_n),
    .csi_link_rst_n      (csi_link_rst_n),
    .csi_free            (buffer_free),
    .csi_claim           (buffer_claim),
    .csi_claim_buffer    (buffer_claim_index),
    .csi_write_enable    (buffer_write_enable),
    .csi_write_last      (buffer_write_last),
    .csi_write_address   (buffer_write_address),
    .csi_write_data      (buffer_write_data),
    .core_clk            (core_clock),
    .core_rst_n          (core_reset_n),
    .core_side_rst_n     (core_side_rst_n),
    .core_epoch          (buffer_epoch),
    .core_stale          (buffer_stale),
    .core_full           (buffer_full),
    .core_release        (buffer_release),
    .core_release_buffer (buffer_release_index),
    .core_read_enable    (buffer_read_enable),
    .core_read_address   (buffer_read_address),
    .core_read_data      (buffer_read_data)
  );

  // ==========================================================================
  // Selection and conversion
  // ==========================================================================

  logic [3:0]  range;
  logic        cfg_valid;
  logic        cfg_write;
  logic        cfg_head;
  logic        cfg_last;
  logic [5:0]  cfg_count;
  logic [7:0]  cfg_address;
  logic [31:0] cfg_data;
  logic        cfg_ready;
  logic [1:0]  drop_add;
  logic        set_selected;

  logic        advance;
  logic        token_valid;
  logic [1:0]  token_kind;
  logic [11:0] token_i;
  logic [11:0] token_q;
  logic [33:0] token_side;

  logic        polar_valid;
  logic [6:0]  polar_angle;
  logic [35:0] polar_tag;

  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic [19:0] entry_payload;

  csm_select u_select (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .side_rst_n     (core_side_rst_n),
    .scan_en        (scan_en),
    .full           (buffer_full),
    .stale          (buffer_stale),
    .epoch          (buffer_epoch),
    .release_set    (buffer_release),
    .release_buffer (buffer_release_index),
    .read_enable    (buffer_read_enable),
    .read_address   (buffer_read_address),
    .read_data      (buffer_read_data),
    .range          (range),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_head       (cfg_head),
    .cfg_last       (cfg_last),
    .cfg_count      (cfg_count),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .cfg_ready      (cfg_ready),
    .drop_add       (drop_add),
    .set_selected   (set_selected),
    .advance        (advance),
    .token_valid    (token_valid),
    .token_kind     (token_kind),
    .token_i        (token_i),
    .token_q        (token_q),
    .token_side     (token_side)
  );

  csm_polar u_polar (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (token_valid),
    .in_i      (token_i),
    .in_q      (token_q),
    .in_tag    ({token_kind, token_side}),
    .out_valid (polar_valid),
    .out_angle (polar_angle),
    .out_tag   (polar_tag)
  );

  csm_quant u_quant (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .advance     (advance),
    .in_valid    (polar_valid),
    .in_kind     (polar_tag[35:34]),
    .in_angle    (polar_angle),
    .in_side     (polar_tag[33:0]),
    .out_valid   (entry_valid),
    .out_kind    (entry_kind),
    .out_payload (entry_payload)
  );

  // ==========================================================================
  // Packing, configuration and dispatch
  // ==========================================================================

  logic        op_valid;
  logic [1:0]  op_partition;
  logic [1:0]  op_code;
  logic [9:0]  op_address;
  logic [63:0] op_data;
  logic        op_ready;
  logic        request_accepted;

  logic        config_rb_valid;
  logic        config_rb_last;
  logic [63:0] config_rb_data;
  logic        config_rb_ready;

  csm_packer u_packer (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .in_valid     (entry_valid),
    .in_kind      (entry_kind),
    .in_payload   (entry_payload),
    .advance      (advance),
    .op_valid     (op_valid),
    .op_partition (op_partition),
    .op_code      (op_code),
    .op_address   (op_address),
    .op_data      (op_data),
    .op_ready     (op_ready)
  );

  csm_config u_config (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_head         (cfg_head),
    .cfg_last         (cfg_last),
    .cfg_count        (cfg_count),
    .cfg_address      (cfg_address),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .set_selected     (set_selected),
    .drop_add         (drop_add),
    .request_accepted (request_accepted),
    .range            (range),
    .rb_valid         (config_rb_valid),
    .rb_last          (config_rb_last),
    .rb_data          (config_rb_data),
    .rb_ready         (config_rb_ready)
  );

  logic        dispatch_rst_n;
  logic [3:0]  dispatch_req_valid;
  logic [4:0]  dispatch_req_layer;
  logic [3:0]  dispatch_req_subband;
  logic [3:0]  dispatch_req_credit;
  logic [3:0]  dispatch_st_valid;
  logic [1:0]  dispatch_st_op;
  logic [9:0]  dispatch_st_addr;
  logic [63:0] dispatch_st_data;
  logic [3:0]  dispatch_st_credit;

  csm_dispatch u_dispatch (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_layer        (req_layer),
    .req_subband      (req_subband),
    .request_accepted (request_accepted),
    .op_valid         (op_valid),
    .op_partition     (op_partition),
    .op_code          (op_code),
    .op_address       (op_address),
    .op_data          (op_data),
    .op_ready         (op_ready),
    .part_rst_n       (dispatch_rst_n),
    .part_req_valid   (dispatch_req_valid),
    .part_req_layer   (dispatch_req_layer),
    .part_req_subband (dispatch_req_subband),
    .part_req_credit  (dispatch_req_credit),
    .part_st_valid    (dispatch_st_valid),
    .part_st_op       (dispatch_st_op),
    .part_st_addr     (dispatch_st_addr),
    .part_st_data     (dispatch_st_data),
    .part_st_credit   (dispatch_st_credit)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  logic        part_rst_n;
  logic [3:0]  part_req_valid;
  logic [4:0]  part_req_layer;
  logic [3:0]  part_req_subband;
  logic [3:0]  part_req_credit;
  logic [3:0]  part_st_valid;
  logic [1:0]  part_st_op;
  logic [9:0]  part_st_addr;
  logic [63:0] part_st_data;
  logic [3:0]  part_st_credit;
  logic        part_rb_valid;
  logic        part_rb_last;
  logic [63:0] part_rb_data;
  logic        part_rb_ready;
  logic [3:1]  unused_rb_ready;

  csm_spine_stage u_spine_stage (
    .clk             (core_clock),
    .in_rst_n        (dispatch_rst_n),
    .in_req_valid    (dispatch_req_valid),
    .in_req_layer    (dispatch_req_layer),
    .in_req_subband  (dispatch_req_subband),
    .in_st_valid     (dispatch_st_valid),
    .in_st_op        (dispatch_st_op),
    .in_st_addr      (dispatch_st_addr),
    .in_st_data      (dispatch_st_data),
    .out_rst_n       (part_rst_n),
    .out_req_valid   (part_req_valid),
    .out_req_layer   (part_req_layer),
    .out_req_subband (part_req_subband),
    .out_st_valid    (part_st_valid),
    .out_st_op       (part_st_op),
    .out_st_addr     (part_st_addr),
    .out_st_data     (part_st_data),
    .in_req_credit   (part_req_credit),
    .in_st_credit    (part_st_credit),
    .out_req_credit  (dispatch_req_credit),
    .out_st_credit   (dispatch_st_credit),
    .in_rb_valid     (config_rb_valid),
    .in_rb_last      (config_rb_last),
    .in_rb_data      (config_rb_data),
    .in_rb_ready     (config_rb_ready),
    .out_rb_valid    (part_rb_valid),
    .out_rb_last     (part_rb_last),
    .out_rb_data     (part_rb_data),
    .out_rb_ready    (part_rb_ready)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // The partitions see the core reset two cycles late, through the spine.
  // Their transmit outputs are masked by registers that the core reset
  // clears at once, so no beat leaves once the core domain is in reset. Each
  // lane group has a mask register of its own, so that it stands beside its
  // own ports and no mask net spans the die; the reset synchronizer stays
  // beside core_rst_n. The masks are released in a chain, group 0 a cycle
  // after the reset and group g a cycle after group g-1, which keeps them
  // distinct through synthesis; no partition can transmit that early, since
  // requests wait for the partitions' credits after their own reset.
  logic [3:0] part_tx;
  logic [3:0] tx_enable;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tx_enable <= '0;
    end else begin
      tx_enable <= {tx_enable[2:0], 1'b1};
    end
  end

  assign wgt0_tx = part_tx[0] & tx_enable[0];
  assign wgt1_tx = part_tx[1] & tx_enable[1];
  assign wgt2_tx = part_tx[2] & tx_enable[2];
  assign wgt3_tx = part_tx[3] & tx_enable[3];

  csm_partition u_part0 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[0*PART_CHAINS +: PART_CHAINS]),
    .req_valid   (part_req_valid[0]),
    .req_layer   (part_req_layer),
    .req_subband (part_req_subband),
    .req_credit  (part_req_credit[0]),
    .st_valid    (part_st_valid[0]),
    .st_op       (part_st_op),
    .st_addr     (part_st_addr),
    .st_data     (part_st_data),
    .st_credit   (part_st_credit[0]),
    .rb_valid    (part_rb_valid),
    .rb_last     (part_rb_last),
    .rb_data     (part_rb_data),
    .rb_ready    (part_rb_ready),
    .wgt_tx      (part_tx[0]),
    .wgt_data    (wgt0_data),
    .wgt_credit  (wgt0_credit)
  );

  csm_partition u_part1 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[1*PART_CHAINS +: PART_CHAINS]),
    .req_valid   (part_req_valid[1]),
    .req_layer   (part_req_layer),
    .req_subband (part_req_subband),
    .req_credit  (part_req_credit[1]),
    .st_valid    (part_st_valid[1]),
    .st_op       (part_st_op),
    .st_addr     (part_st_addr),
    .st_data     (part_st_data),
    .st_credit   (part_st_credit[1]),
    .rb_valid    (1'b0),
    .rb_last     (1'b0),
    .rb_data     (64'd0),
    .rb_ready    (unused_rb_ready[1]),
    .wgt_tx      (part_tx[1]),
    .wgt_data    (wgt1_data),
    .wgt_credit  (wgt1_credit)
  );

  csm_partition u_part2 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[2*PART_CHAINS +: PART_CHAINS]),
    .req_valid   (part_req_valid[2]),
    .req_layer   (part_req_layer),
    .req_subband (part_req_subband),
    .req_credit  (part_req_credit[2]),
    .st_valid    (part_st_valid[2]),
    .st_op       (part_st_op),
    .st_addr     (part_st_addr),
    .st_data     (part_st_data),
    .st_credit   (part_st_credit[2]),
    .rb_valid    (1'b0),
    .rb_last     (1'b0),
    .rb_data     (64'd0),
    .rb_ready    (unused_rb_ready[2]),
    .wgt_tx      (part_tx[2]),
    .wgt_data    (wgt2_data),
    .wgt_credit  (wgt2_credit)
  );

  csm_partition u_part3 (
    .core_clk    (core_clock),
    .rst_n       (part_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[3*PART_CHAINS +: PART_CHAINS]),
    .req_valid   (part_req_valid[3]),
    .req_layer   (part_req_layer),
    .req_subband (part_req_subband),
    .req_credit  (part_req_credit[3]),
    .st_valid    (part_st_valid[3]),
    .st_op       (part_st_op),
    .st_addr     (part_st_addr),
    .st_data     (part_st_data),
    .st_credit   (part_st_credit[3]),
    .rb_valid    (1'b0),
    .rb_last     (1'b0),
    .rb_data     (64'd0),
    .rb_ready    (unused_rb_ready[3]),
    .wgt_tx      (part_tx[3]),
    .wgt_data    (wgt3_data),
    .wgt_credit  (wgt3_credit)
  );

  // chains 40 to 47 are stitched through the top's registers in the flow
  assign scan_out[TOP_CHAINS-1:4*PART_CHAINS] = '0;

endmodule
