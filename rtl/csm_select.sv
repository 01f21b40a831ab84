// ============================================================================
// csm_select.sv : pass two and insertion sorter
// ============================================================================

module csm_select
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        side_rst_n,
  input  logic        scan_en,

  // crossing buffers
  input  logic [1:0]  full,
  input  logic [1:0]  stale,
  input  logic        epoch,
  output logic        release_set,
  output logic        release_buffer,
  output logic [1:0]  read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,

  // configuration
  input  logic [3:0]  range,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic        cfg_head,
  output logic        cfg_last,
  output logic [5:0]  cfg_count,
  output logic [7:0]  cfg_address,
  output logic [31:0] cfg_data,
  input  logic        cfg_ready,
  output logic [1:0]  drop_add,
  output logic        set_selected,

  // tokens to the conversion
  input  logic        advance,
  output logic        token_valid,
  output logic [1:0]  token_kind,
  output logic [11:0] token_i,
  output logic [11:0] token_q,
  output logic [33:0] token_side
);

  localparam logic [1:0] TOKEN_HEAD  = 2'd0;
  localparam logic [1:0] TOKEN_ENTRY = 2'd1;
  localparam logic [1:0] TOKEN_CLEAR = 2'd2;

  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [6:0] DESC_ADDRESS = 7'd32;

  // reader states
  localparam logic [3:0] R_IDLE     = 4'd0;
  localparam logic [3:0] R_DESC     = 4'd1;
  localparam logic [3:0] R_SET      = 4'd2;
  localparam logic [3:0] R_FINISH   = 4'd3;
  localparam logic [3:0] R_TRANSFER = 4'd4;
  localparam logic [3:0] R_CLEAR    = 4'd5;
  localparam logic [3:0] R_CFG_HEAD = 4'd6;
  localparam logic [3:0] R_CFG_ITEM = 4'd7;

  localparam int ITEM_DEPTH = 5;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic [3:0] state;
  logic       buffer;
  logic       issue;
  logic [5:0] issue_index;
  logic [6:0] issue_address;

  logic       tag1_valid;
  logic       tag1_desc;
  logic [5:0] tag1_index;
  logic       tag2_valid;
  logic       tag2_desc;
  logic [5:0] tag2_index;
  logic       tag3_valid;
  logic       tag3_desc;
  logic [5:0] tag3_index;

  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      read_enable <= 2'b00;
      tag1_valid  <= 1'b0;
      tag2_valid  <= 1'b0;
      tag3_valid  <= 1'b0;
    end else begin
      read_enable <= {issue & buffer, issue & !buffer};
      tag1_valid  <= issue;
      tag2_valid  <= tag1_valid;
      tag3_valid  <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= issue_address;
    tag1_desc    <= issue_address == DESC_ADDRESS;
    tag1_index   <= issue_address[5:0];
    tag2_desc    <= tag1_desc;
    tag2_index   <= tag1_index;
    tag3_desc    <= tag2_desc;
    tag3_index   <= tag2_index;
  end

  // ==========================================================================
  // Descriptor decode
  // ==========================================================================

  logic        desc_arrived;
  logic [1:0]  desc_kind;
  logic [5:0]  desc_count;
  logic [6:0]  desc_layer;
  logic [3:0]  desc_subband;
  logic [1:0]  desc_drops;
  logic        desc_first_abort;
  logic [6:0]  desc_first_layer;
  logic        desc_second_abort;
  logic [6:0]  desc_second_layer;
  logic [23:0] desc_maximum;

  assign desc_arrived      = tag3_valid & tag3_desc & state == R_DESC;
  assign desc_kind         = read_data[1:0];
  assign desc_count        = read_data[7:2];
  assign desc_layer        = read_data[14:8];
  assign desc_subband      = read_data[18:15];
  assign desc_drops        = read_data[20:19];
  assign desc_first_abort  = read_data[21];
  assign desc_first_layer  = read_data[28:22];
  assign desc_second_abort = read_data[29];
  assign desc_second_layer = read_data[36:30];
  assign desc_maximum      = read_data[63:40];

  // report order
  logic       report_active;
  logic [6:0] report_layer;
  logic [3:0] report_next;
  logic [6:0] report_used;

  logic desc_set;
  logic order_new;
  logic order_next;
  logic order_break;
  logic marker_abort;

  // a stale buffer was claimed before a csi reset: only its drops stand
  logic desc_live;
  logic desc_marker;
  logic desc_config;
  logic epoch_seen;
  logic epoch_turned;

  assign desc_live    = !stale[buffer];
  assign desc_marker  = desc_arrived & desc_kind == KIND_MARKER;
  assign desc_config  = desc_arrived & desc_live & (desc_kind == TYPE_CFG_WRITE[1:0] | desc_kind == TYPE_CFG_READ[1:0]);
  assign desc_set     = desc_arrived & desc_live & desc_kind == TYPE_SET[1:0];
  assign epoch_turned = epoch != epoch_seen;
  assign order_new    = desc_set & desc_subband == 4'd0;
  assign order_next   = desc_set & report_active & desc_layer == report_layer & desc_subband == report_next;
  assign order_break  = desc_set & !order_new & !order_next;
  assign marker_abort = desc_marker & (desc_first_abort | desc_second_abort);

  // ==========================================================================
  // Reader
  // ==========================================================================

  logic [5:0]  set_count;
  logic        set_new;
  logic [6:0]  set_layer;
  logic [3:0]  set_subband;
  logic [4:0]  set_kept;
  logic        clear_first;
  logic [6:0]  clear_first_layer;
  logic        clear_second;
  logic [6:0]  clear_second_layer;
  logic [5:0]  cfg_index;
  logic        cfg_is_write;

  logic        candidate;
  logic        last_candidate;
  logic        divider_done;
  logic [6:0]  share;
  logic [5:0]  in_range;
  logic [5:0]  kept_limit;
  logic        result_free;
  logic        transfer;
  logic        transfer_clear;
  logic        abandon;
  logic        item_room;
  logic        item_pop;
  logic        item_push;
  logic [2:0]  item_count;
  logic [3:0]  state_next;

  assign kept_limit     = in_range > 6'(KEPT) ? 6'(KEPT) : in_range;
  assign candidate      = tag3_valid & !tag3_desc & state == R_SET & tag3_index < set_count;
  assign last_candidate = candidate & tag3_index == set_count - 6'd1;

  // A csi reset abandons the set in selection: its buffer turns stale while
  // the set is read, or the epoch turns before its result is taken.
  assign abandon = epoch_turned | (state == R_SET & stale[buffer]);

  always_comb begin
    state_next     = state;
    issue          = 1'b0;
    issue_address  = {1'b0, issue_index};
    release_set    = 1'b0;
    transfer       = 1'b0;
    transfer_clear = 1'b0;
    cfg_valid      = 1'b0;
    item_pop       = 1'b0;
    case (state)
      R_IDLE: begin
        if (full[buffer]) begin
          issue         = 1'b1;
          issue_address = DESC_ADDRESS;
          state_next    = R_DESC;
        end
      end
      R_DESC: begin
        // two candidate reads go out before the descriptor is known
        if (desc_arrived) begin
          if (desc_set & !order_break) begin
            issue      = issue_index < desc_count;
            state_next = desc_count == 6'd0 ? R_FINISH : R_SET;
            if (desc_count == 6'd0) begin
              release_set = 1'b1;
            end
          end else if (desc_config) begin
            issue      = issue_index < desc_count;
            state_next = desc_kind == TYPE_CFG_READ[1:0] ? R_CFG_HEAD : R_CFG_ITEM;
          end else begin
            release_set = 1'b1;
            state_next  = (order_break | marker_abort) ? R_CLEAR : R_IDLE;
          end
        end else begin
          issue = issue_index < 6'd2;
        end
      end
      R_SET: begin
        if (abandon) begin
          release_set = 1'b1;
          state_next  = R_IDLE;
        end else begin
          issue = issue_index < set_count;
          if (last_candidate) begin
            release_set = 1'b1;
            state_next  = R_FINISH;
          end
        end
      end
      R_FINISH: begin
        if (abandon) begin
          state_next = R_IDLE;
        end else if (divider_done) begin
          state_next = R_TRANSFER;
        end
      end
      R_TRANSFER: begin
        if (abandon) begin
          state_next = R_IDLE;
        end else if (result_free) begin
          transfer   = 1'b1;
          state_next = R_IDLE;
        end
      end
      R_CLEAR: begin
        if (result_free) begin
          transfer_clear = 1'b1;
          state_next     = R_IDLE;
        end
      end
      R_CFG_HEAD: begin
        issue     = issue_index < set_count & item_room;
        cfg_valid = 1'b1;
        if (cfg_ready) begin
          state_next = R_CFG_ITEM;
        end
      end
      R_CFG_ITEM: begin
        issue     = issue_index < set_count & item_room;
        cfg_valid = item_count != 3'd0;
        item_pop  = cfg_valid & cfg_ready;
        if (item_pop & cfg_last) begin
          release_set = 1'b1;
          state_next  = R_IDLE;
        end
      end
      default: begin
        state_next = R_IDLE;
      end
    endcase
  end

  assign release_buffer = buffer;
  assign set_selected   = transfer;

  always_ff @(posedge clk) begin
    epoch_seen <= epoch;
  end

  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      state         <= R_IDLE;
      buffer        <= 1'b0;
      issue_index   <= 6'd0;
      report_active <= 1'b0;
      drop_add      <= 2'd0;
    end else begin
      state    <= state_next;
      drop_add <= 2'd0;
      if (release_set) begin
        buffer <= ~buffer;
      end
      if (state == R_IDLE) begin
        issue_index <= 6'd0;
      end else if (issue) begin
        issue_index <= issue_index + 6'd1;
      end
      if (order_break | marker_abort | epoch_turned) begin
        report_active <= 1'b0;
      end
      if (order_break) begin
        drop_add <= 2'd1;
      end
      if (desc_marker) begin
        drop_add <= desc_drops;
      end
      if (transfer) begin
        report_active <= set_subband != 4'd12;
        report_layer  <= set_layer;
        report_next   <= set_subband + 4'd1;
        report_used   <= (set_new ? 7'd0 : report_used) + {2'd0, set_kept};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_arrived) begin
      set_count          <= desc_count;
      set_new            <= order_new;
      set_layer          <= desc_layer;
      set_subband        <= desc_subband;
      cfg_index          <= 6'd0;
      cfg_is_write       <= desc_kind == TYPE_CFG_WRITE[1:0];
      clear_first        <= order_break | desc_first_abort;
      clear_first_layer  <= order_break ? desc_layer : desc_first_layer;
      clear_second       <= !order_break & desc_second_abort;
      clear_second_layer <= desc_second_layer;
    end
    if (item_pop) begin
      cfg_index <= cfg_index + 6'd1;
    end
    if (state == R_FINISH) begin
      set_kept <= share < {1'b0, kept_limit} ? share[4:0] : kept_limit[4:0];
    end
  end

  // ==========================================================================
  // Configuration items
  // ==========================================================================

  // Items are read ahead into a queue deep enough for the read latency, so
  // that a packet's items reach the registers one a cycle.
  logic [39:0] item_data [ITEM_DEPTH];
  logic [2:0]  item_write;
  logic [2:0]  item_read;
  logic [3:0]  item_flight;
  logic        cfg_state;

  assign cfg_state   = state == R_CFG_HEAD | state == R_CFG_ITEM;
  assign item_push   = tag3_valid & !tag3_desc & cfg_state & tag3_index < set_count;
  assign item_flight = 4'(tag1_valid) + 4'(tag2_valid) + 4'(tag3_valid);
  assign item_room   = {1'b0, item_count} + item_flight < 4'(ITEM_DEPTH);

  function automatic logic [2:0] item_next(input logic [2:0] pointer);
    return pointer == 3'(ITEM_DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      item_write <= 3'd0;
      item_read  <= 3'd0;
      item_count <= 3'd0;
    end else begin
      if (item_push) begin
        item_write <= item_next(item_write);
      end
      if (item_pop) begin
        item_read <= item_next(item_read);
      end
      item_count <= item_count + 3'(item_push) - 3'(item_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (item_push) begin
      item_data[item_write] <= read_data[39:0];
    end
  end

  assign cfg_write   = cfg_is_write;
  assign cfg_head    = state == R_CFG_HEAD;
  assign cfg_last    = cfg_index == set_count - 6'd1;
  assign cfg_count   = set_count;
  assign cfg_address = item_data[item_read][39:32];
  assign cfg_data    = item_data[item_read][31:0];

  // ==========================================================================
  // Share of the report
  // ==========================================================================

  // floor((96 - used) / (13 - s)) by restoring division, one bit a cycle
  logic [6:0] divider_remainder;
  logic [6:0] divider_quotient;
  logic [3:0] divider_divisor;
  logic [2:0] divider_step;
  logic       divider_busy;
  logic [7:0] divider_trial;

  assign divider_trial = {divider_remainder, divider_quotient[6]} - {4'd0, divider_divisor};
  assign divider_done  = !divider_busy;
  assign share         = divider_quotient;

  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      divider_busy <= 1'b0;
    end else if (desc_set & !order_break) begin
      divider_busy <= 1'b1;
    end else if (divider_step == 3'd6) begin
      divider_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_set) begin
      divider_remainder <= 7'd0;
      divider_quotient  <= order_new ? 7'(REPORT_CAP) : 7'(REPORT_CAP) - report_used;
      divider_divisor   <= 4'(SUBBANDS) - desc_subband;
      divider_step      <= 3'd0;
    end else if (divider_busy) begin
      divider_step <= divider_step + 3'd1;
      if (!divider_trial[7]) begin
        divider_remainder <= divider_trial[6:0];
        divider_quotient  <= {divider_quotient[5:0], 1'b1};
      end else begin
        divider_remainder <= {divider_remainder[5:0], divider_quotient[6]};
        divider_quotient  <= {divider_quotient[5:0], 1'b0};
      end
    end
  end

  // ==========================================================================
  // Range test
  // ==========================================================================

  logic [23:0] threshold;
  logic [24:0] rounded_maximum;
  logic [23:0] power;
  logic [33:0] payload;
  logic        power_in_range;

  // P * 2^R >= Pmax holds exactly when P >= ceil(Pmax / 2^R)
  assign rounded_maximum = {1'b0, desc_maximum} + {9'd0, 16'((17'd1 << range) - 17'd1)};
  assign power           = read_data[57:34];
  assign payload         = read_data[33:0];
  assign power_in_range  = power >= threshold;

  always_ff @(posedge clk) begin
    if (desc_arrived) begin
      threshold <= 24'(rounded_maximum >> range);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_arrived) begin
      in_range <= 6'd0;
    end else if (candidate & power_in_range) begin
      in_range <= in_range + 6'd1;
    end
  end

  // ==========================================================================
  // Insertion sorter
  // ==========================================================================

  // Slots hold falling power. A new candidate goes below every slot of equal
  // or higher power, so equal powers keep their arrival order.
  logic              insert;
  logic [KEPT-1:0]   slot_valid;
  logic [KEPT-1:0]   ahead;
  logic [23:0]       slot_power [KEPT];
  logic [33:0]       slot_data  [KEPT];

  assign insert = candidate & power_in_range;

  for (genvar slot = 0; slot < KEPT; slot++) begin : g_slot
    logic        slot_clk;
    logic        slot_enable;
    logic [23:0] power_q;
    logic [33:0] data_q;

    assign slot_power[slot] = power_q;
    assign slot_data[slot]  = data_q;

    assign ahead[slot]  = slot_valid[slot] & slot_power[slot] >= power;
    assign slot_enable  = insert & !ahead[slot];

    csm_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    if (slot == 0) begin : g_first
      always_ff @(posedge slot_clk) begin
        power_q <= power;
        data_q  <= payload;
      end

      always_ff @(posedge clk) begin
        if (!side_rst_n | desc_arrived) begin
          slot_valid[slot] <= 1'b0;
        end else if (slot_enable) begin
          slot_valid[slot] <= 1'b1;
        end
      end
    end else begin : g_other
      // the first slot behind the new candidate takes it, later slots shift down
      always_ff @(posedge slot_clk) begin
        if (ahead[slot-1]) begin
          power_q <= power;
          data_q  <= payload;
        end else begin
          power_q <= slot_power[slot-1];
          data_q  <= slot_data[slot-1];
        end
      end

      always_ff @(posedge clk) begin
        if (!side_rst_n | desc_arrived) begin
          slot_valid[slot] <= 1'b0;
        end else if (slot_enable) begin
          slot_valid[slot] <= ahead[slot-1] | slot_valid[slot-1];
        end
      end
    end
  end

  // ==========================================================================
  // Result, double-buffered against the sorter
  // ==========================================================================

  logic        result_valid;
  logic        result_is_set;
  logic        result_head_sent;
  logic [4:0]  result_remaining;
  logic        result_new;
  logic [4:0]  result_kept;
  logic [6:0]  result_layer;
  logic [3:0]  result_subband;
  logic        result_second;
  logic [6:0]  result_second_layer;
  logic [23:0] result_power [KEPT];
  logic [33:0] result_data  [KEPT];

  logic emit;
  logic emit_entry;
  logic result_clk;

  assign result_free = !result_valid;
  assign emit        = advance & result_valid;
  assign emit_entry  = emit & result_is_set & result_head_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid     <= 1'b0;
      result_head_sent <= 1'b0;
      result_second    <= 1'b0;
    end else if (transfer | transfer_clear) begin
      result_valid     <= 1'b1;
      result_head_sent <= 1'b0;
      result_second    <= transfer_clear & clear_first & clear_second;
    end else if (emit) begin
      if (result_is_set) begin
        result_head_sent <= 1'b1;
        if (result_head_sent ? result_remaining == 5'd1 : result_kept == 5'd0) begin
          result_valid <= 1'b0;
        end
      end else begin
        result_second <= 1'b0;
        if (!result_second) begin
          result_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer | transfer_clear) begin
      result_is_set       <= transfer;
      result_new          <= set_new;
      result_kept         <= set_kept;
      result_remaining    <= set_kept;
      result_layer        <= transfer ? set_layer : (clear_first ? clear_first_layer : clear_second_layer);
      result_subband      <= set_subband;
      result_second_layer <= clear_second_layer;
    end else if (emit_entry) begin
      result_remaining <= result_remaining - 5'd1;
    end else if (emit & !result_is_set) begin
      result_layer <= result_second_layer;
    end
  end

  csm_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (transfer | emit_entry),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar slot = 0; slot < KEPT; slot++) begin : g_result
    if (slot < KEPT - 1) begin : g_shift
      always_ff @(posedge result_clk) begin
        if (transfer) begin
          result_power[slot] <= slot_power[slot];
          result_data[slot]  <= slot_data[slot];
        end else begin
          result_power[slot] <= result_power[slot+1];
          result_data[slot]  <= result_data[slot+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge result_clk) begin
        result_power[slot] <= slot_power[slot];
        result_data[slot]  <= slot_data[slot];
      end
    end
  end

  // ==========================================================================
  // Token register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else if (advance) begin
      token_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (!result_is_set) begin
        token_kind <= TOKEN_CLEAR;
        token_side <= {27'd0, result_layer};
      end else if (!result_head_sent) begin
        token_kind <= TOKEN_HEAD;
        token_side <= {17'd0, result_new, result_kept, result_subband, result_layer};
      end else begin
        token_kind <= TOKEN_ENTRY;
        token_side <= {result_power[0], result_data[0][33:24]};
      end
      token_i <= result_data[0][23:12];
      token_q <= result_data[0][11:0];
    end
  end

endmodule
