// ============================================================================
// csm_top_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module csm_top_tb;

  import csm_pkg::KEPT;

  `include "csm_tb_ref.svh"

  localparam int     SETTLE            = 300;
  localparam longint WATCHDOG_NS       = 400_000;
  localparam longint SWEEP_WATCHDOG_NS = 1_200_000;
  localparam int     ERROR_PRINTS      = 40;
  localparam int     BEGUN_CYCLES      = 15;

  // rules named by the checks that enforce them
  localparam string RULE_CSI_CONFIG = "interface specification, section 9.2: a configuration packet begun on the core side is applied whole and its readback leaves whole";
  localparam string RULE_CSI_DROPS  = "interface specification, section 9.2: drops found at the ingress before a csi reset are counted, with their order breaks and flag clears";
  localparam string RULE_SETS_ORDER = "interface specification, section 8.1: a read of SETS counts every candidate set that arrived before the read packet";
  localparam string RULE_RB_RATE    = "interface specification, sections 7.4 and 7.5: a readback of up to 6 beats costs lane group 0 no weight packet";
  localparam string RULE_RB_DENSE   = "interface specification, section 7.4: on an idle lane group 0 the beats of one readback packet leave in consecutive cycles";
  localparam string RULE_CORE_HELD  = "interface specification, sections 7.1, 9.1 and 9.3: a core reset empties the request register, so a request waiting there is never answered";
  localparam string RULE_CSI_SELECT = "interface specification, section 9.2: a csi reset abandons a set whose selection on the core side has not finished";
  localparam string RULE_RB_SPACING = "interface specification, sections 7.4 and 7.5: reads of 1 to 4 addresses every 32 to 200 cycles, at any phase against the weight packets, cost lane group 0 no weight packet";

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        csi_clk    = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        csi_rst_n  = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [47:0] scan_in    = '0;
  wire  [47:0] scan_out;

  logic        csi_valid  = 1'b0;
  wire         csi_ready;
  logic [63:0] csi_data   = '0;

  logic        req_valid   = 1'b0;
  wire         req_ready;
  logic [6:0]  req_layer   = '0;
  logic [3:0]  req_subband = '0;

  wire         wgt_tx     [4];
  wire  [63:0] wgt_data   [4];
  logic        wgt_credit [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  real core_half = 0.45211;
  real csi_half  = 0.67817;

  csm_top dut (
    .core_clk      (core_clk),
    .csi_clk       (csi_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .csi_rst_n     (csi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .csi_valid     (csi_valid),
    .csi_ready     (csi_ready),
    .csi_data      (csi_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_layer     (req_layer),
    .req_subband   (req_subband),
    .wgt0_tx       (wgt_tx[0]),
    .wgt0_data     (wgt_data[0]),
    .wgt0_credit   (wgt_credit[0]),
    .wgt1_tx       (wgt_tx[1]),
    .wgt1_data     (wgt_data[1]),
    .wgt1_credit   (wgt_credit[1]),
    .wgt2_tx       (wgt_tx[2]),
    .wgt2_data     (wgt_data[2]),
    .wgt2_credit   (wgt_credit[2]),
    .wgt3_tx       (wgt_tx[3]),
    .wgt3_data     (wgt_data[3]),
    .wgt3_credit   (wgt_credit[3])
  );

  // The bench's drivers and monitors run on core_clock and csi_clock, which
  // follow scan_clk edge for edge while test_mode is 1. The block's core_clk
  // and csi_clk ports carry the functional clocks alone and are held at 0 in
  // test mode, so a clock multiplexer left on its functional input stops its
  // domain there.
  logic core_clock = 1'b0;
  logic csi_clock  = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    forever begin
      #(core_half);
      if (!test_mode) begin
        core_clock = ~core_clock;
        core_clk   = core_clock;
      end
    end
  end

  // csi_clk starts off phase to keep its edges clear of core_clk's
  initial begin
    #0.2;
    forever begin
      #(csi_half);
      if (!test_mode) begin
        csi_clock = ~csi_clock;
        csi_clk   = csi_clock;
      end
    end
  end

  // scan_clk runs at its 10 ns test period
  initial begin
    #0.3;
    forever begin
      #5.0 scan_clk = ~scan_clk;
      if (test_mode) begin
        core_clock = scan_clk;
        csi_clock  = scan_clk;
      end
    end
  end

  // functional clock ports low in test mode
  always @(posedge test_mode) begin
    core_clk = 1'b0;
    csi_clk  = 1'b0;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [6:0] layer;
    logic [3:0] subband;
  } req_t;

  typedef struct packed {
    logic [6:0]  layer;
    logic [3:0]  subband;
    logic [63:0] accepted;
    logic [31:0] lo;
    logic [31:0] vector;
  } pending_t;

  // layer states, as seen by a request: ready, payloads and when it may apply
  typedef struct packed {
    logic        ready;
    logic [31:0] base;
    logic [63:0] t_early;
    logic [63:0] t_late;
  } snap_t;

  localparam int ING_IDLE = 0;
  localparam int ING_LEN  = 1;
  localparam int ING_PAY  = 2;
  localparam int ING_DONE = 3;

  longint   cycle           = 0;
  longint   csi_cycle       = 0;
  int       errors          = 0;
  longint   watchdog_ns     = WATCHDOG_NS;
  string    test_name       = "";
  string    rule            = "";
  int       rule_errors [string];

  // stimulus queues
  beat_t    csi_q [$];
  req_t     req_q [$];
  bit       csi_pause       = 1'b0;
  int       csi_gap_pct     = 0;
  int       req_gap_pct     = 0;
  longint   beats_accepted  = 0;
  longint   last_beat_cycle = 0;
  longint   reqs_accepted   = 0;

  // reference model of the block
  snap_t    snaps [128][$];
  beat_t    pay_pool [$];
  entry_t   stage [13][$];
  int       reg_range       = 8;
  int       reg_scratch     = 0;
  int       reg_sets        = 0;
  int       reg_drops       = 0;
  int       reg_requests    = 0;
  bit       counters_exact  = 1'b1;

  // sets that a csi reset may have abandoned, and what SETS reads showed of them
  longint   set_cycles [$];
  int       sets_slack      = 0;
  int       sets_known      = 0;
  int       sets_lost       = 0;

  // registers as they stand if a configuration packet was lost at a csi reset
  bit       alt_valid       = 1'b0;
  int       alt_range       = 8;
  int       alt_scratch     = 0;
  int       alt_drops       = 0;
  longint   last_write_cycle = -SETTLE;
  bit       prog_active     = 1'b0;
  int       prog_layer      = 0;
  int       prog_next       = 0;
  int       prog_used       = 0;
  int       ing_state       = ING_IDLE;
  beat_t    ing_hdr         = '0;
  int       ing_len         = 0;
  longint   ing_t_hdr       = 0;
  beat_t    ing_pay [$];
  int       last_kind       = 0;
  int       last_set_layer  = 0;

  // expected egress
  pending_t exp_req [4][$];
  beat_t    rb_beats [$];
  beat_t    rb_alts [$];
  beat_t    rb_masks [$];
  int       rb_slack [$];
  int       rb_len [$];
  bit       rb_optional [$];
  longint   rb_first_cycle  = 0;
  bit       check_dense     = 1'b0;
  beat_t    rb_vectors [$];
  bit       rb_from_vectors = 1'b0;
  int       rb_model_diffs  = 0;
  beat_t    vector_weights [$];
  int       vector_next     = 0;
  beat_t    vector_mem [8192];

  // egress monitors
  int       mon_count [4]   = '{0, 0, 0, 0};
  int       mon_len   [4]   = '{0, 0, 0, 0};
  int       mon_type  [4]   = '{0, 0, 0, 0};
  beat_t    mon_beats [4][$];
  pending_t mon_req   [4];
  bit       cred_prev1 [4]  = '{0, 0, 0, 0};
  bit       cred_prev2 [4]  = '{0, 0, 0, 0};
  int       credit_mode [4] = '{0, 0, 0, 0};
  int       credit_low_left [4] = '{0, 0, 0, 0};
  longint   beats_direct_only     = 0;
  longint   beats_registered_only = 0;
  longint   payload_beats [4]     = '{0, 0, 0, 0};
  int       last_latency [4]      = '{0, 0, 0, 0};
  beat_t    last_payload [4][24];
  longint   packets_done [4]      = '{0, 0, 0, 0};
  longint   resp_not_ready  = 0;
  longint   resp_old        = 0;
  longint   resp_new        = 0;
  longint   rb_packets_done = 0;

  // weight packet starts on lane group 0 inside a window
  longint   rate_from       = -1;
  longint   rate_to         = -1;
  int       rate_count      = 0;
  longint   rate_last       = -1;
  longint   rate_gap        = 0;
  longint   last_header     = -1;

  // reset tracking
  int       core_rst_edges  = 0;
  int       csi_rst_edges   = 0;
  int       csi_core_edges  = 0;
  bit       csi_wait        = 1'b0;
  int       csi_wait_edges  = 0;
  int       csi_wait_limit  = 9;
  longint   req_ready_rise  = -1;
  longint   core_release    = 0;
  int       hold_readbacks  = 0;
  longint   hold_until      = 0;

  // csi reset placed a number of csi_clk edges after a given beat
  longint   csi_reset_beat  = -1;
  longint   csi_reset_edge  = -1;
  int       csi_reset_delay = 0;
  int       csi_reset_len   = 0;

  // core_clk edges at buffer handover and at reset entry
  longint   handover_edge   = -1;
  longint   handover_cycle  = 0;
  longint   entry_cycle     = 0;
  int       last_read_hits  = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string msg);
    errors++;
    if (rule != "") begin
      msg = {msg, " [", rule, "]"};
      if (rule_errors.exists(rule)) rule_errors[rule]++;
      else rule_errors[rule] = 1;
    end
    if (errors <= ERROR_PRINTS || (rule != "" && rule_errors[rule] == 1))
      $display("ERROR: [%0d ns, cycle %0d] %s", longint'($time), cycle, msg);
    if (errors == ERROR_PRINTS) $display("ERROR: further errors not printed");
  endfunction

  function automatic void finish_bench();
    foreach (rule_errors[name]) $display("%0d errors against %s", rule_errors[name], name);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
    $finish;
  endfunction

  // A test may move the deadline on while the first wait runs.
  initial begin
    #(WATCHDOG_NS * 1ns);
    while ($time < watchdog_ns) #((watchdog_ns - $time) * 1ns);
    fail("watchdog expired");
    finish_bench();
  end

  // ==========================================================================
  // Layer states
  // ==========================================================================

  function automatic void snap_push(int layer, bit ready, int base, longint t_early, longint t_late);
    snap_t s;
    s.ready   = ready;
    s.base    = base;
    s.t_early = t_early;
    s.t_late  = t_late;
    snaps[layer].push_back(s);
  endfunction

  function automatic void snap_not_ready(int layer, longint t_early, longint t_late);
    snap_push(layer, 1'b0, 0, t_early, t_late);
  endfunction

  function automatic void snap_report(int layer, longint t_early, longint t_late);
    beat_t payload [24];
    int    base;
    base = pay_pool.size();
    for (int s = 0; s < 13; s++) begin
      weight_payload(stage[s], payload);
      for (int k = 0; k < 24; k++) pay_pool.push_back(payload[k]);
    end
    snap_push(layer, 1'b1, base, t_early, t_late);
  endfunction

  // newest state that must be in effect at cycle t
  function automatic int snap_lo(int layer, longint t);
    int id;
    id = 0;
    foreach (snaps[layer][k])
      if (longint'(snaps[layer][k].t_late) <= t) id = k;
    return id;
  endfunction

  // newest state that may be in effect at cycle t
  function automatic int snap_hi(int layer, longint t);
    int id;
    id = 0;
    foreach (snaps[layer][k])
      if (longint'(snaps[layer][k].t_early) <= t) id = k;
    return id;
  endfunction

  // Stores wait while requests are in a partition, so the settling bound of a
  // pending state only starts once requests to that partition stop.
  function automatic void hold_pending(int group, longint t);
    for (int l = 32 * group; l < 32 * group + 32; l++)
      for (int k = snaps[l].size() - 1; k >= 0; k--) begin
        if (longint'(snaps[l][k].t_late) <= t) break;
        if (longint'(snaps[l][k].t_late) < t + SETTLE) snaps[l][k].t_late = t + SETTLE;
      end
  endfunction

  // ==========================================================================
  // Ingress and packer model
  // ==========================================================================

  function automatic void count_drop();
    if (reg_drops < 16'hFFFF) reg_drops++;
    if (alt_drops < 16'hFFFF) alt_drops++;
  endfunction

  function automatic void drop_packet(longint now);
    count_drop();
    if (ing_hdr[59:56] == 4'h0) begin
      prog_active = 1'b0;
      snap_not_ready(int'(ing_hdr[54:48]), ing_t_hdr, now + SETTLE);
    end
    ing_state = ING_IDLE;
  endfunction

  function automatic void accept_set(int layer, int subband, longint now);
    cand_t  cands [$];
    entry_t kept [$];
    int     limit;
    foreach (ing_pay[k]) cands.push_back(beat_cand(ing_pay[k]));
    last_set_layer = layer;
    if (subband == 0) begin
      prog_active = 1'b1;
      prog_layer  = layer;
      prog_next   = 1;
      prog_used   = 0;
      for (int s = 0; s < 13; s++) stage[s] = {};
      snap_not_ready(layer, ing_t_hdr, now + SETTLE);
    end else if (!(prog_active && layer == prog_layer && subband == prog_next)) begin
      count_drop();
      prog_active = 1'b0;
      snap_not_ready(layer, ing_t_hdr, now + SETTLE);
      return;
    end else begin
      prog_next++;
    end
    limit = (96 - prog_used) / (13 - subband);
    if (limit > KEPT) limit = KEPT;
    select_set(cands, reg_range, limit, kept);
    stage[subband] = kept;
    prog_used += kept.size();
    reg_sets = (reg_sets + 1) & 16'hFFFF;
    while (set_cycles.size() > 0 && set_cycles[0] + SETTLE <= now) void'(set_cycles.pop_front());
    set_cycles.push_back(now);
    if (subband == 12) begin
      prog_active = 1'b0;
      snap_report(layer, now, now + SETTLE);
    end
  endfunction

  function automatic void apply_writes(longint now);
    foreach (ing_pay[k])
      case (ing_pay[k][39:32])
        8'h01: begin
          reg_range = int'(ing_pay[k][3:0]);
          alt_range = reg_range;
        end
        8'h03: begin
          reg_drops = 0;
          alt_drops = 0;
        end
        8'h05: begin
          reg_scratch = int'(ing_pay[k][31:0]);
          alt_scratch = reg_scratch;
        end
        default: ;
      endcase
    last_write_cycle = now;
  endfunction

  function automatic void expect_readback();
    beat_t data;
    beat_t other;
    beat_t mask;
    int    slack;
    int    first;
    first = rb_beats.size();
    rb_len.push_back(ing_pay.size());
    rb_optional.push_back(1'b0);
    rb_beats.push_back({HDR_MARKER, 4'h5, 56'd0});
    rb_alts.push_back({HDR_MARKER, 4'h5, 56'd0});
    rb_masks.push_back(64'hFF00_0000_0000_0000);
    rb_slack.push_back(0);
    rb_beats.push_back(64'(ing_pay.size()));
    rb_alts.push_back(64'(ing_pay.size()));
    rb_masks.push_back('1);
    rb_slack.push_back(0);
    foreach (ing_pay[k]) begin
      data  = '0;
      mask  = 64'h0000_00FF_FFFF_FFFF;
      slack = 0;
      data[39:32] = ing_pay[k][39:32];
      other = data;
      case (ing_pay[k][39:32])
        8'h00: data[31:0] = 32'h4353_4D01;
        8'h01: begin data[31:0] = 32'(reg_range);   other[31:0] = 32'(alt_range);   end
        8'h02: begin data[31:0] = 32'(reg_sets);    slack = sets_slack;             end
        8'h03: begin data[31:0] = 32'(reg_drops);   other[31:0] = 32'(alt_drops);   end
        8'h04: data[31:0] = 32'(reg_requests);
        8'h05: begin data[31:0] = 32'(reg_scratch); other[31:0] = 32'(alt_scratch); end
        default: ;
      endcase
      if (!alt_valid || !(ing_pay[k][39:32] inside {8'h01, 8'h03, 8'h05})) other = data;
      if (!counters_exact && ing_pay[k][39:32] inside {8'h02, 8'h03, 8'h04})
        mask = 64'h0000_00FF_0000_0000;
      rb_beats.push_back(data);
      rb_alts.push_back(other);
      rb_masks.push_back(mask);
      rb_slack.push_back(slack);
    end

    // replayed vectors: expect theirs and note where the bench model differs
    if (rb_from_vectors) begin
      for (int k = first; k < rb_beats.size(); k++) begin
        if (rb_vectors.size() == 0) break;
        data = rb_vectors.pop_front();
        if ((data & rb_masks[k]) !== (rb_beats[k] & rb_masks[k])) begin
          rb_model_diffs++;
          $display("NOTE: readback beat %0d: bench model %h, vectors %h", k - first, rb_beats[k], data);
        end
        rb_beats[k] = data;
        rb_alts[k]  = data;
        rb_slack[k] = 0;
      end
    end
  endfunction

  function automatic void accept_packet(longint now);
    last_kind = int'(ing_hdr[59:56]);
    case (ing_hdr[59:56])
      4'h0: accept_set(int'(ing_hdr[54:48]), int'(ing_hdr[43:40]), now);
      4'h1: apply_writes(now);
      4'h2: expect_readback();
      default: ;
    endcase
    ing_state = ING_DONE;
  endfunction

  function automatic void model_beat(beat_t b, longint now);
    if (b[63:60] == HDR_MARKER) begin
      if (ing_state == ING_LEN || ing_state == ING_PAY) drop_packet(now);
      ing_hdr   = b;
      ing_t_hdr = now;
      ing_state = ING_LEN;
      ing_pay   = {};
      if (b[59:56] > 4'h2 || (b[59:56] == 4'h0 && b[43:40] > 4'd12)) drop_packet(now);
      return;
    end
    case (ing_state)
      ING_LEN: begin
        ing_len = int'(b[5:0]);
        if (ing_len > 32 || (ing_hdr[59:56] != 4'h0 && ing_len == 0)) drop_packet(now);
        else if (ing_len == 0) accept_packet(now);
        else ing_state = ING_PAY;
      end
      ING_PAY: begin
        ing_pay.push_back(b);
        if (ing_pay.size() == ing_len) accept_packet(now);
      end
      ING_DONE: begin
        // surplus: a set is dropped after the fact, anything else is discarded
        if (last_kind == 0) begin
          count_drop();
          prog_active = 1'b0;
          snap_not_ready(last_set_layer, now, now + SETTLE);
        end
        ing_state = ING_IDLE;
      end
      default: ;
    endcase
  endfunction

  function automatic void model_core_reset(longint now);
    for (int l = 0; l < 128; l++) snap_not_ready(l, now, now);
    reg_range    = 8;
    reg_scratch  = 0;
    reg_sets     = 0;
    reg_drops    = 0;
    reg_requests = 0;
    prog_active  = 1'b0;
    set_cycles   = {};
    sets_slack   = 0;
    sets_known   = 0;
    sets_lost    = 0;
    alt_valid    = 1'b0;
    alt_range    = 8;
    alt_scratch  = 0;
    alt_drops    = 0;
    last_write_cycle = -SETTLE;
    hold_readbacks   = 0;
    hold_until       = 0;
    for (int g = 0; g < 4; g++) begin
      exp_req[g]   = {};
      mon_count[g] = 0;
      mon_beats[g] = {};
    end
    rb_beats    = {};
    rb_alts     = {};
    rb_masks    = {};
    rb_slack    = {};
    rb_len      = {};
    rb_optional = {};
  endfunction

  // Sets accepted within the settling bound may still be in selection, and a
  // csi reset abandons those, so SETS may lack them from here on.
  function automatic void model_csi_reset(longint now);
    ing_state   = ING_IDLE;
    prog_active = 1'b0;
    foreach (set_cycles[k])
      if (set_cycles[k] + SETTLE > now) sets_slack++;
    set_cycles = {};
    hold_readbacks = rb_len.size();
    hold_until     = last_write_cycle + SETTLE;
  endfunction

  // ==========================================================================
  // CSI side: driver, model feed, port checks
  // ==========================================================================

  always @(posedge csi_clock) begin
    beat_t b;

    csi_cycle++;
    if (csi_cycle == handover_edge) handover_cycle = cycle;
    if (csi_cycle == csi_reset_edge + 1) entry_cycle = cycle;

    // resets
    if (!csi_rst_n) begin
      if (csi_rst_edges == 0) model_csi_reset(cycle);
      csi_rst_edges++;
    end else begin
      csi_rst_edges = 0;
    end
    if (!core_rst_n) begin
      if (csi_core_edges == 0) ing_state = ING_IDLE;
      csi_core_edges++;
    end else begin
      csi_core_edges = 0;
    end

    // csi_ready during and after resets
    if (csi_rst_edges >= 3 && csi_ready) fail("csi_ready high during csi reset");
    if (csi_core_edges >= 5 && csi_ready) fail("csi_ready high during core reset");
    if (csi_rst_edges > 0 || csi_core_edges > 0) begin
      csi_wait       = 1'b1;
      csi_wait_edges = 0;
      csi_wait_limit = (csi_core_edges > 0) ? 13 : 9;
    end else if (csi_wait) begin
      // A configuration packet that the core side had begun may hold its
      // crossing buffer past the reset, so the count starts once it is done.
      if (hold_readbacks > 0 || cycle < hold_until) csi_wait_edges = 0;
      else csi_wait_edges++;
      if (csi_ready) csi_wait = 1'b0;
      else if (csi_wait_edges >= csi_wait_limit) begin
        fail($sformatf("csi_ready still low %0d csi cycles after reset", csi_wait_edges));
        csi_wait = 1'b0;
      end
    end

    // beat transfer; a beat taken while a reset is low is lost with it
    if (csi_valid && csi_ready) begin
      b = csi_q.pop_front();
      if (csi_rst_edges == 0 && csi_core_edges == 0) model_beat(b, cycle);
      beats_accepted++;
      last_beat_cycle = cycle;
      if (beats_accepted == csi_reset_beat) begin
        csi_reset_edge = csi_cycle + csi_reset_delay;
        handover_edge  = csi_cycle + 4;
      end
    end

    // placed csi reset, asserted just after the edge at which it falls due
    if (csi_reset_edge >= 0 && csi_cycle == csi_reset_edge) csi_rst_n <= #1ps 1'b0;
    if (csi_reset_edge >= 0 && csi_cycle == csi_reset_edge + csi_reset_len) csi_rst_n <= #1ps 1'b1;

    // next beat, held until taken
    if (csi_q.size() > 0 && !csi_pause &&
        (csi_valid || csi_gap_pct == 0 || $urandom_range(99, 0) >= csi_gap_pct)) begin
      csi_valid <= 1'b1;
      csi_data  <= csi_q[0];
    end else begin
      csi_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Core side: requests, egress monitors, port checks
  // ==========================================================================

  function automatic void finish_weights(int g);
    pending_t r;
    int       lo;
    int       hi;
    int       matched;
    bit       ready;
    beat_t    expect_hdr;
    beat_t    want;
    int       bad_beat;
    string    diff_note;
    r  = mon_req[g];
    if (r.vector != '1) begin
      for (int k = 0; k < 26; k++)
        if (mon_beats[g][k] !== vector_weights[r.vector + k]) begin
          fail($sformatf("lane %0d: layer %0d subband %0d beat %0d is %h, vectors give %h",
                         g, r.layer, r.subband, k, mon_beats[g][k], vector_weights[r.vector + k]));
          break;
        end
      if (mon_beats[g][0][32] && r.subband <= 4'd12) resp_not_ready++;
      packets_done[g]++;
      return;
    end
    lo = int'(r.lo);
    hi = snap_hi(int'(r.layer), cycle);
    matched  = -1;
    bad_beat = -1;
    for (int id = hi; id >= lo && matched < 0; id--) begin
      ready = snaps[r.layer][id].ready && (r.subband <= 4'd12);
      expect_hdr = weight_header(int'(r.layer[4:0]), int'(r.subband), !ready);
      bad_beat = -1;
      for (int k = 0; k < 26 && bad_beat < 0; k++) begin
        if (k == 0)      want = expect_hdr;
        else if (k == 1) want = 64'd24;
        else if (ready)  want = pay_pool[snaps[r.layer][id].base + 24 * r.subband + k - 2];
        else             want = '0;
        if (mon_beats[g][k] !== want) bad_beat = k;
      end
      if (bad_beat < 0) matched = id;
      else if (id == hi) diff_note = $sformatf("beat %0d is %h, newest state gives %h", bad_beat, mon_beats[g][bad_beat], want);
    end
    if (matched < 0) begin
      fail($sformatf("lane %0d: weight packet for layer %0d subband %0d matches no allowed state (states %0d to %0d, newest differs at beat %0d)",
                     g, r.layer, r.subband, lo, hi, bad_beat));
      $display("       got header %h, length %h, %s", mon_beats[g][0], mon_beats[g][1], diff_note);
    end else if (mon_beats[g][0][32]) begin
      if (r.subband <= 4'd12) resp_not_ready++;
    end else if (matched < hi || matched < snaps[r.layer].size() - 1) begin
      resp_old++;
    end else begin
      resp_new++;
    end
    for (int k = 0; k < 24; k++) last_payload[g][k] = mon_beats[g][k + 2];
    packets_done[g]++;
  endfunction

  function automatic string register_name(logic [7:0] address);
    case (address)
      8'h00:   return "ID";
      8'h01:   return "RANGE";
      8'h02:   return "SETS";
      8'h03:   return "DROPS";
      8'h04:   return "REQUESTS";
      8'h05:   return "SCRATCH";
      default: return "unmapped";
    endcase
  endfunction

  function automatic void pop_readback();
    for (int k = 0; k < rb_len[0] + 2; k++) begin
      void'(rb_beats.pop_front());
      void'(rb_alts.pop_front());
      void'(rb_masks.pop_front());
      void'(rb_slack.pop_front());
    end
    void'(rb_len.pop_front());
    void'(rb_optional.pop_front());
    if (hold_readbacks > 0) hold_readbacks--;
  endfunction

  // reads that a csi reset may have lost whole and that never came
  function automatic void drop_optional_readbacks();
    while (rb_len.size() > 0 && rb_optional[0]) pop_readback();
  endfunction

  // SETS may lack sets that a csi reset abandoned, less those that earlier
  // reads already showed lost
  function automatic void check_sets(int k, beat_t got, bit resolved);
    int upper;
    int missing;
    upper   = (int'(rb_beats[k][31:0]) - sets_lost) & 16'hFFFF;
    missing = (upper - int'(got[15:0])) & 16'hFFFF;
    if (got[63:16] !== {24'd0, 8'h02, 16'd0} || missing > rb_slack[k] - sets_known) begin
      fail($sformatf("readback beat %0d (SETS): got %h, expected %0d less at most %0d",
                     k, got, upper, rb_slack[k] - sets_known));
    end else if (!resolved) begin
      sets_lost  = (sets_lost + missing) & 16'hFFFF;
      sets_known = rb_slack[k];
    end
  endfunction

  function automatic void finish_readback();
    beat_t got;
    bit    resolved;
    resolved = 1'b0;
    for (int k = 0; k < rb_len[0] + 2 && k < mon_beats[0].size(); k++) begin
      got = mon_beats[0][k];
      if (rb_slack[k] > 0 && k >= 2 && rb_masks[k][31:0] == '1) begin
        check_sets(k, got, resolved);
        resolved = 1'b1;
      end else if ((got & rb_masks[k]) !== (rb_beats[k] & rb_masks[k]) &&
                   (got & rb_masks[k]) !== (rb_alts[k] & rb_masks[k])) begin
        if (k < 2)
          fail($sformatf("readback beat %0d: got %h, expected %h (mask %h)", k, got, rb_beats[k], rb_masks[k]));
        else if (rb_alts[k] !== rb_beats[k])
          fail($sformatf("readback beat %0d (%s): got %h, expected %h or %h (mask %h)", k,
                         register_name(rb_beats[k][39:32]), got, rb_beats[k], rb_alts[k], rb_masks[k]));
        else
          fail($sformatf("readback beat %0d (%s): got %h, expected %h (mask %h)", k,
                         register_name(rb_beats[k][39:32]), got, rb_beats[k], rb_masks[k]));
      end
    end
    if (check_dense && cycle - rb_first_cycle != longint'(mon_len[0] - 1))
      fail($sformatf("lane 0: readback of %0d beats took %0d cycles on an idle lane with credit high, expected %0d",
                     mon_len[0], cycle - rb_first_cycle + 1, mon_len[0]));
    pop_readback();
    rb_packets_done++;
  endfunction

  function automatic void monitor_beat(int g, beat_t b);
    // Readback beats never carry the marker, so one that does starts a new
    // packet and the open readback was cut short.
    if (mon_count[g] > 0 && mon_type[g] == 5 && b[63:60] == HDR_MARKER) begin
      fail($sformatf("lane 0: readback of %0d beats cut after %0d beats by header %h",
                     mon_len[g], mon_count[g], b));
      pop_readback();
      mon_count[g] = 0;
    end
    if (mon_count[g] == 0) begin
      mon_beats[g] = {};
      if (b[63:60] != HDR_MARKER) begin
        fail($sformatf("lane %0d: beat %h outside a packet", g, b));
        return;
      end
      if (b[59:56] == 4'h4) begin
        if (exp_req[g].size() == 0) begin
          fail($sformatf("lane %0d: weight packet %h with no request waiting", g, b));
          return;
        end
        mon_req[g]  = exp_req[g].pop_front();
        mon_type[g] = 4;
        mon_len[g]  = 26;
        if (g == 0) last_header = cycle;
        if (g == 0 && cycle >= rate_from && cycle < rate_to) begin
          rate_count++;
          if (rate_last >= 0 && cycle - rate_last > rate_gap) rate_gap = cycle - rate_last;
          rate_last = cycle;
        end
      end else if (b[59:56] == 4'h5 && g == 0) begin
        if (rb_len.size() == 0) begin
          fail($sformatf("lane 0: readback packet %h with no read waiting", b));
          return;
        end
        mon_type[g]    = 5;
        mon_len[g]     = rb_len[0] + 2;
        rb_first_cycle = cycle;
      end else begin
        fail($sformatf("lane %0d: header %h of unknown type", g, b));
        return;
      end
    end
    // a read that a csi reset lost leaves no readback, so the length decides
    if (mon_type[g] == 5 && mon_count[g] == 1) begin
      while (rb_len.size() > 1 && rb_optional[0] && b !== 64'(rb_len[0])) pop_readback();
      mon_len[g] = rb_len[0] + 2;
      if (b !== 64'(rb_len[0])) begin
        fail($sformatf("lane 0: readback length beat %h, expected %0d", b, rb_len[0]));
        mon_len[g] = int'(b[5:0]) + 2;
      end
    end
    mon_beats[g].push_back(b);
    mon_count[g]++;
    if (mon_type[g] == 4 && mon_count[g] > 2) payload_beats[g]++;
    if (mon_type[g] == 4 && mon_count[g] == 3) last_latency[g] = int'(cycle - longint'(mon_req[g].accepted));
    if (mon_count[g] == mon_len[g]) begin
      if (mon_type[g] == 4) finish_weights(g);
      else                  finish_readback();
      mon_count[g] = 0;
    end
  endfunction

  always @(posedge core_clock) begin
    req_t     r;
    pending_t p;
    int       g;

    cycle++;

    // reset
    if (!core_rst_n) begin
      core_rst_edges++;
      req_ready_rise = -1;
    end else begin
      if (core_rst_edges > 0) core_release = cycle;
      core_rst_edges = 0;
    end

    // request port; one taken as the reset falls is lost with it
    if (req_valid && req_ready) begin
      r = req_q.pop_front();
      if (core_rst_edges == 0) begin
        g = int'(r.layer) / 32;
        p.layer    = r.layer;
        p.subband  = r.subband;
        p.accepted = cycle;
        p.lo       = snap_lo(int'(r.layer), cycle);
        p.vector   = '1;
        if (vector_weights.size() > 0) begin
          p.vector = vector_next;
          vector_next += 26;
        end
        exp_req[g].push_back(p);
        hold_pending(g, cycle);
        reg_requests = (reg_requests + 1) & 16'hFFFF;
        reqs_accepted++;
      end
    end
    if (core_rst_edges == 1) model_core_reset(cycle);
    if (core_rst_edges >= 3 && req_ready) fail("req_ready high during core reset");
    if (core_rst_edges == 0 && req_ready && req_ready_rise < 0) req_ready_rise = cycle;

    // egress
    for (int k = 0; k < 4; k++) begin
      // The reset reaches the partitions through the spine registers, so the
      // egress may run for up to 4 cycles after the domain enters reset.
      if (core_rst_edges >= 5 && wgt_tx[k]) fail($sformatf("wgt%0d_tx high during core reset", k));
      if (wgt_tx[k] && core_rst_edges == 0) begin
        if (!cred_prev1[k] && !cred_prev2[k])
          fail($sformatf("wgt%0d_tx high with credit low in the cycles before", k));
        if (!cred_prev1[k] && cred_prev2[k]) beats_registered_only++;
        if (cred_prev1[k] && !cred_prev2[k]) beats_direct_only++;
        monitor_beat(k, wgt_data[k]);
      end
      cred_prev2[k] = cred_prev1[k];
      cred_prev1[k] = wgt_credit[k];
    end

    // next request, held until taken
    if (req_q.size() > 0 &&
        (req_valid || req_gap_pct == 0 || $urandom_range(99, 0) >= req_gap_pct)) begin
      req_valid   <= 1'b1;
      req_layer   <= req_q[0].layer;
      req_subband <= req_q[0].subband;
    end else begin
      req_valid <= 1'b0;
    end

    // egress credit: 0 high, 1 random stalls, 2 low, 3 alternating
    for (int k = 0; k < 4; k++) begin
      case (credit_mode[k])
        0: wgt_credit[k] <= 1'b1;
        1: begin
          if (credit_low_left[k] > 0) begin
            credit_low_left[k]--;
            wgt_credit[k] <= 1'b0;
          end else if ($urandom_range(99, 0) < 6) begin
            credit_low_left[k] = $urandom_range(($urandom_range(3, 0) == 0) ? 40 : 6, 0);
            wgt_credit[k] <= 1'b0;
          end else begin
            wgt_credit[k] <= 1'b1;
          end
        end
        2: wgt_credit[k] <= 1'b0;
        default: wgt_credit[k] <= ~wgt_credit[k];
      endcase
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clock);
  endtask

  task automatic csi_cycles(int n);
    repeat (n) @(posedge csi_clock);
  endtask

  task automatic put_beat(beat_t b);
    csi_q.push_back(b);
  endtask

  task automatic put_set(int layer, int subband, cand_t cands [$]);
    put_beat(ingress_header(0, layer, subband));
    put_beat(64'(cands.size()));
    foreach (cands[k]) put_beat(cand_beat(cands[k]));
  endtask

  // a candidate of 26 to 66 dBFS, all within 24 dB of each other
  function automatic cand_t strong_cand();
    int mag;
    int angle;
    mag   = $urandom_range(2040, 140);
    angle = $urandom_range(63, 0);
    return make_cand($urandom_range(1, 0), $urandom_range(511, 0),
                     (mag * cos64(angle)) / 1024, (mag * sin64(angle)) / 1024);
  endfunction

  function automatic int random_count();
    if ($urandom_range(3, 0) == 0) return $urandom_range(32, 13);
    return $urandom_range(12, 0);
  endfunction

  // kind 0 random counts, 1 every subband rich, 2 sparse
  task automatic put_report(int layer, int kind);
    cand_t cands [$];
    int    n;
    for (int s = 0; s < 13; s++) begin
      cands = {};
      case (kind)
        1:       n = 32;
        2:       n = $urandom_range(3, 0);
        default: n = random_count();
      endcase
      for (int k = 0; k < n; k++) cands.push_back((kind == 1) ? strong_cand() : random_cand());
      put_set(layer, s, cands);
    end
  endtask

  task automatic put_write(int addr, int data);
    put_beat(ingress_header(1, 0, 0));
    put_beat(64'd1);
    put_beat({24'd0, 8'(addr), 32'(data)});
  endtask

  task automatic put_read(int addrs [$]);
    put_beat(ingress_header(2, 0, 0));
    put_beat(64'(addrs.size()));
    foreach (addrs[k]) put_beat({24'd0, 8'(addrs[k]), 32'd0});
  endtask

  // addresses 0 to 5 in turn
  task automatic put_read_cycled(int count);
    int addrs [$];
    for (int k = 0; k < count; k++) addrs.push_back(k % 6);
    put_read(addrs);
  endtask

  task automatic put_req(int layer, int subband);
    req_t r;
    r.layer   = 7'(layer);
    r.subband = 4'(subband);
    req_q.push_back(r);
  endtask

  task automatic wait_csi_drained();
    longint start;
    start = cycle;
    while (csi_q.size() > 0) begin
      @(posedge csi_clock);
      if (cycle - start > 60000) begin
        fail($sformatf("ingress stalled with %0d beats left", csi_q.size()));
        finish_bench();
      end
    end
  endtask

  // every beat taken and the last set's ready bound passed
  task automatic wait_settled();
    wait_csi_drained();
    while (cycle < last_beat_cycle + SETTLE + 1) @(posedge core_clock);
  endtask

  function automatic bit egress_idle();
    for (int k = 0; k < 4; k++)
      if (exp_req[k].size() > 0 || mon_count[k] > 0) return 1'b0;
    foreach (rb_optional[k])
      if (!rb_optional[k]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_responses();
    longint start;
    start = cycle;
    while (req_q.size() > 0 || !egress_idle()) begin
      @(posedge core_clock);
      if (cycle - start > 60000) begin
        fail($sformatf("responses missing: %0d requests waiting, %0d %0d %0d %0d answers outstanding, %0d readbacks",
                       req_q.size(), exp_req[0].size(), exp_req[1].size(), exp_req[2].size(),
                       exp_req[3].size(), rb_len.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet();
    wait_settled();
    wait_responses();
    core_cycles(8);
  endtask

  // counters are read once every request has been taken
  task automatic read_all_registers();
    while (req_q.size() > 0) @(posedge core_clock);
    core_cycles(2);
    put_read('{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'hFF});
    wait_quiet();
  endtask

  task automatic request_layer(int layer);
    for (int s = 0; s < 13; s++) put_req(layer, s);
  endtask

  // Resets change 1 ps after the clock edge. Verilator applies a non-blocking
  // assignment made by a process that the edge woke at once, so a flattened
  // netlist would otherwise see the new value in some flops and not in others.

  // both domains in reset, released on their own clocks
  task automatic reset_both();
    @(posedge csi_clock);
    core_rst_n <= #1ps 1'b0;
    csi_rst_n  <= #1ps 1'b0;
    csi_cycles(8);
    csi_rst_n <= #1ps 1'b1;
    @(posedge core_clock);
    core_rst_n <= #1ps 1'b1;
  endtask

  task automatic reset_core(int csi_len);
    @(posedge core_clock);
    core_rst_n <= #1ps 1'b0;
    csi_cycles(csi_len);
    @(posedge core_clock);
    core_rst_n <= #1ps 1'b1;
  endtask

  task automatic reset_csi(int csi_len);
    @(posedge csi_clock);
    csi_rst_n <= #1ps 1'b0;
    csi_cycles(csi_len);
    csi_rst_n <= #1ps 1'b1;
  endtask

  // csi reset asserted a number of csi_clk edges after the last queued beat
  // is taken, by the driver itself so that the count is exact
  task automatic reset_csi_after_beat(int delay, int csi_len);
    csi_reset_delay = delay;
    csi_reset_len   = csi_len;
    csi_reset_edge  = -1;
    csi_reset_beat  = beats_accepted + csi_q.size();
    while (csi_reset_edge < 0 || csi_cycle <= csi_reset_edge + csi_len) @(posedge csi_clock);
    csi_reset_beat = -1;
    csi_reset_edge = -1;
  endtask

  // csi reset a number of core_clk cycles after the last queued beat is taken
  task automatic reset_csi_after_cycles(int delay, int csi_len);
    wait_csi_drained();
    while (cycle < last_beat_cycle + delay) @(posedge core_clock);
    reset_csi(csi_len);
  endtask

  function automatic longint norm_of(beat_t payload [24]);
    logic [191:0] group;
    longint       sum;
    int           wi;
    int           wq;
    sum = 0;
    for (int h = 0; h < 8; h++) begin
      group = {payload[3 * h + 2], payload[3 * h + 1], payload[3 * h]};
      for (int k = 0; k < 8; k++) begin
        wi = int'(signed'(group[24 * k + 12 +: 12]));
        wq = int'(signed'(group[24 * k +: 12]));
        sum += wi * wi + wq * wq;
      end
    end
    return sum;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int     loaded [8];
    int     fresh [4];
    int     worst;
    longint t0;
    longint t1;
    longint beats0;
    longint beats1;
    longint weights;

    for (int g = 0; g < 4; g++) begin
      loaded[2 * g]     = 32 * g + $urandom_range(15, 0);
      loaded[2 * g + 1] = 32 * g + 16 + $urandom_range(7, 0);
      fresh[g]          = 32 * g + 24 + $urandom_range(7, 0);
      put_report(loaded[2 * g], 1);
      put_report(loaded[2 * g + 1], 0);
    end
    wait_settled();

    // first request to each lane group, alone
    worst = 0;
    for (int g = 0; g < 4; g++) begin
      put_req(loaded[2 * g], $urandom_range(12, 0));
      wait_responses();
      $display("lane %0d first request: %0d cycles", g, last_latency[g]);
      if (last_latency[g] > worst) worst = last_latency[g];
      core_cycles(20);
    end
    $display("FIGURE first_weight_cycles %0d", worst);
    if (worst > 23) fail($sformatf("first weight after %0d cycles, more than 23", worst));

    // back to back on every lane group, with reports arriving for other layers
    for (int n = 0; n < 130; n++)
      for (int g = 0; g < 4; g++)
        if ($urandom_range(19, 0) == 0) put_req(32 * g + $urandom_range(31, 0), $urandom_range(15, 0));
        else put_req(loaded[2 * g + $urandom_range(1, 0)], $urandom_range(12, 0));
    for (int g = 0; g < 4; g++) put_report(fresh[g], 0);

    core_cycles(400);
    t0 = cycle;
    beats0 = payload_beats[0] + payload_beats[1] + payload_beats[2] + payload_beats[3];
    core_cycles(3000);
    t1 = cycle;
    beats1 = payload_beats[0] + payload_beats[1] + payload_beats[2] + payload_beats[3];
    weights = (beats1 - beats0) * 8 / 3;
    $display("FIGURE weights_per_kcycle %0d", (weights * 1000) / (t1 - t0));
    if (req_q.size() == 0) fail("request queue ran dry inside the rate window");
    wait_quiet();

    for (int g = 0; g < 4; g++) request_layer(fresh[g]);
    read_all_registers();
  endtask

  task automatic test_reports();
    int layers [$];
    int layer;
    csi_gap_pct = 10;
    for (int g = 0; g < 4; g++)
      for (int k = 0; k < 3; k++) begin
        do layer = 32 * g + $urandom_range(31, 0); while (layer inside {layers});
        layers.push_back(layer);
      end
    foreach (layers[k]) begin
      if (k % 4 == 3) put_write(8'h01, $urandom_range(15, 0));
      put_report(layers[k], (k % 5 == 2) ? 1 : 0);
    end
    put_report(layers[0], 0);
    wait_settled();

    req_gap_pct = 30;
    foreach (layers[k]) request_layer(layers[k]);
    for (int k = 0; k < 12; k++) put_req($urandom_range(127, 0), $urandom_range(15, 13));
    for (int k = 0; k < 12; k++) put_req($urandom_range(127, 0), $urandom_range(12, 0));
    req_q.shuffle();
    wait_quiet();
    read_all_registers();
  endtask

  function automatic void load_hex(string path, output beat_t words [$]);
    for (int k = 0; k < 8192; k++) vector_mem[k] = '1;
    $readmemh(path, vector_mem);
    words = {};
    for (int k = 0; k < 8192; k++)
      if (vector_mem[k] !== '1) words.push_back(vector_mem[k]);
  endfunction

  task automatic run_case(string name);
    beat_t ingress [$];
    beat_t requests [$];
    beat_t weights [$];
    int    fd;
    int    mismatches;
    int    layer;
    int    subband;
    int    id;
    bit    ready;
    string base;
    beat_t b;

    base = {"tests/cases/", name};
    fd = $fopen({base, ".ingress.hex"}, "r");
    if (fd == 0) begin
      fail({"vectors missing: ", base, ".ingress.hex"});
      return;
    end
    $fclose(fd);
    load_hex({base, ".ingress.hex"}, ingress);
    load_hex({base, ".requests.hex"}, requests);
    load_hex({base, ".weights.hex"}, weights);
    load_hex({base, ".readback.hex"}, rb_vectors);
    if (weights.size() != 26 * requests.size())
      fail($sformatf("%s: %0d weight beats for %0d requests", name, weights.size(), requests.size()));

    // readback is expected as the vectors give it
    rb_from_vectors = 1'b1;
    foreach (ingress[k]) put_beat(ingress[k]);
    wait_quiet();
    rb_from_vectors = 1'b0;
    if (rb_vectors.size() > 0) fail($sformatf("%s: %0d readback beats of the vectors never asked for", name, rb_vectors.size()));

    // the bench model against the vectors, as a note
    mismatches = 0;
    foreach (requests[k]) begin
      layer   = int'(requests[k][10:4]);
      subband = int'(requests[k][3:0]);
      id      = snaps[layer].size() - 1;
      ready   = snaps[layer][id].ready && subband <= 12;
      for (int j = 0; j < 26; j++) begin
        if (j == 0)      b = weight_header(layer % 32, subband, !ready);
        else if (j == 1) b = 64'd24;
        else if (ready)  b = pay_pool[snaps[layer][id].base + 24 * subband + j - 2];
        else             b = '0;
        if (b !== weights[26 * k + j]) begin
          mismatches++;
          if (mismatches <= 5)
            $display("NOTE: %s request %0d (layer %0d subband %0d) beat %0d: bench model %h, vectors %h",
                     name, k, layer, subband, j, b, weights[26 * k + j]);
        end
      end
    end
    $display("%s: bench model and vectors differ in %0d of %0d weight beats, %0d readback beats",
             name, mismatches, weights.size(), rb_model_diffs);

    // the block against the vectors
    vector_weights = weights;
    vector_next    = 0;
    foreach (requests[k]) put_req(int'(requests[k][10:4]), int'(requests[k][3:0]));
    wait_quiet();
    vector_weights = {};
  endtask

  task automatic test_model_cases();
    run_case("reports");
    reset_both();
    core_cycles(40);
    run_case("corners");
  endtask

  task automatic test_select_order();
    cand_t  none [$];
    cand_t  cands [$];
    cand_t  strongest;
    int     layer_a;
    int     layer_b;
    int     layer_c;
    int     layer_d;
    int     cordic_edge [26][2];
    longint norm_one;
    longint norm_four;
    real    ratio_db;

    // the strongest of 32 in-range candidates arrives 21st
    layer_a = 32 + 5;
    for (int s = 0; s < 7; s++) put_set(layer_a, s, none);
    cands = {};
    for (int k = 0; k < 32; k++) cands.push_back(make_cand(k % 2, 40 + k, 300 + 10 * k, 25 * (k % 7)));
    cands[20] = make_cand(1, 7, 1900, -700);
    put_set(layer_a, 7, cands);
    // equal powers in arrival order, across the keep limit
    cands = {};
    for (int k = 0; k < 24; k++) cands.push_back(make_cand(k % 2, 100 + k, (k % 2) ? 600 : 0, (k % 2) ? 800 : 1000));
    for (int k = 0; k < 8; k++) cands.push_back(make_cand(0, 200 + k, 50, 50));
    put_set(layer_a, 8, cands);
    // range at its default of 8: 24 dB and 1 LSB either side
    cands = {};
    cands.push_back(make_cand(0, 11, 1600, 0));
    cands.push_back(make_cand(1, 12, 100, 0));
    cands.push_back(make_cand(0, 13, 99, 0));
    cands.push_back(make_cand(1, 14, 0, -101));
    cands.push_back(make_cand(0, 15, 0, 0));
    put_set(layer_a, 9, cands);
    // all-zero candidates are all in range
    cands = {};
    for (int k = 0; k < 3; k++) cands.push_back(make_cand(k % 2, 300 + k, 0, 0));
    put_set(layer_a, 10, cands);
    for (int s = 11; s < 13; s++) begin
      cands = {};
      for (int k = 0; k < 32; k++) cands.push_back(random_cand());
      put_set(layer_a, s, cands);
    end

    // range 0 keeps only the peak power, range 15 keeps everything
    layer_b = 64 + 9;
    put_write(8'h01, 0);
    for (int s = 0; s < 13; s++) begin
      cands = {};
      for (int k = 0; k < 10; k++) cands.push_back((k % 3 == 0) ? make_cand(k % 2, 60 + k, -700, 0) : random_cand());
      put_set(layer_b, s, cands);
    end
    put_write(8'h01, 15);
    layer_c = 96 + 30;
    put_report(layer_c, 0);
    put_write(8'h01, 8);

    // candidates whose phase lies within a rounding step of a CORDIC decision
    cordic_edge = '{'{-2031, 1839}, '{-1839, -2031}, '{2024, -1833}, '{1833, 2024}, '{-1916, 1735},
                    '{1735, 1916}, '{-1670, -1844}, '{-1844, 1670}, '{1843, -1669}, '{-1669, -1843},
                    '{-1650, -1822}, '{1822, -1650}, '{-1800, 1630}, '{1630, 1800}, '{-1714, 1552},
                    '{1552, 1714}, '{1194, -1992}, '{-1992, -1194}, '{946, -2003}, '{2003, 946},
                    '{1933, 913}, '{913, -1933}, '{-905, 1916}, '{-1916, -905}, '{1164, -1569},
                    '{1569, 1164}};
    layer_d = 96 + 6;
    for (int s = 0; s < 13; s++)
      put_set(layer_d, s, {make_cand(0, 5 + 33 * s, cordic_edge[2 * s][0], cordic_edge[2 * s][1]),
                           make_cand(1, 70 + 3 * s, cordic_edge[2 * s + 1][0], cordic_edge[2 * s + 1][1])});

    // one beam of amplitude 2000 against four orthogonal beams of 1000
    put_set(3, 0, {make_cand(0, 3 + (1 << 5), 2000, 0)});
    put_set(3, 1, {make_cand(0, 0 + (2 << 5), 1000, 0), make_cand(0, 4 + (2 << 5), 0, 1000),
                   make_cand(0, 8 + (2 << 5), -1000, 0), make_cand(0, 12 + (2 << 5), 707, 707)});
    for (int s = 2; s < 13; s++) put_set(3, s, none);
    wait_settled();

    request_layer(layer_a);
    request_layer(layer_b);
    request_layer(layer_c);
    request_layer(layer_d);
    wait_responses();
    put_req(3, 0);
    wait_responses();
    norm_one = norm_of(last_payload[0]);
    put_req(3, 1);
    wait_responses();
    norm_four = norm_of(last_payload[0]);
    ratio_db = 10.0 * $log10(real'(norm_one) / real'(norm_four));
    $display("scale: norm of one beam %0d, of four beams %0d, %.2f dB apart", norm_one, norm_four, ratio_db);
    if (ratio_db > 1.0 || ratio_db < -1.0) fail("the two subbands' norms differ by more than 1 dB");
    read_all_registers();
  endtask

  task automatic test_cap_share();
    cand_t cands [$];
    int    counts [13];
    int    expect_counts [13];

    // 13 rich subbands share 96 entries, 7 each then 8 each
    put_report(31, 1);
    wait_csi_drained();
    while (snaps[31].size() == 0 || !snaps[31][snaps[31].size() - 1].ready) @(posedge csi_clock);
    for (int s = 0; s < 13; s++) counts[s] = stage[s].size();
    expect_counts = '{7, 7, 7, 7, 7, 7, 7, 7, 8, 8, 8, 8, 8};
    if (KEPT >= 8 && counts != expect_counts) fail("bench model does not share 7 x 8 then 8 x 5");

    // subbands sharing a word: 3 then 5 entries, then rows crossed
    put_set(32 + 17, 0, {make_cand(0, 1, 1000, 0), make_cand(1, 2, 0, 900), make_cand(0, 3, -800, 10),
                         make_cand(1, 4, 5, 5), make_cand(0, 5, 3, 3)});
    cands = {};
    for (int k = 0; k < 5; k++) cands.push_back(make_cand(k % 2, 33 * k, 1000 - 50 * k, 17 * k));
    cands.push_back(make_cand(0, 77, 2, 2));
    put_set(32 + 17, 1, cands);
    for (int s = 2; s < 13; s++) begin
      cands = {};
      for (int k = 0; k < 1 + (s * 7) % 17; k++) cands.push_back(strong_cand());
      put_set(32 + 17, s, cands);
    end

    // sparse subbands carry their share forward
    for (int s = 0; s < 13; s++) begin
      cands = {};
      if (s >= 4) for (int k = 0; k < 32; k++) cands.push_back(strong_cand());
      else if (s == 1) cands.push_back(strong_cand());
      put_set(64 + 2, s, cands);
    end
    put_report(96 + 13, 1);
    put_report(0, 2);
    wait_settled();

    request_layer(31);
    request_layer(32 + 17);
    request_layer(64 + 2);
    request_layer(96 + 13);
    request_layer(0);
    wait_quiet();
    read_all_registers();
  endtask

  task automatic step_done(string name);
    wait_csi_drained();
    $display("%s: %s taken by cycle %0d", test_name, name, cycle);
  endtask

  task automatic test_malformed();
    cand_t cands [$];
    int    ready_layers [6];

    ready_layers = '{2, 40, 70, 100, 20, 127};
    foreach (ready_layers[k]) put_report(ready_layers[k], 0);
    put_write(8'h05, 32'h1234_5678);
    wait_settled();
    foreach (ready_layers[k]) put_req(ready_layers[k], k % 13);
    wait_responses();

    // a length of 20 followed by 24 beats
    put_beat(ingress_header(0, 2, 0));
    put_beat(64'd20);
    for (int k = 0; k < 24; k++) put_beat(cand_beat(random_cand()));
    step_done("length 20 followed by 24 beats");

    // garbage with no header is discarded
    put_beat(64'h0123_4567_89AB_CDEF);
    put_beat(64'h5A5A_5A5A_5A5A_5A5A);
    step_done("garbage");

    // length over 32
    put_beat(ingress_header(0, 40, 0));
    put_beat(64'd40);
    for (int k = 0; k < 40; k++) put_beat(cand_beat(random_cand()));
    step_done("length over 32");

    // subband over 12
    cands = {random_cand(), random_cand(), random_cand()};
    put_set(70, 13, cands);
    step_done("subband over 12");

    // types that do not exist
    put_beat(ingress_header(3, 1, 0));
    put_beat(64'd2);
    put_beat(64'd0);
    put_beat(64'd0);
    put_beat(ingress_header(15, 1, 0));
    put_beat(64'd1);
    put_beat(64'd0);
    step_done("unknown types");

    // a header cuts a set, then a whole report
    put_beat(ingress_header(0, 100, 0));
    put_beat(64'd10);
    for (int k = 0; k < 5; k++) put_beat(cand_beat(random_cand()));
    put_report(60, 0);
    step_done("set cut by a header");

    // a header cuts a header, and a set cut right after its length
    put_beat(ingress_header(0, 20, 0));
    put_beat(ingress_header(0, 21, 0));
    put_beat(64'd4);
    put_beat(ingress_header(1, 0, 0));
    step_done("header cut by a header");

    // configuration lengths of 0 and 33, and a write cut by a header
    put_beat(64'd0);
    put_beat(ingress_header(1, 0, 0));
    put_beat(64'd33);
    for (int k = 0; k < 33; k++) put_beat({24'd0, 8'h05, 32'hDEAD_0000 + k});
    put_beat(ingress_header(1, 0, 0));
    put_beat(64'd2);
    put_beat({24'd0, 8'h05, 32'hBAD0_BAD0});
    step_done("configuration lengths");

    // A configuration packet of length 0 is dropped at its length beat. The
    // 64 beats behind it must be discarded, not taken as its payload.
    put_beat(ingress_header(1, 0, 0));
    put_beat(64'd0);
    for (int k = 0; k < 64; k++) put_beat({24'd0, 8'h05, 32'hD0D0_0000 + k});
    put_beat(ingress_header(2, 0, 0));
    put_beat(64'd0);
    for (int k = 0; k < 64; k++) put_beat({24'd0, 8'(k % 6), 32'd0});
    step_done("configuration length 0");
    put_report(61, 2);
    wait_quiet();

    foreach (ready_layers[k]) request_layer(ready_layers[k]);
    request_layer(60);
    request_layer(61);
    request_layer(21);
    wait_quiet();
    read_all_registers();

    // DROPS clears on a write, then counts a run of bare headers
    put_write(8'h03, 0);
    read_all_registers();
    step_done("DROPS cleared");
    for (int k = 0; k < 300; k++) put_beat(ingress_header(7 + k % 9, 0, 0));
    step_done("bare headers");
    put_report(5, 2);
    read_all_registers();
    request_layer(5);
    wait_quiet();
  endtask

  task automatic test_order();
    cand_t cands [$];

    // another layer's set before subband 12
    put_report(70, 0);
    wait_settled();
    for (int s = 0; s < 6; s++) put_set(40, s, {random_cand(), strong_cand()});
    put_set(70, 6, {strong_cand()});
    put_set(70, 7, {strong_cand()});
    put_set(40, 6, {strong_cand()});
    put_report(41, 0);

    // interleaved reports: the second subband 0 abandons the first report
    for (int s = 0; s < 4; s++) put_set(90, s, {strong_cand(), strong_cand()});
    put_set(91, 0, {strong_cand()});
    for (int s = 1; s < 13; s++) put_set(91, s, {strong_cand(), random_cand()});
    put_set(90, 4, {strong_cand()});

    // a new subband 0 of the same layer restarts it
    for (int s = 0; s < 5; s++) put_set(10, s, {strong_cand()});
    put_report(10, 0);

    // repeated and skipped subbands
    put_set(11, 0, {strong_cand()});
    put_set(11, 1, {strong_cand()});
    put_set(11, 1, {strong_cand()});
    put_set(12, 0, {strong_cand()});
    put_set(12, 2, {strong_cand()});

    // a stray set on a ready layer, then the order restarts at subband 0
    put_set(41, 5, {strong_cand()});
    put_report(120, 0);
    wait_quiet();

    request_layer(70);
    request_layer(40);
    request_layer(41);
    request_layer(90);
    request_layer(91);
    request_layer(10);
    request_layer(11);
    request_layer(12);
    request_layer(120);
    wait_quiet();
    read_all_registers();
  endtask

  // a set in progress, weights in flight, then the core domain alone reset
  task automatic core_reset_in_traffic(bit header_first);
    int layers [4];
    for (int g = 0; g < 4; g++) layers[g] = 32 * g + 3 + g;
    foreach (layers[g]) put_report(layers[g], 0);
    put_write(8'h05, 32'h5555_AAAA);
    put_write(8'h01, 3);
    wait_quiet();

    for (int n = 0; n < 12; n++)
      for (int g = 0; g < 4; g++) put_req(layers[g], $urandom_range(12, 0));
    put_read('{8'h00, 8'h05});
    put_set(50, 0, {strong_cand(), strong_cand()});
    put_beat(ingress_header(0, 51, 0));
    put_beat(64'd32);
    for (int k = 0; k < 32; k++) put_beat(cand_beat(strong_cand()));
    while (csi_q.size() > 20) @(posedge csi_clock);
    while (mon_count[0] < 10 && mon_count[1] < 10) @(posedge core_clock);

    // hold one request and one beat at the ports through the reset
    @(posedge core_clock);
    core_rst_n <= #1ps 1'b0;
    @(posedge core_clock);
    req_q = {};
    put_req(layers[1], 4);
    put_req(layers[2], 13);
    if (header_first) begin
      csi_pause = 1'b1;
      csi_cycles(2);
      csi_q = {};
      put_set(52, 0, {strong_cand()});
      for (int s = 1; s < 13; s++) put_set(52, s, {strong_cand(), random_cand()});
      csi_pause = 1'b0;
    end else begin
      for (int s = 0; s < 13; s++) put_set(53, s, {strong_cand()});
    end
    csi_cycles(8);
    @(posedge core_clock);
    core_rst_n <= #1ps 1'b1;
    while (req_ready_rise < 0) @(posedge core_clock);
    $display("reset_core: req_ready rose %0d cycles after the core reset", req_ready_rise - core_release);
    wait_quiet();

    // every layer not ready, registers at reset, new reports stored
    foreach (layers[g]) request_layer(layers[g]);
    request_layer(header_first ? 52 : 53);
    request_layer(51);
    wait_quiet();
    read_all_registers();
  endtask

  // small sets stream to one lane group while its reads run back to back, so
  // its stores queue up behind the reads
  task automatic put_small_reports(int first_layer, int count);
    cand_t cands [$];
    for (int r = 0; r < count; r++)
      for (int s = 0; s < 13; s++) begin
        cands = {};
        for (int k = 0; k < (s + r) % 3; k++) cands.push_back(strong_cand());
        put_set(first_layer + r, s, cands);
      end
  endtask

  // Core resets swept across one request period of lane group 1 while its
  // stores wait behind reads. Every reset must leave the flags clear and the
  // lane group storing whole reports again.
  task automatic core_reset_behind_reads();
    int target;
    target = 32 + 30;
    for (int offset = 0; offset < 36; offset++) begin
      wait_quiet();
      @(posedge core_clock);
      for (int n = 0; n < 6; n++) put_req(target, n);
      put_small_reports(32 + 20 + offset % 6, 1);
      core_cycles(60 + offset);
      core_rst_n <= #1ps 1'b0;
      @(posedge core_clock);
      req_q = {};
      csi_cycles(4);
      @(posedge core_clock);
      core_rst_n <= #1ps 1'b1;
    end
    wait_quiet();

    // nothing ready after the resets, then the lane group stores again
    request_layer(target);
    for (int r = 0; r < 6; r++) put_req(32 + 20 + r, 12);
    put_report(32 + 26, 0);
    put_small_reports(32 + 27, 2);
    wait_quiet();
    request_layer(32 + 26);
    request_layer(32 + 27);
    request_layer(32 + 28);
    wait_quiet();
    read_all_registers();
  endtask

  // A request waits in the request register behind 6 unanswered requests of
  // lane group 2, whose credit is held low, when the core domain is reset.
  task automatic core_reset_request_held();
    int     group;
    int     layer;
    longint taken;
    longint start;
    group = 2;
    layer = 32 * group + 11;
    wait_quiet();
    rule = RULE_CORE_HELD;
    credit_mode[group] = 2;
    core_cycles(4);

    // seven requests, then one for lane group 1
    taken = reqs_accepted;
    for (int n = 0; n < 7; n++) put_req(layer, n);
    put_req(layer - 32, 2);
    start = cycle;
    while (reqs_accepted < taken + 7 && cycle - start < 200) @(posedge core_clock);
    if (reqs_accepted != taken + 7)
      fail($sformatf("lane group %0d with credit low took %0d requests, expected 7", group, reqs_accepted - taken));

    // req_ready low behind the seventh
    repeat (64) begin
      @(posedge core_clock);
      if (req_ready) begin
        fail($sformatf("req_ready high with a request held behind 6 unanswered ones of lane group %0d", group));
        break;
      end
    end
    if (reqs_accepted != taken + 7)
      fail($sformatf("%0d requests taken past the one held for lane group %0d", reqs_accepted - taken - 7, group));

    @(posedge core_clock);
    core_rst_n <= #1ps 1'b0;
    @(posedge core_clock);
    req_q = {};
    credit_mode[group] = 0;
    csi_cycles(8);
    @(posedge core_clock);
    core_rst_n <= #1ps 1'b1;
    while (req_ready_rise < 0) @(posedge core_clock);

    // nothing answers the lost requests
    core_cycles(200);
    put_req(layer, 12);
    put_req(layer - 32, 5);
    wait_quiet();
    rule = "";
  endtask

  // traffic with test_mode at 1 and scan_en at 0, both domains on scan_clk
  // and both resets taken straight from the ports
  task automatic scan_clocked_traffic();
    int layers [4];
    for (int g = 0; g < 4; g++) layers[g] = 32 * g + 27 - g;
    wait_quiet();

    // test_mode changes only inside a reset of both domains
    @(posedge csi_clock);
    core_rst_n <= #1ps 1'b0;
    csi_rst_n  <= #1ps 1'b0;
    csi_cycles(6);
    test_mode <= #1ps 1'b1;
    csi_cycles(2);
    reset_both();
    core_cycles(30);

    put_write(8'h05, 32'h0BAD_F00D);
    put_write(8'h01, 6);
    foreach (layers[g]) put_report(layers[g], 0);
    put_read('{8'h00, 8'h01, 8'h05});
    wait_settled();
    foreach (layers[g]) begin
      request_layer(layers[g]);
      put_req(layers[g] + 1, g);
    end
    put_req(layers[0], 14);
    wait_quiet();
    read_all_registers();
  endtask

  task automatic test_reset_core();
    core_reset_in_traffic(1'b0);
    core_reset_in_traffic(1'b1);
    core_reset_behind_reads();
    core_reset_request_held();
    scan_clocked_traffic();
  endtask

  // ==========================================================================
  // CSI reset against configuration packets and drops
  // ==========================================================================

  // csi reset while lane group 0 sends the readback
  task automatic csi_reset_in_readback(int count, int sent);
    longint start;
    wait_quiet();
    put_read_cycled(count);
    start = cycle;
    while (!(mon_type[0] == 5 && mon_count[0] >= sent + 2)) begin
      @(posedge core_clock);
      if (cycle - start > 5000) begin
        fail($sformatf("no readback for a read of %0d addresses", count));
        return;
      end
    end
    reset_csi(5);
    put_read('{8'h00, 8'h05});
    wait_quiet();
  endtask

  // The core side has begun a configuration packet by BEGUN_CYCLES core_clk
  // cycles after its last beat. An earlier reset may lose the packet whole
  // instead, so its readback is then optional and the registers may keep
  // their old values.
  task automatic csi_reset_after_config(bit read, int delay);
    int range_before;
    int scratch_before;
    int drops_before;
    put_write(8'h03, 0);
    wait_quiet();
    if (!read) begin
      put_beat(ingress_header(7, 0, 0));
      wait_csi_drained();
    end
    range_before   = reg_range;
    scratch_before = reg_scratch;
    drops_before   = reg_drops;
    if (read) begin
      put_read_cycled(32);
    end else begin
      put_beat(ingress_header(1, 0, 0));
      put_beat(64'd32);
      for (int k = 0; k < 31; k++) put_beat({24'd0, 8'h05, 32'h1000 + k});
      put_beat({24'd0, 8'h03, 32'd0});
    end
    wait_csi_drained();
    if (delay < BEGUN_CYCLES && read) rb_optional[rb_optional.size() - 1] = 1'b1;
    if (delay < BEGUN_CYCLES && !read) begin
      alt_valid   = 1'b1;
      alt_range   = range_before;
      alt_scratch = scratch_before;
      alt_drops   = drops_before;
    end
    reset_csi_after_cycles(delay, 5);
    put_read('{8'h05, 8'h03});
    wait_quiet();
    drop_optional_readbacks();

    // fresh writes make both outcomes agree again
    put_write(8'h03, 0);
    put_write(8'h05, 32'h5A00 + delay);
    wait_csi_drained();
    alt_valid = 1'b0;
  endtask

  // a packet error found at the ingress a few csi_clk cycles before the reset
  task automatic csi_reset_after_drop(int kind, int delay);
    int layer;
    layer = 100 + delay % 8;
    put_write(8'h03, 0);
    wait_quiet();
    case (kind)
      // bad type
      0: put_beat(ingress_header(3 + delay % 13, 0, 0));
      // subband over 12
      1: put_beat(ingress_header(0, layer, 13));
      // length over 32
      2: begin
        put_beat(ingress_header(0, layer, 0));
        put_beat(64'd40);
      end
      // configuration length 0
      3: begin
        put_beat(ingress_header(1, 0, 0));
        put_beat(64'd0);
      end
      // set cut by a header, whose own packet the reset then cuts
      4: begin
        put_beat(ingress_header(0, layer, 0));
        put_beat(64'd4);
        put_beat(cand_beat(strong_cand()));
        put_beat(ingress_header(0, 110, 0));
      end
      // surplus beat after a set
      default: begin
        put_set(layer, 0, {strong_cand()});
        put_beat(64'd1);
      end
    endcase
    reset_csi_after_beat(delay, 5);
    put_read('{8'h03});
    wait_quiet();
  endtask

  // a ready layer's subband 0 set cut by a header of a bad type
  task automatic csi_reset_after_cut_set(int layer, int payload, int delay, int csi_len);
    put_write(8'h03, 0);
    put_report(layer, 2);
    wait_quiet();
    put_beat(ingress_header(0, layer, 0));
    put_beat(64'd8);
    for (int k = 0; k < payload; k++) put_beat(cand_beat(strong_cand()));
    put_beat(ingress_header(3 + payload, 0, 0));
    reset_csi_after_cycles(delay, csi_len);
    wait_settled();
    put_req(layer, 0);
    put_req(layer, payload);
    put_req(layer, 12);
    put_read('{8'h03});
    wait_quiet();
  endtask

  // surplus beats after a subband 12 set, straight after it or once stored
  task automatic csi_reset_after_surplus(int layer, int kind, int delay, bit late);
    put_write(8'h03, 0);
    wait_quiet();
    put_report(layer, kind);
    if (late) wait_settled();
    put_beat(64'd5);
    reset_csi_after_cycles(delay, 4 + delay % 3);
    wait_settled();
    put_req(layer, 0);
    put_req(layer, 6);
    put_req(layer, 12);
    read_all_registers();
  endtask

  // A set's last candidate is read no earlier than in the cycle that ends
  // count + 5 core_clk edges after the first core_clk edge behind the fourth
  // csi_clk edge after its last beat. The ingress pipeline and the buffer
  // write take the four csi_clk edges, the buffer handover takes two core_clk
  // edges through its synchronizer, and the reader issues the descriptor read
  // and then one candidate read a cycle, each used 3 cycles after issue. A
  // csi reset marks the buffer stale at the first csi_clk edge that samples
  // it low, and the reader sees the mark from the second core_clk edge after
  // that one. A set still being read then must be abandoned, which holds when
  // the mark is seen no later than count + 4 edges after the first edge above.
  // A later reset may leave the set stored.
  task automatic csi_reset_in_selection(int count, int delay);
    cand_t  cands [$];
    int     lost;
    longint margin;
    bit     stored;
    wait_quiet();
    for (int k = 0; k < count; k++) cands.push_back(strong_cand());
    put_set(16 + count, 0, cands);
    reset_csi_after_beat(delay, 5);
    margin = handover_cycle + count + 3 - entry_cycle;
    if (margin == 0) last_read_hits++;

    // outcome read from SETS
    lost = sets_lost;
    put_read('{8'h02});
    wait_quiet();
    stored = sets_lost == lost;
    $display("%s: set of %0d, csi reset %0d csi_clk cycles after its last beat, seen by the reader %0d cycles ahead of its last read: %s",
             test_name, count, delay + 1, margin, stored ? "stored" : "abandoned");
    if (stored && margin >= 0)
      fail($sformatf("set of %0d stored although the csi reset reached the reader %0d cycles ahead of its last candidate read",
                     count, margin));
  endtask

  task automatic test_reset_csi();
    int layers [4];
    int read_counts [11];
    int read_sent [11];
    int config_delays [24];
    int layer;
    int kind;
    int payload;
    int delay;
    int length;
    bit late;
    for (int g = 0; g < 4; g++) layers[g] = 32 * g + 17;
    foreach (layers[g]) put_report(layers[g], 0);
    put_write(8'h05, 32'hCAFE_F00D);
    for (int s = 0; s < 5; s++) put_set(60, s, {strong_cand(), strong_cand()});
    wait_settled();

    // requests keep flowing while the csi domain is reset at payload beat 12
    credit_mode = '{1, 0, 0, 0};
    for (int n = 0; n < 40; n++)
      for (int g = 0; g < 4; g++) put_req(layers[g], $urandom_range(12, 0));
    put_beat(ingress_header(0, 60, 5));
    put_beat(64'd32);
    for (int k = 0; k < 32; k++) put_beat(cand_beat(strong_cand()));
    while (csi_q.size() > 32 - 12) @(posedge csi_clock);
    reset_csi(6);

    // the rest of the cut set is discarded, and the report breaks at subband 6
    put_set(60, 6, {strong_cand()});
    put_set(60, 7, {strong_cand()});
    put_report(61, 0);
    wait_quiet();
    credit_mode = '{0, 0, 0, 0};

    // a subband 0 header waits at the port through a reset between sets
    csi_pause = 1'b1;
    put_report(62, 0);
    @(posedge csi_clock);
    csi_rst_n <= #1ps 1'b0;
    csi_cycles(1);
    csi_pause = 1'b0;
    csi_cycles(5);
    csi_rst_n <= #1ps 1'b1;
    wait_settled();

    // cut, then a subband 0 of the same layer is accepted
    put_set(63, 0, {strong_cand()});
    wait_settled();
    put_beat(ingress_header(0, 63, 1));
    put_beat(64'd20);
    for (int k = 0; k < 20; k++) put_beat(cand_beat(strong_cand()));
    while (csi_q.size() > 8) @(posedge csi_clock);
    reset_csi(4);
    put_report(63, 0);
    wait_quiet();

    foreach (layers[g]) request_layer(layers[g]);
    request_layer(60);
    request_layer(61);
    request_layer(62);
    request_layer(63);
    wait_quiet();
    read_all_registers();

    // configuration packets that the core side had begun finish whole
    rule = RULE_CSI_CONFIG;
    read_counts = '{32, 32, 32, 32, 32, 16, 16, 8, 8, 4, 1};
    read_sent   = '{ 5,  0,  1, 13, 29,  3, 14, 0, 6, 2, 0};
    foreach (read_counts[k]) csi_reset_in_readback(read_counts[k], read_sent[k]);
    config_delays = '{0, 5, 10, 15, 25, 40, 60,
                      0, 4, 8, 12, 15, 16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56, 60};
    foreach (config_delays[k]) csi_reset_after_config(k < 7, config_delays[k]);
    read_all_registers();

    // drops found at the ingress are counted, with their flag clears
    rule = RULE_CSI_DROPS;
    for (int k = 0; k < 54; k++) csi_reset_after_drop(k / 9, k % 9);
    for (int k = 0; k < 16; k++) begin
      payload = k / 2;
      layer   = (k % 2 == 0) ? 96 + payload     : 64 + payload;
      delay   = (k % 2 == 0) ? 2 + payload % 6  : 7 - payload % 6;
      length  = (k % 2 == 0) ? 4 + payload % 3  : 6 - payload % 3;
      csi_reset_after_cut_set(layer, payload, delay, length);
    end
    for (int k = 0; k < 25; k++) begin
      late  = k >= 20;
      delay = late ? 3 * (k - 20) : 4 + 4 * (k / 2);
      kind  = (late || k % 2 == 0) ? 2 : 0;
      layer = late ? 30 : ((kind == 2) ? 40 : 50) + delay / 4;
      csi_reset_after_surplus(layer, kind, delay, late);
    end

    // resets across the end of selection
    rule = RULE_CSI_SELECT;
    for (int count = 7; count <= 12; count++)
      for (int k = 0; k < 6; k++) csi_reset_in_selection(count, (2 * count) / 3 + 3 + k);
    if (last_read_hits == 0) fail("no csi reset of the sweep reached the reader in the cycle of a last candidate read");
    rule = "";
    read_all_registers();
  endtask

  task automatic test_credit();
    int layers [8];
    for (int g = 0; g < 4; g++) begin
      layers[2 * g]     = 32 * g + 8;
      layers[2 * g + 1] = 32 * g + 9;
      put_report(layers[2 * g], 0);
      put_report(layers[2 * g + 1], 1);
    end
    wait_settled();

    // random stalls on every lane group, long and short
    credit_mode = '{1, 1, 1, 1};
    for (int n = 0; n < 40; n++) begin
      for (int g = 0; g < 4; g++) put_req(layers[2 * g + (n % 2)], $urandom_range(12, 0));
      if (n % 10 == 5) put_read('{8'h00, 8'h01, 8'h05});
    end
    wait_quiet();

    // credit low from the start of a packet, then alternating every cycle
    credit_mode = '{2, 2, 2, 2};
    for (int g = 0; g < 4; g++) put_req(layers[2 * g], 12);
    core_cycles(60);
    credit_mode = '{3, 3, 3, 3};
    for (int n = 0; n < 8; n++)
      for (int g = 0; g < 4; g++) put_req(layers[2 * g + 1], n);
    put_read('{8'h01});
    wait_responses();

    // credit dropped in the middle of a vector, on each lane group
    credit_mode = '{0, 0, 0, 0};
    for (int g = 0; g < 4; g++) begin
      put_req(layers[2 * g], 3);
      put_req(layers[2 * g + 1], 7);
      while (mon_count[g] < 13) @(posedge core_clock);
      credit_mode[g] = 2;
      core_cycles(30);
      credit_mode[g] = 0;
      wait_responses();
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // SETS order and readback pace
  // ==========================================================================

  // SETS read right behind sets of several sizes
  task automatic sets_in_packet_order();
    int    sizes [6];
    int    gaps [5];
    cand_t cands [$];
    sizes = '{3, 0, 1, 8, 16, 32};
    gaps  = '{0, 5, 15, 40, 60};
    foreach (sizes[k]) begin
      wait_quiet();
      foreach (gaps[j]) begin
        cands = {};
        for (int n = 0; n < sizes[k]; n++) cands.push_back(strong_cand());
        put_set(5, 0, cands);
        if (gaps[j] > 0) begin
          wait_csi_drained();
          core_cycles(gaps[j]);
        end
        put_read('{8'h02});
      end
    end

    // the first sets of a report, a set out of order, a set with surplus beats
    wait_quiet();
    for (int s = 0; s < 5; s++) put_set(6, s, {strong_cand(), strong_cand()});
    put_read('{8'h02, 8'h03});
    put_set(6, 9, {strong_cand()});
    put_read('{8'h02, 8'h03});
    put_set(7, 0, {strong_cand(), strong_cand(), strong_cand()});
    put_beat(64'd3);
    put_read('{8'h02, 8'h03});
    wait_quiet();
  endtask

  task automatic readback_dense();
    int lengths [8];
    lengths = '{1, 2, 3, 4, 6, 8, 16, 32};
    foreach (lengths[k]) begin
      wait_quiet();
      check_dense = 1'b1;
      put_read_cycled(lengths[k]);
      wait_quiet();
      check_dense = 1'b0;
    end
  endtask

  // reads of up to 4 addresses while lane group 0 answers requests back to back
  task automatic readback_rate(int layer, int count, int period);
    int     addrs [$];
    int     choices [4];
    longint next_read;
    choices = '{8'h00, 8'h01, 8'h05, 8'h06};
    for (int k = 0; k < count; k++) addrs.push_back(choices[k]);
    wait_quiet();
    for (int n = 0; n < 260; n++) put_req(layer, n % 13);
    next_read  = cycle;
    rate_from  = cycle + 256;
    rate_to    = rate_from + 6400;
    rate_count = 0;
    rate_last  = -1;
    rate_gap   = 0;
    while (cycle < rate_to) begin
      if (cycle >= next_read) begin
        put_read(addrs);
        next_read += period;
      end
      @(posedge core_clock);
    end
    $display("readback pace: a read of %0d addresses every %0d cycles, %0d weight packets in 6400 cycles, longest gap %0d",
             count, period, rate_count, rate_gap);
    if (req_q.size() == 0) fail("request queue ran dry inside the rate window");
    if (rate_count < 200)
      fail($sformatf("lane group 0 carried %0d weight packets in 6400 cycles with a read of %0d addresses every %0d cycles, expected 200",
                     rate_count, count, period));
    wait_quiet();
  endtask

  task automatic test_config_readback();
    int    addrs [$];
    cand_t cands [$];
    int    read_counts [5];
    int    read_periods [5];

    put_read('{8'h00});
    put_write(8'h05, 32'hFFFF_FFFF);
    put_read('{8'h05});
    put_write(8'h05, 32'hA5A5_5A5A);
    put_write(8'h00, 32'h0);
    put_write(8'h02, 32'h77);
    put_write(8'h04, 32'h99);
    put_write(8'h06, 32'h1234);
    put_write(8'hFF, 32'h1234);
    for (int r = 0; r < 16; r++) begin
      put_write(8'h01, r);
      put_read('{8'h01});
    end

    // a packet of 32 addresses, and a write of two registers at once
    addrs = {};
    for (int k = 0; k < 32; k++) addrs.push_back((k * 37) % 9);
    put_read(addrs);
    put_beat(ingress_header(1, 0, 0));
    put_beat(64'd2);
    put_beat({24'd0, 8'h05, 32'h0F0F_0F0F});
    put_beat({24'd0, 8'h01, 32'h0000_0005});
    read_all_registers();

    // range writes between reports and between the sets of one report
    put_write(8'h01, 2);
    for (int s = 0; s < 13; s++) begin
      cands = {};
      for (int k = 0; k < 12; k++) cands.push_back(random_cand());
      if (s == 4) put_write(8'h01, 12);
      if (s == 9) put_write(8'h01, 0);
      put_set(33, s, cands);
    end
    put_write(8'h01, 6);
    put_report(34, 0);
    wait_settled();

    // readback merged with weights on lane group 0
    counters_exact = 1'b0;
    for (int n = 0; n < 30; n++) begin
      put_req(33, n % 13);
      put_req(34, (n * 5) % 13);
      if (n % 3 == 0) put_read('{8'h00, 8'h05, 8'h01, 8'h04});
    end
    wait_quiet();
    counters_exact = 1'b1;
    put_write(8'h03, 32'h1);
    read_all_registers();

    rule = RULE_SETS_ORDER;
    sets_in_packet_order();

    rule = RULE_RB_DENSE;
    readback_dense();

    rule = RULE_RB_RATE;
    put_report(8, 1);
    wait_settled();
    read_counts  = '{4, 4, 1, 2, 3};
    read_periods = '{128, 64, 128, 96, 48};
    foreach (read_counts[k]) readback_rate(8, read_counts[k], read_periods[k]);
    rule = "";
    read_all_registers();

    readback_spacing();
  endtask

  task automatic test_not_ready();
    int layer;
    int nr_before;
    layer = 64 + 21;
    put_report(layer, 1);
    put_report(64 + 22, 0);
    wait_settled();
    request_layer(layer);
    wait_responses();

    // a new report arrives while the layer is requested back to back
    nr_before = resp_not_ready;
    csi_gap_pct = 20;
    put_report(layer, 1);
    while (csi_q.size() > 0) begin
      put_req(layer, $urandom_range(12, 0));
      put_req(64 + 22, $urandom_range(12, 0));
      put_req(layer, 13 + $urandom_range(2, 0));
      core_cycles(40);
    end
    for (int n = 0; n < 20; n++) put_req(layer, $urandom_range(12, 0));
    wait_responses();
    $display("not_ready: %0d old, %0d not ready, %0d new answers", resp_old, resp_not_ready, resp_new);
    if (resp_not_ready == nr_before) fail("no request saw the layer not ready during its update");
    wait_quiet();
    request_layer(layer);
    request_layer(64 + 22);
    wait_quiet();
    read_all_registers();
  endtask

  // ==========================================================================
  // Readback spacing
  // ==========================================================================

  // The first read is placed offset cycles after a weight header on lane
  // group 0. The window opens half a packet period after a header, so that a
  // header moved by less than 16 cycles is still counted once.
  task automatic readback_phase(int layer, int count, int spacing, int offset);
    int     addrs [$];
    int     choices [4];
    longint start;
    longint next_read;
    choices = '{8'h00, 8'h01, 8'h05, 8'h06};
    for (int k = 0; k < count; k++) addrs.push_back(choices[k]);
    wait_quiet();

    // requests that outlast the window
    for (int n = 0; n < 224; n++) put_req(layer, n % 13);
    start = cycle;
    while (last_header < start && cycle < start + 100) @(posedge core_clock);
    if (last_header < start) begin
      fail($sformatf("no weight packet on lane group 0 for a read of %0d addresses every %0d cycles from offset %0d",
                     count, spacing, offset));
      return;
    end

    // reads through the window
    next_read  = last_header + offset;
    rate_from  = last_header + 272;
    rate_to    = rate_from + 6400;
    rate_count = 0;
    rate_last  = -1;
    rate_gap   = 0;
    while (cycle < rate_to) begin
      if (cycle >= next_read) begin
        put_read(addrs);
        next_read += spacing;
      end
      @(posedge core_clock);
    end

    $display("readback spacing: a read of %0d addresses every %0d cycles from offset %0d, %0d weight packets in 6400 cycles, longest gap %0d",
             count, spacing, offset, rate_count, rate_gap);
    if (req_q.size() == 0)
      fail($sformatf("request queue ran dry inside the window of a read of %0d addresses every %0d cycles from offset %0d",
                     count, spacing, offset));
    if (rate_count < 200)
      fail($sformatf("lane group 0 carried %0d weight packets in 6400 cycles with a read of %0d addresses every %0d cycles from offset %0d, expected 200",
                     rate_count, count, spacing, offset));
  endtask

  task automatic readback_spacing();
    int spacings [12];
    int offsets [$];
    int errors_before;
    int configurations;
    int failed;

    // The sweep runs for about 0.8 ms, past the usual watchdog.
    watchdog_ns = SWEEP_WATCHDOG_NS;
    spacings    = '{32, 64, 96, 128, 160, 192, 33, 45, 77, 131, 199, 200};

    rule = RULE_RB_SPACING;
    put_report(8, 1);
    wait_settled();

    // A spacing that is a multiple of the packet period keeps the phase of
    // its first read, so four phases are tried. The others drift through all.
    configurations = 0;
    failed         = 0;
    for (int count = 1; count <= 4; count++) begin
      foreach (spacings[k]) begin
        if (spacings[k] % 32 == 0) offsets = '{0, 8, 16, 24};
        else                       offsets = '{0};
        foreach (offsets[j]) begin
          errors_before = errors;
          readback_phase(8, count, spacings[k], offsets[j]);
          configurations++;
          if (errors > errors_before) failed++;
        end
      end
    end
    $display("readback spacing: %0d of %0d configurations failed", failed, configurations);
    rule = "";
    read_all_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    for (int g = 0; g < 4; g++) begin
      mon_count[g]       = 0;
      credit_mode[g]     = 0;
      credit_low_left[g] = 0;
    end
    for (int l = 0; l < 128; l++) snap_not_ready(l, 0, 0);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, KEPT %0d", test_name, KEPT);

    reset_both();
    core_cycles(30);

    case (test_name)
      "workload":        test_workload();
      "reports":         test_reports();
      "model_cases":     test_model_cases();
      "select_order":    test_select_order();
      "cap_share":       test_cap_share();
      "malformed":       test_malformed();
      "order":           test_order();
      "reset_core":      test_reset_core();
      "reset_csi":       test_reset_csi();
      "credit":          test_credit();
      "config_readback": test_config_readback();
      "not_ready":       test_not_ready();
      default:           fail({"unknown test ", test_name});
    endcase

    wait_quiet();
    $display("%s: %0d requests, %0d readback packets, %0d beats in, %0d cycles",
             test_name, reqs_accepted, rb_packets_done, beats_accepted, cycle);
    $display("credit: %0d beats after credit seen only one cycle earlier, %0d only two cycles earlier",
             beats_direct_only, beats_registered_only);
    finish_bench();
  end

endmodule
