// Group cache: tag compare, valid and LRU flops, fill ways and group register.
module ptw_group_cache
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      bist_active,

  // STAGE 2
  input  logic                      s2_lookup,      // request with a known group address
  input  logic                      s2_probe,       // way reservation before a group fetch
  input  logic                      s2_fill,        // group fill beat
  input  logic                      s2_sweep,
  input  logic [6:0]                s2_set,
  input  logic [GC_TAG_W-1:0]       s2_tag,
  input  logic [CTX_W-1:0]          s2_ctx,
  input  logic [1:0]                s2_beat,
  input  logic                      s2_last,
  input  logic                      s2_ok,          // the fill may install
  input  logic [255:0]              s2_data,
  input  logic [2:0]                s2_sweep_mode,

  // SWEEP VICTIM
  input  logic [LPID_W-1:0]         victim_lpid,
  input  logic [51:7]               victim_gra,
  input  logic [51:7]               victim_mask,

  // STAGE 5
  output logic [7:0][127:0]         group_q,
  output logic                      group_hit,

  // FILL RELEASE
  input  logic                      drop_release,   // a dropped last beat
  input  logic [CTX_W-1:0]          drop_ctx,
  output logic                      fill_release,
  output logic [CTX_W-1:0]          fill_release_ctx,

  // TAG MACROS
  output logic [1:0]                tag_ce,
  output logic [1:0]                tag_we,
  output logic [1:0][6:0]           tag_addr,
  output logic [1:0][63:0]          tag_wdata,
  input  logic [1:0][63:0]          tag_rdata,

  // DATA MACROS
  output logic [7:0]                data_ce,
  output logic [7:0]                data_we,
  output logic [7:0][7:0]           data_addr,
  output logic [7:0][127:0]         data_wdata,
  input  logic [7:0][127:0]         data_rdata
);

  // FILL RESERVATIONS
  // One (set, way) a context, from its probe until the tag is written or
  // the fill is abandoned. The probe decides the way, so no macro pin
  // depends on a tag compare but the lookup's way bit.
  logic [NUM_CONTEXTS-1:0]       reserve_active;
  logic [NUM_CONTEXTS-1:0][6:0]  reserve_set;
  logic [NUM_CONTEXTS-1:0]       reserve_way;

  // VALID AND LRU
  logic [GC_SETS-1:0][1:0]       valid;
  logic [GC_SETS-1:0]            lru;            // way to replace next

  // STAGE 2: TAG ACCESS
  logic                          s2_own_active;
  logic                          s2_own_way;
  logic                          s2_tag_write;
  logic [1:0]                    s2_reserved;

  always_comb begin
    s2_own_active = 1'b0;
    s2_own_way = 1'b0;
    s2_reserved = 2'b00;
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
      if (s2_ctx == CTX_W'(context_index)) begin
        s2_own_active = reserve_active[context_index];
        s2_own_way = reserve_way[context_index];
      end
      if (reserve_active[context_index] && reserve_set[context_index] == s2_set) begin
        s2_reserved[reserve_way[context_index]] = 1'b1;
      end
    end
  end

  assign s2_tag_write = s2_fill && s2_last && s2_ok && s2_own_active;

  always_comb begin
    for (int way = 0; way < GC_WAYS; way++) begin
      tag_addr[way] = s2_set;
      tag_wdata[way] = 64'(s2_tag);
      tag_we[way] = s2_tag_write && s2_own_way == 1'(way);
      tag_ce[way] = s2_lookup || s2_probe || s2_sweep || tag_we[way];
    end
  end

  // STAGE 2 REGISTERS
  logic                          p2_lookup;
  logic                          p2_probe;
  logic                          p2_fill;
  logic                          p2_sweep;
  logic [6:0]                    p2_set;
  logic [GC_TAG_W-1:0]           p2_tag;
  logic [CTX_W-1:0]              p2_ctx;
  logic [1:0]                    p2_beat;
  logic                          p2_last;
  logic                          p2_write;
  logic                          p2_own_way;
  logic                          p2_tag_written;
  logic [1:0]                    p2_reserved;
  logic                          p2_same_set;    // same set as the slot one stage ahead
  logic [2:0]                    p2_sweep_mode;
  logic [255:0]                  p2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_lookup <= 1'b0;
      p2_probe <= 1'b0;
      p2_fill <= 1'b0;
      p2_sweep <= 1'b0;
    end else begin
      p2_lookup <= s2_lookup;
      p2_probe <= s2_probe;
      p2_fill <= s2_fill;
      p2_sweep <= s2_sweep;
    end
  end

  always_ff @(posedge clk) begin
    p2_set <= s2_set;
    p2_tag <= s2_tag;
    p2_ctx <= s2_ctx;
    p2_beat <= s2_beat;
    p2_last <= s2_last;
    p2_write <= s2_fill && s2_ok && s2_own_active;
    p2_own_way <= s2_own_way;
    p2_tag_written <= s2_tag_write;
    p2_reserved <= s2_reserved;
    p2_same_set <= s2_set == p2_set;
    p2_sweep_mode <= s2_sweep_mode;
  end

  // Fill data loads only on fill beats.
  logic fill_clk;

  ptw_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (s2_fill),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    p2_data <= s2_data;
  end

  // STAGE 3: TAG COMPARE
  logic [1:0]                    hit;
  logic [1:0]                    tag_match;
  logic [1:0]                    set_valid;

  always_comb begin
    set_valid = valid[p2_set];
    for (int way = 0; way < GC_WAYS; way++) begin
      tag_match[way] = tag_rdata[way][GC_TAG_W-1:0] == p2_tag;
      hit[way] = set_valid[way] && tag_match[way];
    end
  end

  // STAGE 3: PROBE
  // The probe one stage ahead reserved its way after this one read the
  // reservations, so it is checked here.
  logic                          p3_reserve;
  logic                          p3_reserve_way;
  logic [1:0]                    conflict;
  logic                          probe_way;
  logic                          probe_take;

  always_comb begin
    conflict = p2_reserved;
    if (p2_same_set && p3_reserve) begin
      conflict[p3_reserve_way] = 1'b1;
    end
    probe_take = p2_probe;
    if (hit[0]) begin
      probe_way = 1'b0;
    end else if (hit[1]) begin
      probe_way = 1'b1;
    end else if (!conflict[lru[p2_set]]) begin
      probe_way = lru[p2_set];
    end else if (!conflict[!lru[p2_set]]) begin
      probe_way = !lru[p2_set];
    end else begin
      probe_way = 1'b0;
      probe_take = 1'b0;
    end
  end

  // STAGE 3: DATA ACCESS
  // Way 0 wins when both hold the group, so the lookup's way bit is one gate.
  logic data_way;

  assign data_way = p2_fill ? p2_own_way : !hit[0];

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      data_addr[slice] = {data_way, p2_set};
      data_we[slice] = p2_fill && p2_write && p2_beat == 2'(slice / 2);
      data_ce[slice] = p2_lookup || data_we[slice];
      data_wdata[slice] = (slice % 2 == 0) ? p2_data[127:0] : p2_data[255:128];
    end
  end

  // STAGE 3: SWEEP MATCH
  logic [1:0] sweep_clear;

  always_comb begin
    for (int way = 0; way < GC_WAYS; way++) begin
      logic lpid_match;
      logic [51:7] entry_gra;
      lpid_match = tag_rdata[way][GC_TAG_W-1:38] == victim_lpid;
      entry_gra = {tag_rdata[way][37:0], p2_set};
      case (p2_sweep_mode)
        SWEEP_GROUP: sweep_clear[way] = tag_match[way];
        SWEEP_HOST: sweep_clear[way] = lpid_match && ((entry_gra ^ victim_gra) & victim_mask) == '0;
        SWEEP_ALL: sweep_clear[way] = 1'b1;
        default: sweep_clear[way] = lpid_match;
      endcase
    end
  end

  // STAGE 3: VALID, LRU AND RESERVATIONS
  logic release_now;

  assign release_now = p2_fill && p2_last;
  assign fill_release = release_now || drop_release;
  assign fill_release_ctx = release_now ? p2_ctx : drop_ctx;

  always_ff @(posedge clk) begin
    if (rst || bist_active) begin
      valid <= '0;
    end else if (p2_sweep && p2_sweep_mode == SWEEP_ALL) begin
      valid <= '0;
    end else begin
      if (p2_sweep) begin
        for (int way = 0; way < GC_WAYS; way++) begin
          if (sweep_clear[way]) begin
            valid[p2_set][way] <= 1'b0;
          end
        end
      end
      if (probe_take) begin
        valid[p2_set][probe_way] <= 1'b0;
      end
      if (p2_fill && p2_last && p2_tag_written) begin
        valid[p2_set][p2_own_way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else if (p2_lookup && (hit[0] || hit[1])) begin
      lru[p2_set] <= hit[0];
    end else if (probe_take) begin
      lru[p2_set] <= !probe_way;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_active <= '0;
    end else begin
      for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
        if (probe_take && p2_ctx == CTX_W'(context_index)) begin
          reserve_active[context_index] <= 1'b1;
        end
        if (fill_release && fill_release_ctx == CTX_W'(context_index)) begin
          reserve_active[context_index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < NUM_CONTEXTS; context_index++) begin
      if (probe_take && p2_ctx == CTX_W'(context_index)) begin
        reserve_set[context_index] <= p2_set;
        reserve_way[context_index] <= probe_way;
      end
    end
  end

  // STAGE 3 REGISTERS
  logic p3_lookup;
  logic p3_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_lookup <= 1'b0;
      p3_reserve <= 1'b0;
    end else begin
      p3_lookup <= p2_lookup;
      p3_reserve <= probe_take;
    end
  end

  always_ff @(posedge clk) begin
    p3_hit <= hit[0] || hit[1];
    p3_reserve_way <= probe_way;
  end

  // STAGE 4: GROUP REGISTER
  // During a BIST run it loads every cycle, since the sequencer compares
  // the data macros from here.
  logic group_clk;
  logic group_load;

  assign group_load = p3_lookup || bist_active;

  ptw_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_q <= data_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_hit <= 1'b0;
    end else begin
      group_hit <= p3_lookup && p3_hit;
    end
  end

endmodule
