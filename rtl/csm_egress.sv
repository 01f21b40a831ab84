// ============================================================================
// csm_egress.sv : weight packets, egress credit and readback merge
// ============================================================================

module csm_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  output logic        wgt_tx,
  output logic [63:0] wgt_data,
  input  logic        wgt_credit,

  input  logic        rb_valid,
  input  logic        rb_last,
  input  logic [63:0] rb_data,
  output logic        rb_ready,

  input  logic        vector_start,
  input  logic [4:0]  start_layer,
  input  logic [3:0]  start_subband,
  input  logic        start_not_ready,

  input  logic        position_issue,
  output logic        position_space,
  output logic        pipeline_busy,
  input  logic [23:0] weight_even,
  input  logic [23:0] weight_odd
);

  // positions from issue to the tree output
  localparam int FLIGHT = 5;

  // Position buffer, deep enough that the lanes never wait while credit is
  // high, even when a readback of 6 beats goes out between two packets.
  localparam int DEPTH        = 16;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  localparam logic [4:0] LAST_BEAT = 5'd23;

  typedef enum logic [1:0] {
    IDLE,
    LENGTH,
    PAYLOAD,
    READBACK
  } state_t;

  state_t      state;
  logic        room;
  logic        send;
  logic [63:0] beat;

  // ==========================================================================
  // Positions in flight
  // ==========================================================================

  logic [FLIGHT-1:0] flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[FLIGHT-2:0], position_issue};
    end
  end

  // the last flight stage is the combinational tree output
  assign pipeline_busy = position_issue || (|flight[FLIGHT-2:0]);

  // ==========================================================================
  // Position buffer
  // ==========================================================================

  // Entries alternate between two banks, so that the head and the entry
  // after it always sit in different banks: each read is a mux over half of
  // the entries.
  localparam int BANK_DEPTH = DEPTH / 2;

  logic [47:0]             bank_even [BANK_DEPTH];
  logic [47:0]             bank_odd  [BANK_DEPTH];
  logic [47:0]             even_out;
  logic [47:0]             odd_out;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [COUNT_BITS-1:0]   buffer_count;
  logic [COUNT_BITS-1:0]   outstanding;
  logic [COUNT_BITS-1:0]   outstanding_next;
  logic [1:0]              pops;
  logic [47:0]             head;
  logic [47:0]             next;

  // one clock gate per entry in place of a load enable on every bit
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [47:0] weights;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      (flight[FLIGHT-1] && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      weights <= {weight_odd, weight_even};
    end

    if (entry % 2 == 0) begin : g_even
      assign bank_even[entry/2] = weights;
    end else begin : g_odd
      assign bank_odd[entry/2] = weights;
    end
  end

  function automatic logic [POINTER_BITS-1:0] wrap(input logic [POINTER_BITS-1:0] pointer,
                                                    input logic [1:0]              step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + {{(POINTER_BITS-1){1'b0}}, step};
    return (sum >= (POINTER_BITS+1)'(DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS+1)'(DEPTH))
                                             : POINTER_BITS'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      second_pointer <= POINTER_BITS'(1);
      buffer_count   <= '0;
      outstanding    <= '0;
      position_space <= 1'b1;
    end else begin
      if (flight[FLIGHT-1]) begin
        write_pointer <= wrap(write_pointer, 2'd1);
      end
      read_pointer   <= wrap(read_pointer, pops);
      second_pointer <= wrap(second_pointer, pops);
      buffer_count   <= buffer_count + COUNT_BITS'(flight[FLIGHT-1]) - COUNT_BITS'(pops);
      outstanding    <= outstanding_next;
      position_space <= outstanding_next < COUNT_BITS'(DEPTH);
    end
  end

  // a position is issued only when the buffer has room for every one in flight
  assign outstanding_next = outstanding + COUNT_BITS'(position_issue) - COUNT_BITS'(pops);

  // Of the head and the entry after it, the even one sits at slot
  // second_pointer / 2 and the odd one at slot read_pointer / 2.
  assign even_out = bank_even[second_pointer[POINTER_BITS-1:1]];
  assign odd_out  = bank_odd[read_pointer[POINTER_BITS-1:1]];
  assign head     = read_pointer[0] ? odd_out  : even_out;
  assign next     = read_pointer[0] ? even_out : odd_out;

  // ==========================================================================
  // Packet descriptors
  // ==========================================================================

  // at most two vectors have packets open while the buffer is under 32 deep
  logic [1:0][9:0] descriptor;
  logic            descriptor_write;
  logic            descriptor_read;
  logic [1:0]      descriptor_count;
  logic            descriptor_pop;
  logic [9:0]      descriptor_head;

  always_ff @(posedge clk) begin
    if (vector_start) begin
      descriptor[descriptor_write] <= {start_not_ready, start_subband, start_layer};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= 1'b0;
      descriptor_read  <= 1'b0;
      descriptor_count <= '0;
    end else begin
      if (vector_start) begin
        descriptor_write <= !descriptor_write;
      end
      if (descriptor_pop) begin
        descriptor_read <= !descriptor_read;
      end
      descriptor_count <= descriptor_count + 2'(vector_start) - 2'(descriptor_pop);
    end
  end

  assign descriptor_head = descriptor[descriptor_read];

  // ==========================================================================
  // Readback buffer
  // ==========================================================================

  logic [1:0][64:0] readback;
  logic             readback_write;
  logic             readback_read;
  logic [1:0]       readback_count;
  logic [1:0]       readback_count_next;
  logic             readback_accept;
  logic             readback_pop;
  logic [63:0]      readback_data;
  logic             readback_last;

  assign readback_accept = rb_valid && rb_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_readback
    logic        entry_clk;
    logic [64:0] held;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      (readback_accept && (readback_write == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= {rb_last, rb_data};
    end

    assign readback[entry] = held;
  end

  assign readback_count_next = readback_count + 2'(readback_accept) - 2'(readback_pop);

  // ready is registered, so it also allows for a beat accepted this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_write <= 1'b0;
      readback_read  <= 1'b0;
      readback_count <= '0;
      rb_ready       <= 1'b0;
    end else begin
      if (readback_accept) begin
        readback_write <= !readback_write;
      end
      if (readback_pop) begin
        readback_read <= !readback_read;
      end
      readback_count <= readback_count_next;
      rb_ready       <= readback_count_next < 2'd2;
    end
  end

  assign {readback_last, readback_data} = readback[readback_read];

  // ==========================================================================
  // Beat selection
  // ==========================================================================

  logic [4:0] beat_index;
  logic [1:0] group_phase;
  logic       readback_turn;
  logic       readback_first;
  logic [63:0] header;
  logic [63:0] payload;

  // a readback packet and a weight packet take turns when both wait
  assign readback_first = (readback_count != '0)
                          && ((descriptor_count == '0) || !readback_turn);

  assign header = {csm_pkg::MARKER, csm_pkg::TYPE_WEIGHTS, 3'd0, descriptor_head[4:0],
                   4'd0, descriptor_head[8:5], 7'd0, descriptor_head[9], 32'd0};

  // four positions (eight weights) fill three beats
  always_comb begin
    case (group_phase)
      2'd0:    payload = {next[15:0], head[47:0]};
      2'd1:    payload = {next[31:0], head[47:16]};
      default: payload = {next[47:0], head[47:32]};
    endcase
  end

  always_comb begin
    send           = 1'b0;
    beat           = payload;
    pops           = 2'd0;
    readback_pop   = 1'b0;
    descriptor_pop = 1'b0;
    case (state)
      IDLE: begin
        if (room && readback_first) begin
          send         = 1'b1;
          beat         = readback_data;
          readback_pop = 1'b1;
        end else if (room && (descriptor_count != '0)) begin
          send = 1'b1;
          beat = header;
        end
      end
      LENGTH: begin
        send = room;
        beat = 64'd24;
      end
      PAYLOAD: begin
        if (room && (buffer_count > COUNT_BITS'(1))) begin
          send           = 1'b1;
          pops           = (group_phase == 2'd2) ? 2'd2 : 2'd1;
          descriptor_pop = beat_index == LAST_BEAT;
        end
      end
      default: begin
        if (room && (readback_count != '0)) begin
          send         = 1'b1;
          beat         = readback_data;
          readback_pop = 1'b1;
        end
      end
    endcase
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      beat_index    <= '0;
      group_phase   <= '0;
      readback_turn <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (readback_pop) begin
            readback_turn <= 1'b1;
            if (!readback_last) begin
              state <= READBACK;
            end
          end else if (send) begin
            readback_turn <= 1'b0;
            state         <= LENGTH;
          end
        end
        LENGTH: begin
          if (send) begin
            state       <= PAYLOAD;
            beat_index  <= '0;
            group_phase <= '0;
          end
        end
        PAYLOAD: begin
          if (send) begin
            beat_index  <= beat_index + 1'b1;
            group_phase <= (group_phase == 2'd2) ? 2'd0 : group_phase + 1'b1;
            if (descriptor_pop) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (readback_pop && readback_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  // The beat register samples wgt_credit itself, so a beat leaves only in a
  // cycle after the credit was high. Beats made while it was low wait here.
  logic [1:0][63:0] skid;
  logic             skid_write;
  logic             skid_read;
  logic [1:0]       skid_count;
  logic             skid_push;
  logic             skid_pop;
  logic             deliver;

  assign room      = skid_count < 2'd2;
  assign deliver   = wgt_credit && (send || (skid_count != '0));
  assign skid_pop  = wgt_credit && (skid_count != '0);
  assign skid_push = send && !(wgt_credit && (skid_count == '0));

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic        entry_clk;
    logic [63:0] held;

    csm_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && (skid_write == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= beat;
    end

    assign skid[entry] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_count <= '0;
      wgt_tx     <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      wgt_tx     <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      wgt_data <= (skid_count != '0) ? skid[skid_read] : beat;
    end
  end

endmodule
