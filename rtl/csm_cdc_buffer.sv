// ============================================================================
// csm_cdc_buffer.sv : ping-pong crossing buffers and ownership toggles
// ============================================================================

module csm_cdc_buffer (
  input  logic        scan_en,

  // csi side
  input  logic        csi_clk,
  input  logic        csi_rst_n,
  output logic        csi_side_rst_n,
  output logic        csi_link_rst_n,
  output logic [1:0]  csi_free,
  input  logic        csi_claim,
  input  logic        csi_claim_buffer,
  input  logic [1:0]  csi_write_enable,
  input  logic        csi_write_last,
  input  logic [6:0]  csi_write_address,
  input  logic [63:0] csi_write_data,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_side_rst_n,
  output logic        core_epoch,
  output logic [1:0]  core_stale,
  output logic [1:0]  core_full,
  input  logic        core_release,
  input  logic        core_release_buffer,
  input  logic [1:0]  core_read_enable,
  input  logic [6:0]  core_read_address,
  output logic [63:0] core_read_data
);

  // ==========================================================================
  // Reset crossing
  // ==========================================================================

  logic core_rst_n_at_csi;

  csm_sync u_sync_core_reset (
    .clk (csi_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_at_csi)
  );

  // A csi reset stops the framing alone. The toggles, the ingress's write
  // pipeline and the core side run on, so that drops and configuration
  // packets already taken still cross.
  logic       csi_hold_n;
  logic [1:0] csi_hold_count;
  logic [1:0] link_hold_count;
  logic [1:0] core_hold_count;

  assign csi_hold_n = csi_rst_n & core_rst_n_at_csi;

  // Each side stays empty for three more cycles after the core reset has
  // ended there, so the toggles of the other side have settled in their
  // synchronizers before a comparison is used.
  always_ff @(posedge csi_clk) begin
    if (!csi_hold_n) begin
      csi_hold_count <= 2'd0;
    end else if (csi_hold_count != 2'd3) begin
      csi_hold_count <= csi_hold_count + 2'd1;
    end
  end

  always_ff @(posedge csi_clk) begin
    if (!core_rst_n_at_csi) begin
      link_hold_count <= 2'd0;
    end else if (link_hold_count != 2'd3) begin
      link_hold_count <= link_hold_count + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_hold_count <= 2'd0;
    end else if (core_hold_count != 2'd3) begin
      core_hold_count <= core_hold_count + 2'd1;
    end
  end

  assign csi_side_rst_n  = csi_hold_n & (csi_hold_count == 2'd3);
  assign csi_link_rst_n  = core_rst_n_at_csi & (link_hold_count == 2'd3);
  assign core_side_rst_n = core_rst_n & (core_hold_count == 2'd3);

  // ==========================================================================
  // Ownership toggles
  // ==========================================================================

  // claim flips when the ingress closes a packet, fill when its last word
  // is written, drain when the core side has read the buffer
  logic [1:0] claim_toggle;
  logic [1:0] fill_toggle;
  logic [1:0] drain_toggle;
  logic [1:0] fill_at_core;
  logic [1:0] drain_at_csi;

  always_ff @(posedge csi_clk) begin
    if (!csi_link_rst_n) begin
      claim_toggle <= 2'b00;
      fill_toggle  <= 2'b00;
    end else begin
      if (csi_claim) begin
        claim_toggle[csi_claim_buffer] <= ~claim_toggle[csi_claim_buffer];
      end
      if (csi_write_last) begin
        fill_toggle <= fill_toggle ^ csi_write_enable;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      drain_toggle <= 2'b00;
    end else if (core_release) begin
      drain_toggle[core_release_buffer] <= ~drain_toggle[core_release_buffer];
    end
  end

  csm_sync u_sync_fill0 (
    .clk (core_clk),
    .d   (fill_toggle[0]),
    .q   (fill_at_core[0])
  );

  csm_sync u_sync_fill1 (
    .clk (core_clk),
    .d   (fill_toggle[1]),
    .q   (fill_at_core[1])
  );

  csm_sync u_sync_drain0 (
    .clk (csi_clk),
    .d   (drain_toggle[0]),
    .q   (drain_at_csi[0])
  );

  csm_sync u_sync_drain1 (
    .clk (csi_clk),
    .d   (drain_toggle[1]),
    .q   (drain_at_csi[1])
  );

  assign csi_free  = ~(claim_toggle ^ drain_at_csi);
  assign core_full = (fill_at_core ^ drain_toggle) & {2{core_side_rst_n}};

  // ==========================================================================
  // Reset epoch and stale buffers
  // ==========================================================================

  // A buffer that is claimed as a csi reset begins is marked stale until
  // its next claim, so the core side discards the sets and unbegun
  // configuration packets taken before the reset but still applies their
  // drops. The epoch turns over two cycles later, so the core side always
  // sees the stale marks before the new epoch.
  logic       csi_in_reset;
  logic       csi_entry;
  logic [1:0] csi_entry_delay;
  logic       csi_epoch;
  logic [1:0] csi_stale;

  assign csi_entry = !csi_side_rst_n & !csi_in_reset;

  always_ff @(posedge csi_clk) begin
    if (!csi_link_rst_n) begin
      csi_in_reset    <= 1'b1;
      csi_entry_delay <= 2'b00;
      csi_epoch       <= 1'b0;
      csi_stale       <= 2'b00;
    end else begin
      csi_in_reset    <= !csi_side_rst_n;
      csi_entry_delay <= {csi_entry_delay[0], csi_entry};
      if (csi_entry_delay[1]) begin
        csi_epoch <= !csi_epoch;
      end
      if (csi_entry) begin
        csi_stale <= csi_stale | ~csi_free;
      end else if (csi_claim) begin
        csi_stale[csi_claim_buffer] <= 1'b0;
      end
    end
  end

  csm_sync u_sync_epoch (
    .clk (core_clk),
    .d   (csi_epoch),
    .q   (core_epoch)
  );

  csm_sync u_sync_stale0 (
    .clk (core_clk),
    .d   (csi_stale[0]),
    .q   (core_stale[0])
  );

  csm_sync u_sync_stale1 (
    .clk (core_clk),
    .d   (csi_stale[1]),
    .q   (core_stale[1])
  );

  // ==========================================================================
  // Buffers
  // ==========================================================================

  logic [63:0] macro_data0;
  logic [63:0] macro_data1;

  csm_ram_2c_128x64 u_buffer0 (
    .write_clk     (csi_clk),
    .write_enable  (csi_write_enable[0]),
    .write_address (csi_write_address),
    .write_data    (csi_write_data),
    .read_clk      (core_clk),
    .read_enable   (core_read_enable[0]),
    .read_address  (core_read_address),
    .read_data     (macro_data0)
  );

  csm_ram_2c_128x64 u_buffer1 (
    .write_clk     (csi_clk),
    .write_enable  (csi_write_enable[1]),
    .write_address (csi_write_address),
    .write_data    (csi_write_data),
    .read_clk      (core_clk),
    .read_enable   (core_read_enable[1]),
    .read_address  (core_read_address),
    .read_data     (macro_data1)
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic read_pending;
  logic read_buffer_q;
  logic data_clk;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= |core_read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    read_buffer_q <= core_read_enable[1];
  end

  csm_clock_gate u_gate_read_data (
    .clk         (core_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    core_read_data <= read_buffer_q ? macro_data1 : macro_data0;
  end

endmodule
