// ============================================================================
// csm_config.sv : configuration registers and readback packets
// ============================================================================

module csm_config
  import csm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // items from the crossing reader
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_head,
  input  logic        cfg_last,
  input  logic [5:0]  cfg_count,
  input  logic [7:0]  cfg_address,
  input  logic [31:0] cfg_data,
  output logic        cfg_ready,

  // events
  input  logic        set_selected,
  input  logic [1:0]  drop_add,
  input  logic        request_accepted,

  output logic [3:0]  range,

  // readback beats
  output logic        rb_valid,
  output logic        rb_last,
  output logic [63:0] rb_data,
  input  logic        rb_ready
);

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_RANGE    = 8'h01;
  localparam logic [7:0]  ADDR_SETS     = 8'h02;
  localparam logic [7:0]  ADDR_DROPS    = 8'h03;
  localparam logic [7:0]  ADDR_REQUESTS = 8'h04;
  localparam logic [7:0]  ADDR_SCRATCH  = 8'h05;

  localparam logic [31:0] BLOCK_ID      = 32'h4353_4D01;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [15:0] sets;
  logic [15:0] drops;
  logic [15:0] requests;
  logic        request_seen;
  logic [31:0] scratch;
  logic        write;
  logic [16:0] drops_sum;

  assign write     = cfg_valid & cfg_ready & cfg_write;
  assign drops_sum = {1'b0, drops} + {15'd0, drop_add};

  // Requests are counted a cycle late, so the count's adder stays off the
  // path from the request port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range    <= 4'd8;
      sets     <= 16'd0;
      drops    <= 16'd0;
      requests <= 16'd0;
      scratch  <= 32'd0;
    end else begin
      if (set_selected) begin
        sets <= sets + 16'd1;
      end
      if (request_seen) begin
        requests <= requests + 16'd1;
      end
      if (write & cfg_address == ADDR_DROPS) begin
        drops <= 16'd0;
      end else if (drops_sum[16]) begin
        drops <= 16'hFFFF;
      end else begin
        drops <= drops_sum[15:0];
      end
      if (write & cfg_address == ADDR_RANGE) begin
        range <= cfg_data[3:0];
      end
      if (write & cfg_address == ADDR_SCRATCH) begin
        scratch <= cfg_data;
      end
    end
  end

  // ==========================================================================
  // Readback
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (cfg_address)
      ADDR_ID:       read_value = BLOCK_ID;
      ADDR_RANGE:    read_value = {28'd0, range};
      ADDR_SETS:     read_value = {16'd0, sets};
      ADDR_DROPS:    read_value = {16'd0, drops};
      ADDR_REQUESTS: read_value = {16'd0, requests};
      ADDR_SCRATCH:  read_value = scratch;
      default:       read_value = 32'd0;
    endcase
  end

  // a read head item leaves as the header beat, then the length beat
  logic       length_due;
  logic [5:0] length_count;
  logic       beat_free;

  assign beat_free = !rb_valid | rb_ready;
  assign cfg_ready = cfg_write | (beat_free & !length_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid   <= 1'b0;
      length_due <= 1'b0;
    end else if (beat_free) begin
      rb_valid   <= length_due | (cfg_valid & !cfg_write);
      length_due <= cfg_valid & !cfg_write & cfg_head;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid & cfg_head) begin
      length_count <= cfg_count;
    end
    if (beat_free) begin
      if (length_due) begin
        rb_last <= 1'b0;
        rb_data <= {58'd0, length_count};
      end else if (cfg_head) begin
        rb_last <= 1'b0;
        rb_data <= {MARKER, TYPE_READBACK, 56'd0};
      end else begin
        rb_last <= cfg_last;
        rb_data <= {24'd0, cfg_address, read_value};
      end
    end
  end

endmodule
