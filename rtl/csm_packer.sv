// ============================================================================
// csm_packer.sv : entry packing, directory words and report stores
// ============================================================================

module csm_packer
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // tokens from the conversion
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [19:0] in_payload,
  output logic        advance,

  // store operations
  output logic        op_valid,
  output logic [1:0]  op_partition,
  output logic [1:0]  op_code,
  output logic [9:0]  op_address,
  output logic [63:0] op_data,
  input  logic        op_ready
);

  localparam logic [1:0] TOKEN_HEAD  = 2'd0;
  localparam logic [1:0] TOKEN_ENTRY = 2'd1;

  localparam logic [1:0] P_TOKENS = 2'd0;
  localparam logic [1:0] P_WORD   = 2'd1;
  localparam logic [1:0] P_DIR    = 2'd2;
  localparam logic [1:0] P_READY  = 2'd3;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // The conversion pipeline moves on a registered advance, so one token can
  // still arrive after the queue stops it. Two entries cover that.
  logic        queue_valid [2];
  logic [1:0]  queue_kind  [2];
  logic [19:0] queue_data  [2];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        push;
  logic        pop;

  assign push = advance & in_valid;

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count    <= 2'd0;
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      advance        <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      advance     <= queue_count_next != 2'd2;
      if (pop) begin
        queue_valid[0] <= queue_valid[1] | push & queue_valid[0];
        queue_valid[1] <= push & queue_valid[1];
      end else if (push) begin
        queue_valid[0] <= 1'b1;
        queue_valid[1] <= queue_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (queue_valid[1]) begin
        queue_kind[0] <= queue_kind[1];
        queue_data[0] <= queue_data[1];
      end else begin
        queue_kind[0] <= in_kind;
        queue_data[0] <= in_payload;
      end
      queue_kind[1] <= in_kind;
      queue_data[1] <= in_payload;
    end else if (push) begin
      if (queue_valid[0]) begin
        queue_kind[1] <= in_kind;
        queue_data[1] <= in_payload;
      end else begin
        queue_kind[0] <= in_kind;
        queue_data[0] <= in_payload;
      end
    end
  end

  // ==========================================================================
  // Report state
  // ==========================================================================

  logic [1:0]  phase;
  logic [6:0]  layer;
  logic [3:0]  subband;
  logic [4:0]  kept;
  logic [4:0]  remaining;
  logic [10:0] set_offset;
  logic [10:0] position;
  logic [63:0] word;
  logic [63:0] directory;

  logic [1:0]  head_kind;
  logic [19:0] head_data;
  logic        head_new;
  logic [4:0]  head_kept;
  logic [3:0]  head_subband;
  logic [6:0]  head_layer;

  assign head_kind    = queue_kind[0];
  assign head_data    = queue_data[0];
  assign head_layer   = head_data[6:0];
  assign head_subband = head_data[10:7];
  assign head_kept    = head_data[15:11];
  assign head_new     = head_data[16];

  // entry placed at the bit position within the current word
  logic [83:0] shifted;
  logic [63:0] merged;
  logic        word_full;

  assign shifted   = {64'd0, head_data} << position[5:0];
  assign merged    = word | shifted[63:0];
  assign word_full = {1'b0, position[5:0]} + 7'd20 >= 7'd64;

  // directory field of this subband: entry count and bit offset
  logic [63:0] directory_next;

  // Each field is chosen at a constant offset. Yosys writes a variable
  // part-select assignment back as a select with a negative start, and a
  // simulation of that netlist in Verilator reads it as starting at bit 0.
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      directory_next[16*field +: 16] = (subband[1:0] == 2'(field)) ? {kept, set_offset}
                                                                   : directory[16*field +: 16];
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic op_free;
  logic load;
  logic [1:0]  load_code;
  logic [9:0]  load_address;
  logic [63:0] load_data;
  logic [1:0]  phase_next;

  assign op_free = !op_valid | op_ready;

  always_comb begin
    pop          = 1'b0;
    load         = 1'b0;
    load_code    = ST_BANK_WRITE;
    load_address = {layer[4:0], position[10:6]};
    load_data    = merged;
    phase_next   = phase;
    case (phase)
      P_TOKENS: begin
        if (queue_valid[0]) begin
          case (head_kind)
            TOKEN_HEAD: begin
              load_code    = ST_CLEAR_READY;
              load_address = {5'd0, head_layer[4:0]};
              load_data    = 64'd0;
              if (!head_new | op_free) begin
                pop        = 1'b1;
                load       = head_new;
                phase_next = head_kept == 5'd0 ? P_WORD : P_TOKENS;
              end
            end
            TOKEN_ENTRY: begin
              if (!word_full | op_free) begin
                pop        = 1'b1;
                load       = word_full;
                phase_next = remaining == 5'd1 ? P_WORD : P_TOKENS;
              end
            end
            default: begin
              load_code    = ST_CLEAR_READY;
              load_address = {5'd0, head_layer[4:0]};
              load_data    = 64'd0;
              if (op_free) begin
                pop  = 1'b1;
                load = 1'b1;
              end
            end
          endcase
        end
      end
      P_WORD: begin
        // the last partial word of the set, written whole
        load_data = word;
        if (kept == 5'd0 | position[5:0] == 6'd0) begin
          phase_next = P_DIR;
        end else if (op_free) begin
          load       = 1'b1;
          phase_next = P_DIR;
        end
      end
      P_DIR: begin
        load_code    = ST_DIR_WRITE;
        load_address = {3'd0, layer[4:0], subband[3:2]};
        load_data    = directory_next;
        if (op_free) begin
          load       = 1'b1;
          phase_next = subband == 4'd12 ? P_READY : P_TOKENS;
        end
      end
      default: begin
        load_code    = ST_SET_READY;
        load_address = {5'd0, layer[4:0]};
        load_data    = 64'd0;
        if (op_free) begin
          load       = 1'b1;
          phase_next = P_TOKENS;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= P_TOKENS;
      op_valid <= 1'b0;
    end else begin
      phase <= phase_next;
      if (load) begin
        op_valid <= 1'b1;
      end else if (op_ready) begin
        op_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      op_code      <= load_code;
      op_address   <= load_address;
      op_data      <= load_data;
      op_partition <= phase == P_TOKENS & head_kind != TOKEN_ENTRY ? head_layer[6:5] : layer[6:5];
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head_kind == TOKEN_HEAD) begin
      layer      <= head_layer;
      subband    <= head_subband;
      kept       <= head_kept;
      remaining  <= head_kept;
      set_offset <= head_new ? 11'd0 : position;
      if (head_new) begin
        position <= 11'd0;
        word     <= 64'd0;
      end
      if (head_subband[1:0] == 2'd0) begin
        directory <= 64'd0;
      end
    end
    if (pop & head_kind == TOKEN_ENTRY) begin
      remaining <= remaining - 5'd1;
      position  <= position + 11'd20;
      word      <= word_full ? 64'(shifted[83:64]) : merged;
    end
    if (phase == P_DIR & op_free) begin
      directory <= directory_next;
    end
  end

endmodule
