// Lookup pipeline, stages 1 to 8.
module ptw_lookup
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           bist_active,
  input  logic [3:0]                     cfg_ptab_size,

  // ISSUE
  input  logic [NUM_PORTS-1:0]           grant_port,
  input  logic                           secondary,
  input  logic                           grant_fill,
  input  logic                           grant_sweep,
  input  logic                           grant_context,
  input  key_t [NUM_PORTS-1:0]           port_key,
  input  logic [NUM_PORTS-1:0][1:0]      port_free_slot,

  // FILL SOURCE
  input  logic [CTX_W-1:0]               fill_ctx,
  input  logic [1:0]                     fill_beat,
  input  logic                           fill_last,
  input  logic [6:0]                     fill_set,
  input  logic [GC_TAG_W-1:0]            fill_tag,
  input  logic [255:0]                   fill_data,
  input  logic [NUM_CONTEXTS-1:0]        fill_ok,

  // SWEEP SOURCE
  input  logic [2:0]                     sweep_mode,
  input  logic [6:0]                     sweep_set,
  input  logic [GC_TAG_W-1:0]            sweep_tag,
  input  logic                           sweep_last,
  input  logic                           after_sweep,
  output logic                           sweep_done,

  // CONTEXT SOURCE
  input  logic [2:0]                     context_kind,
  input  logic [CTX_W-1:0]               context_ctx,
  input  logic [6:0]                     context_set,
  input  logic [GC_TAG_W-1:0]            context_tag,

  // PARTITION ENTRY CACHE
  input  logic [NUM_PORTS-1:0]           port_pate_hit,     // lookups of the input registers
  input  logic [NUM_PORTS-1:0][7:0]      port_pate_match,
  input  logic [7:0][51:18]              pate_table_base,
  input  logic [7:0][4:0]                pate_table_size,
  output logic [LPID_W-1:0]              alloc_pate_lpid,   // stage 7
  input  logic                           alloc_pate_hit,
  input  pate_t                          alloc_pate_entry,

  // MERGE MATCH
  output key_t                           merge_key,
  input  logic [NUM_CONTEXTS-1:0]        merge_match,
  input  logic [NUM_CONTEXTS-1:0]        context_freeing,
  input  logic [NUM_CONTEXTS-1:0]        context_free,

  // CONTEXT DATA, SELECTED AT STAGES 4 AND 5
  output logic [CTX_W-1:0]               set_ctx,
  input  logic [25:12]                   set_gra,
  output logic [CTX_W-1:0]               data_ctx,
  input  logic [LPID_W-1:0]              data_lpid,
  input  logic [51:12]                   data_gra,
  input  host_t                          data_host,
  input  directory_t                     data_directory,

  // INVALIDATION
  input  logic                           inv_active,
  input  logic                           inv_all,
  input  logic                           inv_whole,
  input  logic [LPID_W-1:0]              inv_lpid,
  input  logic [77:12]                   inv_vpn,
  input  logic [1:0]                     inv_psize,
  input  logic [51:7]                    victim_gra,
  input  logic [51:7]                    victim_mask,

  // STAGE 8: RESPONSES
  output logic [NUM_PORTS-1:0]           done_valid,
  output logic [1:0]                     done_slot,
  output result_t                        done_result,
  output logic                           reservation_return,

  // STAGE 8: WALK COMMIT
  output logic                           commit_alloc,
  output logic                           commit_merge,
  output logic [NUM_CONTEXTS-1:0]        commit_target,
  output logic [NUM_QSLOTS-1:0]          commit_requester,
  output key_t                           commit_key,
  output logic [HASH_W-1:0]              commit_hash,
  output logic                           commit_match,
  output logic [51:12]                   commit_page,
  output logic [9:0]                     commit_attr,
  output logic                           commit_pate_hit,
  output pate_t                          commit_pate,
  output logic                           commit_restart,
  output logic [NUM_CONTEXTS-1:0]        merge_pending,

  // STAGE 8: CONTEXT SLOT RESULTS
  output logic                           result_valid,
  output logic [CTX_W-1:0]               result_ctx,
  output logic                           result_htc_hit,
  output host_t                          result_host,
  output logic                           result_wc_hit,
  output directory_t                     result_directory,
  output logic                           result_after_sweep,

  // FILL RELEASE
  input  logic                           drop_release,
  input  logic [CTX_W-1:0]               drop_ctx,
  output logic                           fill_release,
  output logic [CTX_W-1:0]               fill_release_ctx,

  output logic                           busy,
  output logic [1023:0]                  group_q,

  // GROUP CACHE MACROS
  output logic [1:0]                     gc_tag_ce,
  output logic [1:0]                     gc_tag_we,
  output logic [1:0][6:0]                gc_tag_addr,
  output logic [1:0][63:0]               gc_tag_wdata,
  input  logic [1:0][63:0]               gc_tag_rdata,
  output logic [7:0]                     gc_data_ce,
  output logic [7:0]                     gc_data_we,
  output logic [7:0][7:0]                gc_data_addr,
  output logic [7:0][127:0]              gc_data_wdata,
  input  logic [7:0][127:0]              gc_data_rdata,

  // HOST TRANSLATION CACHE MACROS
  output logic [3:0]                     htc_tag_ce,
  output logic [3:0]                     htc_tag_we,
  output logic [3:0][6:0]                htc_tag_addr,
  output logic [3:0][63:0]               htc_tag_wdata,
  input  logic [3:0][63:0]               htc_tag_rdata,
  output logic [3:0]                     htc_data_ce,
  output logic [3:0]                     htc_data_we,
  output logic [3:0][6:0]                htc_data_addr,
  output logic [3:0][63:0]               htc_data_wdata,
  input  logic [3:0][63:0]               htc_data_rdata,

  // WALK CACHE MACROS
  output logic [3:0]                     wc_tag_ce,
  output logic [3:0]                     wc_tag_we,
  output logic [3:0][4:0]                wc_tag_addr,
  output logic [3:0][45:0]               wc_tag_wdata,
  input  logic [3:0][45:0]               wc_tag_rdata,
  output logic [3:0]                     wc_data_ce,
  output logic [3:0]                     wc_data_we,
  output logic [3:0][4:0]                wc_data_addr,
  output logic [3:0][45:0]               wc_data_wdata,
  input  logic [3:0][45:0]               wc_data_rdata
);

  localparam int N = NUM_CONTEXTS;

  // SLOT HEADER
  typedef struct packed {
    logic [2:0]        kind;
    logic              secondary;
    logic [1:0]        port;
    logic [1:0]        queue_slot;
    logic [CTX_W-1:0]  ctx;
    key_t              key;
    logic [3:0]        fault;
    logic [6:0]        index;        // set of a fill or sweep
    logic [2:0]        sweep_mode;
    logic              after_sweep;
    logic              last_sweep;
  } header_t;

  logic [7:1]              slot_valid;
  header_t [7:1]           p;          // p[k] is loaded at the end of stage k
  logic [7:2][N-1:0]       merge_vector;
  logic [6:2][5:1]         key_equal;  // key equal to the slot that many stages ahead
  logic [7:1][HASH_W-1:0]  hash;

  // STAGE 1: SOURCE SELECT
  // The hash, the partition entry match and the table-size check of every
  // input register are formed beside the arbiter, and the grant selects.
  header_t                          s1;
  logic                             s1_valid;
  logic [HASH_W-1:0]                s1_hash;
  logic [NUM_PORTS-1:0][HASH_W-1:0] port_hash;
  logic [NUM_PORTS-1:0]             port_outside;
  key_t                             selected_key;
  logic [1:0]                       selected_port;
  logic [HASH_W-1:0]                selected_hash;
  logic                             selected_outside;
  logic                             selected_pate_hit;
  logic [7:0]                       selected_match;
  logic [51:18]                     selected_base;
  logic [4:0]                       selected_size;
  logic                             new_request;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_hash
    ptw_hash u_hash (
      .vpn   (port_key[port].vpn),
      .psize (port_key[port].psize),
      .hash  (port_hash[port])
    );
  end

  // TABLE SIZE CHECK
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      port_outside[port] = 1'b0;
      for (int bit_index = 0; bit_index < LPID_W; bit_index++) begin
        if (port_key[port].lpid[bit_index] && bit_index >= int'(cfg_ptab_size)) begin
          port_outside[port] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    selected_key = '0;
    selected_port = 2'd0;
    selected_hash = '0;
    selected_outside = 1'b0;
    selected_pate_hit = 1'b0;
    selected_match = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (grant_port[port]) begin
        selected_key = selected_key | port_key[port];
        selected_port = selected_port | 2'(port);
        selected_hash = selected_hash | port_hash[port];
        selected_outside = selected_outside | port_outside[port];
        selected_pate_hit = selected_pate_hit | port_pate_hit[port];
        selected_match = selected_match | port_pate_match[port];
      end
    end
    selected_base = '0;
    selected_size = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (selected_match[entry]) begin
        selected_base = selected_base | pate_table_base[entry];
        selected_size = selected_size | pate_table_size[entry];
      end
    end
  end

  assign new_request = |grant_port;

  logic                    p1_pate_hit;
  logic [51:18]            p1_table_base;
  logic [4:0]              p1_table_size;
  logic [GC_TAG_W-1:0]     p1_tag;
  logic [1:0]              p1_beat;
  logic                    p1_last;
  logic                    p1_ok;
  logic                    fill_head_ok;

  always_comb begin
    fill_head_ok = 1'b0;
    for (int context_index = 0; context_index < N; context_index++) begin
      if (fill_ctx == CTX_W'(context_index)) begin
        fill_head_ok = fill_ok[context_index];
      end
    end
  end

  always_comb begin
    s1 = '0;
    s1_valid = secondary || new_request || grant_fill || grant_sweep || grant_context;
    s1_hash = selected_hash;
    if (secondary) begin
      s1 = p[1];
      s1.secondary = 1'b1;
      s1.index = ~hash[1][6:0];
      s1_hash = hash[1];
    end else if (new_request) begin
      s1.kind = SLOT_REQUEST;
      s1.port = selected_port;
      s1.queue_slot = port_free_slot[selected_port];
      s1.key = selected_key;
      s1.index = selected_hash[6:0];
      if (selected_key.psize == PSIZE_RSVD) begin
        s1.fault = FAULT_PSIZE_RSVD;
      end else if (selected_outside) begin
        s1.fault = FAULT_PART_INVALID;
      end
    end else if (grant_fill) begin
      s1.kind = SLOT_GROUP_FILL;
      s1.ctx = fill_ctx;
      s1.index = fill_set;
    end else if (grant_sweep) begin
      s1.kind = SLOT_SWEEP;
      s1.index = sweep_set;
      s1.sweep_mode = sweep_mode;
      s1.last_sweep = sweep_last;
    end else if (grant_context) begin
      s1.kind = context_kind;
      s1.ctx = context_ctx;
      s1.index = context_set;
    end
    s1.after_sweep = after_sweep;
  end

  always_ff @(posedge clk) begin
    if (!secondary) begin
      p1_pate_hit <= selected_pate_hit;
      p1_table_base <= selected_base;
      p1_table_size <= selected_size;
    end
    if (grant_sweep) begin
      p1_tag <= sweep_tag;
    end else if (grant_context) begin
      p1_tag <= context_tag;
    end else begin
      p1_tag <= fill_tag;
    end
    p1_beat <= fill_beat;
    p1_last <= fill_last;
    p1_ok <= fill_head_ok;
  end

  // Fill data loads only on fill slots.
  logic         fill_clk;
  logic [255:0] p1_data;

  ptw_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (grant_fill),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    p1_data <= fill_data;
  end

  // STAGE 2: GROUP ADDRESS AND MERGE MATCH
  logic [51:7]         group_gra;
  logic                s2_request;
  logic [GC_TAG_W-1:0] s2_tag;
  logic [N-1:0]        alloc_now;
  logic                alloc_valid;

  assign s2_request = slot_valid[1] && p[1].kind == SLOT_REQUEST;
  assign group_gra = group_address(p1_table_base, p1_table_size, hash[1], p[1].secondary);
  assign s2_tag = s2_request ? {p[1].key.lpid, group_gra[51:14]} : p1_tag;
  assign merge_key = p[1].key;

  // SLOT SHIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[6:1], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    p[1] <= s1;
    for (int stage = 2; stage <= 7; stage++) begin
      p[stage] <= p[stage - 1];
    end
    hash[1] <= s1_hash;
    for (int stage = 2; stage <= 7; stage++) begin
      hash[stage] <= hash[stage - 1];
    end
  end

  // MERGE VECTOR
  // Found at stage 2 and kept current: a context that answers drops out,
  // and one allocated later with an equal key is added.
  always_ff @(posedge clk) begin
    merge_vector[2] <= (merge_match & ~context_freeing)
                       | (alloc_now & {N{p[1].key == p[7].key}});
    for (int distance = 1; distance <= 5; distance++) begin
      key_equal[2][distance] <= p[1].key == p[1 + distance].key;
    end
    for (int stage = 3; stage <= 7; stage++) begin
      merge_vector[stage] <= (merge_vector[stage - 1] & ~context_freeing)
                             | (alloc_now & {N{key_equal[stage - 1][8 - stage]}});
      key_equal[stage] <= key_equal[stage - 1];
    end
  end

  // STAGES 2 TO 4: GROUP CACHE
  logic       gc_hit;
  logic [7:0][127:0] group_data;

  ptw_group_cache #(
    .NUM_CONTEXTS (N)
  ) u_group_cache (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bist_active      (bist_active),
    .s2_lookup        (s2_request && p1_pate_hit && p[1].fault == FAULT_NONE),
    .s2_probe         (slot_valid[1] && p[1].kind == SLOT_GROUP_PROBE),
    .s2_fill          (slot_valid[1] && p[1].kind == SLOT_GROUP_FILL),
    .s2_sweep         (slot_valid[1] && p[1].kind == SLOT_SWEEP),
    .s2_set           (p[1].index),
    .s2_tag           (s2_tag),
    .s2_ctx           (p[1].ctx),
    .s2_beat          (p1_beat),
    .s2_last          (p1_last),
    .s2_ok            (p1_ok),
    .s2_data          (p1_data),
    .s2_sweep_mode    (p[1].sweep_mode),
    .victim_lpid      (inv_lpid),
    .victim_gra       (victim_gra),
    .victim_mask      (victim_mask),
    .group_q          (group_data),
    .group_hit        (gc_hit),
    .drop_release     (drop_release),
    .drop_ctx         (drop_ctx),
    .fill_release     (fill_release),
    .fill_release_ctx (fill_release_ctx),
    .tag_ce           (gc_tag_ce),
    .tag_we           (gc_tag_we),
    .tag_addr         (gc_tag_addr),
    .tag_wdata        (gc_tag_wdata),
    .tag_rdata        (gc_tag_rdata),
    .data_ce          (gc_data_ce),
    .data_we          (gc_data_we),
    .data_addr        (gc_data_addr),
    .data_wdata       (gc_data_wdata),
    .data_rdata       (gc_data_rdata)
  );

  assign group_q = group_data;

  // STAGE 5: ENTRY COMPARE
  logic         entry_match;
  logic [51:12] entry_page;
  logic [9:0]   entry_attr;
  logic         p5_match;
  logic [51:12] p5_page;
  logic [9:0]   p5_attr;

  ptw_compare #(
    .ENTRIES (8)
  ) u_compare (
    .entries   (group_data),
    .vpn       (p[4].key.vpn),
    .psize     (p[4].key.psize),
    .secondary (p[4].secondary),
    .match     (entry_match),
    .page      (entry_page),
    .attr      (entry_attr)
  );

  always_ff @(posedge clk) begin
    p5_match <= gc_hit && entry_match;
    p5_page <= entry_page;
    p5_attr <= entry_attr;
  end

  // STAGES 4 AND 5: CONTEXT DATA
  // A context slot's sets are selected two stages early and its address
  // and fill data one stage early, so the fill way and the host cache
  // macros are driven from flops.
  logic [6:0]        p4_htc_set;
  logic [4:0]        p4_wc_set;
  logic [LPID_W-1:0] p5_ctx_lpid;
  logic [51:12]      p5_ctx_gra;
  host_t             p5_ctx_host;
  directory_t        p5_ctx_directory;

  assign set_ctx = p[3].ctx;
  assign data_ctx = p[4].ctx;

  always_ff @(posedge clk) begin
    p4_htc_set <= set_gra[18:12];
    p4_wc_set <= set_gra[25:21];
  end

  always_ff @(posedge clk) begin
    p5_ctx_lpid <= data_lpid;
    p5_ctx_gra <= data_gra;
    p5_ctx_host <= data_host;
    p5_ctx_directory <= data_directory;
  end

  // STAGE 6: HOST CACHE INDEX
  logic         s6_request;
  logic         s6_context;
  logic         s6_sweep_host;
  logic [51:12] s6_gra;
  logic [LPID_W-1:0] s6_lpid;
  logic         p6_match;
  logic [51:12] p6_page;
  logic [9:0]   p6_attr;

  assign s6_request = slot_valid[5] && p[5].kind == SLOT_REQUEST;
  assign s6_context = slot_valid[5] && (p[5].kind == SLOT_LOOKUP || p[5].kind == SLOT_HTC_FILL
                                     || p[5].kind == SLOT_WC_FILL);
  assign s6_sweep_host = slot_valid[5] && p[5].kind == SLOT_SWEEP
                         && (p[5].sweep_mode == SWEEP_HOST || p[5].sweep_mode == SWEEP_PARTITION
                             || p[5].sweep_mode == SWEEP_ALL);
  assign s6_gra = s6_context ? p5_ctx_gra : guest_page(p5_page, p[5].key.vpn[51:12], p[5].key.psize);
  assign s6_lpid = s6_context ? p5_ctx_lpid : p[5].key.lpid;

  ptw_htc u_htc (
    .clk           (clk),
    .rst           (rst),
    .bist_active   (bist_active),
    .s5_set        (p4_htc_set),
    .s6_lookup     ((s6_request && p5_match) || (slot_valid[5] && p[5].kind == SLOT_LOOKUP)),
    .s6_fill       (slot_valid[5] && p[5].kind == SLOT_HTC_FILL),
    .s6_sweep      (s6_sweep_host),
    .s6_sweep_mode (p[5].sweep_mode),
    .s6_set        (s6_sweep_host ? p[5].index : s6_gra[18:12]),
    .s6_tag        ({s6_lpid, s6_gra[51:19]}),
    .s6_host       (p5_ctx_host),
    .victim_lpid   (inv_lpid),
    .victim_gra    (victim_gra[51:12]),
    .victim_mask   (victim_mask[51:12]),
    .p7_hit        (result_htc_hit),
    .p7_host       (result_host),
    .tag_ce        (htc_tag_ce),
    .tag_we        (htc_tag_we),
    .tag_addr      (htc_tag_addr),
    .tag_wdata     (htc_tag_wdata),
    .tag_rdata     (htc_tag_rdata),
    .data_ce       (htc_data_ce),
    .data_we       (htc_data_we),
    .data_addr     (htc_data_addr),
    .data_wdata    (htc_data_wdata),
    .data_rdata    (htc_data_rdata)
  );

  ptw_walk_cache u_walk_cache (
    .clk           (clk),
    .rst           (rst),
    .bist_active   (bist_active),
    .s5_set        (p4_wc_set),
    .s6_lookup     (slot_valid[5] && p[5].kind == SLOT_LOOKUP),
    .s6_fill       (slot_valid[5] && p[5].kind == SLOT_WC_FILL),
    .s6_sweep      (s6_sweep_host),
    .s6_sweep_mode (p[5].sweep_mode),
    .s6_set        (s6_sweep_host ? p[5].index[4:0] : s6_gra[25:21]),
    .s6_tag        ({s6_lpid, s6_gra[51:26]}),
    .s6_entry      (p5_ctx_directory),
    .victim_lpid   (inv_lpid),
    .victim_gra    (victim_gra[51:21]),
    .victim_mask   (victim_mask[51:21]),
    .p7_hit        (result_wc_hit),
    .p7_entry      (result_directory),
    .tag_ce        (wc_tag_ce),
    .tag_we        (wc_tag_we),
    .tag_addr      (wc_tag_addr),
    .tag_wdata     (wc_tag_wdata),
    .tag_rdata     (wc_tag_rdata),
    .data_ce       (wc_data_ce),
    .data_we       (wc_data_we),
    .data_addr     (wc_data_addr),
    .data_wdata    (wc_data_wdata),
    .data_rdata    (wc_data_rdata)
  );

  always_ff @(posedge clk) begin
    p6_match <= p5_match;
    p6_page <= p5_page;
    p6_attr <= p5_attr;
  end

  // STAGE 7: ALLOCATION LOOKUPS
  logic         p7_match;
  logic [51:12] p7_page;
  logic [9:0]   p7_attr;
  logic         p7_pate_hit;
  pate_t        p7_pate;
  logic         p7_restart;
  logic         victim_part;
  logic         victim_page;

  assign alloc_pate_lpid = p[6].key.lpid;
  assign victim_part = inv_all || p[6].key.lpid == inv_lpid;
  assign victim_page = p[6].key.lpid == inv_lpid && p[6].key.psize == inv_psize
                       && ((p[6].key.vpn ^ inv_vpn) & page_mask(inv_psize)) == '0;

  always_ff @(posedge clk) begin
    p7_match <= p6_match;
    p7_page <= p6_page;
    p7_attr <= p6_attr;
    p7_pate_hit <= alloc_pate_hit;
    p7_pate <= alloc_pate_entry;
    p7_restart <= inv_active && victim_part && (inv_whole || victim_page);
  end

  // STAGE 8: RESOLUTION
  // A request resolves once: at its primary slot if the primary group
  // matched, else at its secondary slot.
  logic is_request;
  logic resolved_last;
  logic squash;
  logic resolve;
  logic respond;
  logic walk;
  logic [N-1:0] free_first;

  assign is_request = slot_valid[7] && p[7].kind == SLOT_REQUEST;
  assign squash = is_request && p[7].secondary && resolved_last;
  assign resolve = is_request && !squash
                   && (p[7].fault != FAULT_NONE || p7_match || p[7].secondary);
  assign respond = resolve && (p[7].fault != FAULT_NONE || result_htc_hit);
  assign walk = resolve && !respond;

  always_ff @(posedge clk) begin
    if (rst) begin
      resolved_last <= 1'b0;
    end else begin
      resolved_last <= resolve && !p[7].secondary;
    end
  end

  always_comb begin
    free_first = '0;
    for (int context_index = N - 1; context_index >= 0; context_index--) begin
      if (context_free[context_index]) begin
        free_first = N'(1) << context_index;
      end
    end
  end

  assign commit_merge = walk && |merge_vector[7];
  assign commit_alloc = walk && !(|merge_vector[7]);
  assign alloc_valid = commit_alloc;
  assign alloc_now = alloc_valid ? free_first : '0;
  assign commit_target = commit_merge ? merge_vector[7] : free_first;
  assign reservation_return = respond || commit_merge;

  always_comb begin
    commit_requester = '0;
    commit_requester[{p[7].port, p[7].queue_slot}] = 1'b1;
  end

  assign commit_key = p[7].key;
  assign commit_hash = hash[7];
  assign commit_match = p7_match;
  assign commit_page = p7_page;
  assign commit_attr = p7_attr;
  assign commit_pate_hit = p7_pate_hit;
  assign commit_pate = p7_pate;
  assign commit_restart = p7_restart;
  assign merge_pending = is_request ? merge_vector[7] : '0;

  // RESPONSE
  always_comb begin
    done_result = '0;
    if (p[7].fault != FAULT_NONE) begin
      done_result.fault = p[7].fault;
    end else begin
      done_result.rpn = result_host.rpn;
      done_result.attr = {coverage(p[7].key.psize, result_host.hsize), p7_attr[9:3],
                          p7_attr[2:0] & result_host.rwx};
    end
    done_valid = '0;
    done_valid[p[7].port] = respond;
    done_slot = p[7].queue_slot;
  end

  // CONTEXT SLOT RESULTS
  assign result_valid = slot_valid[7] && (p[7].kind == SLOT_LOOKUP || p[7].kind == SLOT_HTC_FILL
                                       || p[7].kind == SLOT_WC_FILL || p[7].kind == SLOT_GROUP_PROBE);
  assign result_ctx = p[7].ctx;
  assign result_after_sweep = p[7].after_sweep;
  assign sweep_done = slot_valid[7] && p[7].kind == SLOT_SWEEP && p[7].last_sweep;

  assign busy = |slot_valid;

endmodule
