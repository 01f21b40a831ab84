// ============================================================================
// csm_ingress.sv : CSI framing, packet checks and pass one
// ============================================================================

module csm_ingress
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  input  logic        csi_valid,
  output logic        csi_ready,
  // bits that no packet format uses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] csi_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]  free,
  output logic        claim,
  output logic        claim_buffer,
  output logic [1:0]  write_enable,
  output logic        write_last,
  output logic [6:0]  write_address,
  output logic [63:0] write_data
);

  // framing states
  localparam logic [1:0] DISCARD = 2'd0;
  localparam logic [1:0] LENGTH  = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;
  localparam logic [1:0] DONE    = 2'd3;

  // write pipeline operations
  localparam logic [1:0] OP_NONE    = 2'd0;
  localparam logic [1:0] OP_PAYLOAD = 2'd1;
  localparam logic [1:0] OP_DESC    = 2'd2;

  // descriptor kinds, the set kinds equal the header types
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [6:0] DESC_ADDRESS = 7'd32;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic       beat;
  logic       is_header;
  logic [3:0] header_type;
  logic [6:0] header_layer;
  logic [3:0] header_subband;
  logic [5:0] length;
  logic       header_is_set;

  assign beat           = csi_valid & csi_ready;
  assign is_header      = csi_data[63:60] == MARKER;
  assign header_type    = csi_data[59:56];
  assign header_layer   = csi_data[54:48];
  assign header_subband = csi_data[43:40];
  assign length         = csi_data[5:0];
  assign header_is_set  = header_type == TYPE_SET;

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic [1:0] state;
  logic       current;
  logic [1:0] packet_kind;
  logic [6:0] packet_layer;
  logic [3:0] packet_subband;
  logic [5:0] packet_count;
  logic [5:0] remaining;
  logic [5:0] index;

  logic header_good;
  logic truncated;
  logic truncated_set;
  logic bad_header;
  logic bad_set_header;
  logic length_beat;
  logic length_bad;
  logic set_empty;
  logic payload_beat;
  logic packet_end;
  logic surplus;
  logic marker_event;
  logic packet_is_set;

  assign packet_is_set = packet_kind == TYPE_SET[1:0];

  assign header_good    = is_header & (header_type == TYPE_SET | header_type == TYPE_CFG_WRITE | header_type == TYPE_CFG_READ)
                        & (!header_is_set | header_subband < 4'(SUBBANDS));
  assign truncated      = beat & is_header & (state == LENGTH | state == PAYLOAD);
  assign truncated_set  = truncated & packet_is_set;
  assign bad_header     = beat & is_header & !header_good;
  assign bad_set_header = bad_header & header_is_set;

  assign length_beat  = beat & !is_header & state == LENGTH;
  assign length_bad   = length_beat & (length > 6'(MAX_CANDS) | (!packet_is_set & length == 6'd0));
  assign set_empty    = length_beat & packet_is_set & length == 6'd0;
  assign payload_beat = beat & !is_header & state == PAYLOAD;
  assign packet_end   = set_empty | (payload_beat & remaining == 6'd1);
  assign surplus      = beat & !is_header & state == DONE;

  assign marker_event = truncated | bad_header | length_bad | surplus;

  logic [1:0] state_next;
  logic       current_next;

  always_comb begin
    state_next = state;
    if (beat) begin
      if (is_header) begin
        state_next = header_good ? LENGTH : DISCARD;
      end else begin
        case (state)
          LENGTH: begin
            if (length_bad) begin
              state_next = DISCARD;
            end else if (set_empty) begin
              state_next = DONE;
            end else begin
              state_next = PAYLOAD;
            end
          end
          PAYLOAD: begin
            if (remaining == 6'd1) begin
              state_next = DONE;
            end
          end
          default: begin
            state_next = DISCARD;
          end
        endcase
      end
    end
  end

  assign claim        = packet_end | marker_event;
  assign claim_buffer = current;
  assign current_next = current ^ claim;

  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      ready <= free[current_next];
    end
  end

  // A csi reset stops the framing alone. Claims and writes already begun
  // go on, so that drops and packets taken before it still reach the core
  // side.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      current <= 1'b0;
    end else begin
      current <= current_next;
    end
  end

  // The reset asserts without a clock edge, so it also masks the ready
  // register. No beat is then taken in the cycle in which a reset begins.
  assign csi_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (beat & header_good) begin
      packet_kind    <= header_type[1:0];
      packet_layer   <= header_layer;
      packet_subband <= header_subband;
    end
    if (length_beat) begin
      packet_count <= length;
      remaining    <= length;
      index        <= 6'd0;
    end
    if (payload_beat) begin
      remaining <= remaining - 6'd1;
      index     <= index + 6'd1;
    end
  end

  // ==========================================================================
  // Descriptor and marker fields
  // ==========================================================================

  // [1:0] kind, [7:2] count, [14:8] layer, [18:15] subband, [20:19] drops,
  // [21] first abort, [28:22] its layer, [29] second abort, [36:30] its layer
  logic [36:0] desc_fields;
  logic [36:0] marker_fields;
  logic [1:0]  drops;
  logic        first_abort;
  logic [6:0]  first_abort_layer;

  assign desc_fields = {18'd0, packet_subband, packet_layer, (set_empty ? 6'd0 : packet_count), packet_kind};

  assign drops             = {truncated & bad_header, !(truncated & bad_header)};
  assign first_abort       = truncated_set | (length_bad & packet_is_set) | (surplus & packet_is_set);
  assign first_abort_layer = packet_layer;

  assign marker_fields = {header_layer, bad_set_header, first_abort_layer, first_abort, drops, 4'd0, 7'd0, 6'd0, KIND_MARKER};

  // ==========================================================================
  // Write pipeline slot
  // ==========================================================================

  // The descriptor follows its last payload by one slot, so that the
  // maximum includes the last power. A marker that meets a waiting
  // descriptor waits one slot; both buffers are then claimed, so no third
  // operation can follow.
  logic        desc_pending;
  logic        desc_buffer;
  logic [36:0] desc_saved;
  logic        marker_pending;
  logic        marker_buffer;
  logic [36:0] marker_saved;

  logic [1:0]  slot_op;
  logic        slot_buffer;
  logic [39:0] slot_data;

  always_comb begin
    slot_op     = OP_NONE;
    slot_buffer = current;
    slot_data   = {6'd0, csi_data[44], csi_data[40:32], csi_data[27:16], csi_data[11:0]};
    if (payload_beat) begin
      slot_op = OP_PAYLOAD;
      if (!packet_is_set) begin
        slot_data = csi_data[39:0];
      end
    end else if (desc_pending) begin
      slot_op     = OP_DESC;
      slot_buffer = desc_buffer;
      slot_data   = {3'd0, desc_saved};
    end else if (marker_pending) begin
      slot_op     = OP_DESC;
      slot_buffer = marker_buffer;
      slot_data   = {3'd0, marker_saved};
    end else if (marker_event) begin
      slot_op   = OP_DESC;
      slot_data = {3'd0, marker_fields};
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      desc_pending   <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      desc_pending   <= packet_end;
      marker_pending <= marker_event & (desc_pending | marker_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      desc_buffer <= current;
      desc_saved  <= desc_fields;
    end
    if (marker_event) begin
      marker_buffer <= current;
      marker_saved  <= marker_fields;
    end
  end

  // ==========================================================================
  // Pass one: power and running maximum
  // ==========================================================================

  logic [1:0]  stage1_op;
  logic        stage1_buffer;
  logic [5:0]  stage1_address;
  logic        stage1_first;
  logic        stage1_set;
  logic [39:0] stage1_data;

  logic [1:0]  stage2_op;
  logic        stage2_buffer;
  logic [5:0]  stage2_address;
  logic        stage2_first;
  logic        stage2_set;
  logic [39:0] stage2_data;
  logic [22:0] stage2_i_square;
  logic [22:0] stage2_q_square;

  logic [23:0] maximum;
  logic [23:0] power;
  logic        pipe_clk;
  logic        pipe_active;

  assign pipe_active = slot_op != OP_NONE | stage1_op != OP_NONE | stage2_op != OP_NONE;

  csm_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      stage1_op    <= OP_NONE;
      stage2_op    <= OP_NONE;
      write_enable <= 2'b00;
      write_last   <= 1'b0;
    end else begin
      stage1_op    <= slot_op;
      stage2_op    <= stage1_op;
      write_enable <= {stage2_op != OP_NONE & stage2_buffer, stage2_op != OP_NONE & !stage2_buffer};
      write_last   <= stage2_op == OP_DESC;
    end
  end

  logic signed [11:0] stage1_i;
  logic signed [11:0] stage1_q;

  assign stage1_i = stage1_data[23:12];
  assign stage1_q = stage1_data[11:0];
  assign power    = {1'b0, stage2_i_square} + {1'b0, stage2_q_square};

  always_ff @(posedge pipe_clk) begin
    stage1_buffer   <= slot_buffer;
    stage1_address  <= index;
    stage1_first    <= index == 6'd0;
    stage1_set      <= packet_is_set;
    stage1_data     <= slot_data;

    stage2_buffer   <= stage1_buffer;
    stage2_address  <= stage1_address;
    stage2_first    <= stage1_first;
    stage2_set      <= stage1_set;
    stage2_data     <= stage1_data;
    stage2_i_square <= 23'(stage1_i * stage1_i);
    stage2_q_square <= 23'(stage1_q * stage1_q);

    if (stage2_op == OP_PAYLOAD & stage2_set & (stage2_first | power > maximum)) begin
      maximum <= power;
    end

    write_address <= stage2_op == OP_DESC ? DESC_ADDRESS : {1'b0, stage2_address};
    if (stage2_op == OP_DESC) begin
      write_data <= {maximum, 3'd0, stage2_data[36:0]};
    end else if (stage2_set) begin
      write_data <= {6'd0, power, stage2_data[33:0]};
    end else begin
      write_data <= {24'd0, stage2_data};
    end
  end

endmodule
