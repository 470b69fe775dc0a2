// Walk contexts with their merge match, allocation, arbiters and answer path.
module ptw_context_array
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic [51:16]                   cfg_ptab_base,

  // MERGE MATCH AT STAGE 2
  input  key_t                           merge_key,
  output logic [NUM_CONTEXTS-1:0]        merge_match,
  output logic [NUM_CONTEXTS-1:0]        context_free,
  output logic [NUM_CONTEXTS-1:0]        context_freeing,
  output logic                           context_freed,
  output logic                           any_live,

  // WALK COMMIT AT STAGE 8
  input  logic                           commit_alloc,
  input  logic                           commit_merge,
  input  logic [NUM_CONTEXTS-1:0]        commit_target,
  input  logic [NUM_QSLOTS-1:0]          commit_requester,
  input  key_t                           commit_key,
  input  logic [HASH_W-1:0]              commit_hash,
  input  logic                           commit_match,
  input  logic [51:12]                   commit_page,
  input  logic [9:0]                     commit_attr,
  input  logic                           commit_pate_hit,
  input  pate_t                          commit_pate,
  input  logic                           commit_restart,
  input  logic [NUM_CONTEXTS-1:0]        merge_pending,

  // PIPELINE SLOTS
  output logic                           context_request,
  output logic [2:0]                     context_kind,
  output logic [CTX_W-1:0]               context_ctx,
  output logic [6:0]                     context_set,     // group of a probe
  output logic [GC_TAG_W-1:0]            context_tag,
  input  logic                           grant_context,
  input  logic                           result_valid,
  input  logic [CTX_W-1:0]               result_ctx,
  input  logic                           result_htc_hit,
  input  host_t                          result_host,
  input  logic                           result_wc_hit,
  input  directory_t                     result_directory,
  input  logic                           result_after_sweep,
  input  logic [CTX_W-1:0]               set_ctx,
  output logic [25:12]                   set_gra,
  input  logic [CTX_W-1:0]               data_ctx,
  output logic [LPID_W-1:0]              data_lpid,
  output logic [51:12]                   data_gra,
  output host_t                          data_host,
  output directory_t                     data_directory,

  // AXI READS
  output logic [NUM_CONTEXTS-1:0]        read_request,
  output logic [NUM_CONTEXTS-1:0][PA_W-1:0] read_address,
  output logic [NUM_CONTEXTS-1:0][1:0]   read_kind,
  input  logic [NUM_CONTEXTS-1:0]        read_grant,
  input  logic                           beat_valid,
  input  logic [CTX_W-1:0]               beat_ctx,
  input  logic [3:0]                     beat_fault,
  input  logic                           beat_last,
  input  logic                           beat_pate_ok,
  input  pate_t                          beat_pate,
  input  logic [63:0]                    beat_radix,
  input  logic                           beat_match,
  input  logic [51:12]                   beat_page,
  input  logic [9:0]                     beat_attr,
  input  logic [CTX_W-1:0]               lookup_ctx,
  output logic [77:12]                   lookup_vpn,
  output logic [1:0]                     lookup_psize,
  output logic                           lookup_secondary,
  output logic [6:0]                     lookup_set,
  output logic [GC_TAG_W-1:0]            lookup_tag,

  // GROUP FILL
  output logic [NUM_CONTEXTS-1:0]        fill_ok,
  input  logic                           fill_release,
  input  logic [CTX_W-1:0]               fill_release_ctx,
  input  logic                           fill_drop,
  input  logic [CTX_W-1:0]               fill_drop_ctx,

  // PARTITION ENTRY INSTALL
  output logic                           pate_install,
  output logic [LPID_W-1:0]              pate_install_lpid,
  output pate_t                          pate_install_entry,

  // ANSWERS
  output logic [NUM_QSLOTS-1:0]          answer_slots,
  output result_t                        answer_result,

  // INVALIDATION
  input  logic                           inv_active,
  input  logic                           inv_mark,
  input  logic                           inv_all,
  input  logic                           inv_whole,
  input  logic [LPID_W-1:0]              inv_lpid,
  input  logic [77:12]                   inv_vpn,
  input  logic [1:0]                     inv_psize
);

  localparam int N = NUM_CONTEXTS;

  logic [N-1:0]                  live;
  key_t [N-1:0]                  key;
  logic [N-1:0][NUM_QSLOTS-1:0]  requesters;
  logic [N-1:0]                  no_match;
  logic [N-1:0]                  reread;
  logic [N-1:0]                  install;
  logic [N-1:0]                  slot_request;
  logic [N-1:0][2:0]             slot_kind;
  logic [N-1:0]                  slot_grant;
  logic [N-1:0][51:12]           gra;
  host_t [N-1:0]                 host;
  directory_t [N-1:0]            directory;
  logic [N-1:0]                  secondary;
  logic [N-1:0][6:0]             group_set;
  logic [N-1:0][GC_TAG_W-1:0]    group_tag;
  logic [N-1:0]                  answer_request;
  result_t [N-1:0]               result;
  logic [N-1:0]                  answer_grant;

  // CONTEXTS
  for (genvar index = 0; index < N; index++) begin : g_context
    ptw_context u_context (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .cfg_ptab_base      (cfg_ptab_base),
      .alloc              (commit_alloc && commit_target[index]),
      .merge              (commit_merge && commit_target[index]),
      .requester          (commit_requester),
      .alloc_key          (commit_key),
      .alloc_hash         (commit_hash),
      .alloc_match        (commit_match),
      .alloc_page         (commit_page),
      .alloc_attr         (commit_attr),
      .alloc_pate_hit     (commit_pate_hit),
      .alloc_pate         (commit_pate),
      .alloc_restart      (commit_restart),
      .merge_pending      (merge_pending[index]),
      .live               (live[index]),
      .key                (key[index]),
      .pate_install       (install[index]),
      .slot_request       (slot_request[index]),
      .slot_kind          (slot_kind[index]),
      .slot_grant         (slot_grant[index]),
      .result_valid       (result_valid && result_ctx == CTX_W'(index)),
      .result_htc_hit     (result_htc_hit),
      .result_host        (result_host),
      .result_wc_hit      (result_wc_hit),
      .result_directory   (result_directory),
      .result_after_sweep (result_after_sweep),
      .data_gra           (gra[index]),
      .data_host          (host[index]),
      .data_directory     (directory[index]),
      .read_request       (read_request[index]),
      .read_address       (read_address[index]),
      .read_kind          (read_kind[index]),
      .read_grant         (read_grant[index]),
      .beat_valid         (beat_valid && beat_ctx == CTX_W'(index)),
      .beat_fault         (beat_fault),
      .beat_last          (beat_last),
      .beat_pate_ok       (beat_pate_ok),
      .beat_pate          (beat_pate),
      .beat_radix         (beat_radix),
      .beat_match         (beat_match),
      .beat_page          (beat_page),
      .beat_attr          (beat_attr),
      .secondary          (secondary[index]),
      .fill_ok            (fill_ok[index]),
      .group_set          (group_set[index]),
      .group_tag          (group_tag[index]),
      .fill_release       (fill_release && fill_release_ctx == CTX_W'(index)),
      .fill_drop          (fill_drop && fill_drop_ctx == CTX_W'(index)),
      .answer_request     (answer_request[index]),
      .answer_result      (result[index]),
      .answer_slots       (requesters[index]),
      .answer_no_match    (no_match[index]),
      .reread             (reread[index]),
      .answer_grant       (answer_grant[index]),
      .inv_active         (inv_active),
      .inv_mark           (inv_mark),
      .inv_all            (inv_all),
      .inv_whole          (inv_whole),
      .inv_lpid           (inv_lpid),
      .inv_vpn            (inv_vpn),
      .inv_psize          (inv_psize)
    );
  end

  // MERGE MATCH
  always_comb begin
    for (int index = 0; index < N; index++) begin
      merge_match[index] = live[index] && key[index] == merge_key;
    end
  end

  assign context_free = ~live;
  assign any_live = |live;

  // SLOT ARBITER
  // The winner waits in a register for its issue slot, so the issue
  // arbiter and stage 1 see only flops. The context counts as granted when
  // it is taken into the register.
  logic [N-1:0]         slot_winner;
  logic                 slot_take;
  logic                 pick_valid;
  logic [2:0]           picked_kind;
  logic [CTX_W-1:0]     picked_ctx;
  logic [6:0]           picked_set;
  logic [GC_TAG_W-1:0]  picked_tag;

  assign slot_take = (!pick_valid || grant_context) && |slot_request;

  ptw_rr_arbiter #(
    .WIDTH (N)
  ) u_slot_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (slot_request),
    .advance (slot_take),
    .grant   (slot_winner)
  );

  assign slot_grant = slot_take ? slot_winner : '0;

  always_comb begin
    picked_kind = SLOT_LOOKUP;
    picked_ctx = '0;
    picked_set = '0;
    picked_tag = '0;
    for (int index = 0; index < N; index++) begin
      if (slot_winner[index]) begin
        picked_ctx = picked_ctx | CTX_W'(index);
        picked_kind = slot_kind[index];
        picked_set = group_set[index];
        picked_tag = group_tag[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (slot_take) begin
      pick_valid <= 1'b1;
    end else if (grant_context) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      context_kind <= picked_kind;
      context_ctx <= picked_ctx;
      context_set <= picked_set;
      context_tag <= picked_tag;
    end
  end

  assign context_request = pick_valid;

  // STAGE 4 AND 5 DATA
  always_comb begin
    set_gra = '0;
    for (int index = 0; index < N; index++) begin
      if (set_ctx == CTX_W'(index)) begin
        set_gra = gra[index][25:12];
      end
    end
  end

  always_comb begin
    data_lpid = '0;
    data_gra = '0;
    data_host = '0;
    data_directory = '0;
    for (int index = 0; index < N; index++) begin
      if (data_ctx == CTX_W'(index)) begin
        data_lpid = key[index].lpid;
        data_gra = gra[index];
        data_host = host[index];
        data_directory = directory[index];
      end
    end
  end

  // BEAT CONTEXT
  always_comb begin
    lookup_vpn = '0;
    lookup_psize = '0;
    lookup_secondary = 1'b0;
    lookup_set = '0;
    lookup_tag = '0;
    for (int index = 0; index < N; index++) begin
      if (lookup_ctx == CTX_W'(index)) begin
        lookup_vpn = key[index].vpn;
        lookup_psize = key[index].psize;
        lookup_secondary = secondary[index];
        lookup_set = group_set[index];
        lookup_tag = group_tag[index];
      end
    end
  end

  // PARTITION ENTRY INSTALL
  assign pate_install = |install;
  assign pate_install_entry = beat_pate;

  always_comb begin
    pate_install_lpid = '0;
    for (int index = 0; index < N; index++) begin
      if (beat_ctx == CTX_W'(index)) begin
        pate_install_lpid = key[index].lpid;
      end
    end
  end

  // ANSWER ARBITER
  // The winner is registered, and its requesters and result are read in
  // the next cycle, so a merge committed in the grant cycle is answered
  // too. A merge onto the context in the answer cycle is added here, except
  // onto a no match, which keeps the context for another pass.
  logic [N-1:0]       answer_winner;
  logic               answer_valid;
  logic [N-1:0]       answer_context;

  ptw_rr_arbiter #(
    .WIDTH (N)
  ) u_answer_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (answer_request),
    .advance (1'b1),
    .grant   (answer_winner)
  );

  assign answer_grant = answer_winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_context <= '0;
    end else begin
      answer_valid <= |answer_request;
      answer_context <= answer_winner;
    end
  end

  always_comb begin
    answer_slots = '0;
    answer_result = '0;
    for (int index = 0; index < N; index++) begin
      if (answer_context[index]) begin
        answer_result = answer_result | result[index];
        answer_slots = answer_slots | requesters[index];
        if (commit_merge && commit_target[index] && !no_match[index]) begin
          answer_slots = answer_slots | commit_requester;
        end
      end
    end
    if (!answer_valid) begin
      answer_slots = '0;
    end
  end

  assign context_freeing = answer_valid ? answer_context & ~reread : '0;
  assign context_freed = |context_freeing;

endmodule
