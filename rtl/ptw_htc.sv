// Host translation cache: four ways of 128 sets, one 4 KB guest real page an entry.
module ptw_htc
  import ptw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      bist_active,

  // STAGE 5
  input  logic [6:0]                s5_set,          // set of a fill one stage ahead

  // STAGE 6
  input  logic                      s6_lookup,
  input  logic                      s6_fill,
  input  logic                      s6_sweep,
  input  logic [2:0]                s6_sweep_mode,
  input  logic [6:0]                s6_set,
  input  logic [HTC_TAG_W-1:0]      s6_tag,          // partition, gra[51:19]
  input  host_t                     s6_host,         // fill data

  // SWEEP VICTIM
  input  logic [LPID_W-1:0]         victim_lpid,
  input  logic [51:12]              victim_gra,
  input  logic [51:12]              victim_mask,

  // STAGE 8
  output logic                      p7_hit,
  output host_t                     p7_host,

  // MACROS
  output logic [HTC_WAYS-1:0]       tag_ce,
  output logic [HTC_WAYS-1:0]       tag_we,
  output logic [HTC_WAYS-1:0][6:0]  tag_addr,
  output logic [HTC_WAYS-1:0][63:0] tag_wdata,
  input  logic [HTC_WAYS-1:0][63:0] tag_rdata,
  output logic [HTC_WAYS-1:0]       data_ce,
  output logic [HTC_WAYS-1:0]       data_we,
  output logic [HTC_WAYS-1:0][6:0]  data_addr,
  output logic [HTC_WAYS-1:0][63:0] data_wdata,
  input  logic [HTC_WAYS-1:0][63:0] data_rdata
);

  logic [HTC_SETS-1:0][HTC_WAYS-1:0] valid;
  logic [1:0]                        pointer;

  // STAGE 5: FILL WAY
  // Chosen a stage early to keep the macro write enables off the valid-bit mux.
  logic [HTC_WAYS-1:0] set_valid;
  logic [1:0]          way_choice;
  logic [1:0]          fill_way;

  always_comb begin
    set_valid = valid[s5_set];
    way_choice = pointer;
    for (int way = HTC_WAYS - 1; way >= 0; way--) begin
      if (!set_valid[way]) begin
        way_choice = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_way <= way_choice;
  end

  // STAGE 6: MACRO ACCESS
  always_comb begin
    for (int way = 0; way < HTC_WAYS; way++) begin
      tag_addr[way] = s6_set;
      data_addr[way] = s6_set;
      tag_wdata[way] = 64'({s6_host.hsize, s6_tag});
      data_wdata[way] = 64'({s6_host.rpn, s6_host.rwx});
      tag_we[way] = s6_fill && fill_way == 2'(way);
      data_we[way] = tag_we[way];
      tag_ce[way] = s6_lookup || s6_sweep || tag_we[way];
      data_ce[way] = s6_lookup || data_we[way];
    end
  end

  // STAGE 6 REGISTERS
  logic                  p6_lookup;
  logic                  p6_fill;
  logic                  p6_sweep;
  logic [2:0]            p6_sweep_mode;
  logic [6:0]            p6_set;
  logic [HTC_TAG_W-1:0]  p6_tag;
  logic [1:0]            p6_fill_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      p6_lookup <= 1'b0;
      p6_fill <= 1'b0;
      p6_sweep <= 1'b0;
    end else begin
      p6_lookup <= s6_lookup;
      p6_fill <= s6_fill;
      p6_sweep <= s6_sweep;
    end
  end

  always_ff @(posedge clk) begin
    p6_sweep_mode <= s6_sweep_mode;
    p6_set <= s6_set;
    p6_tag <= s6_tag;
    p6_fill_way <= fill_way;
  end

  // STAGE 7: COMPARE AND SELECT
  // Two fills of one page can leave it in two ways, so the lowest way wins.
  logic [HTC_WAYS-1:0] hit;
  logic [HTC_WAYS-1:0] first;
  logic [HTC_WAYS-1:0] sweep_clear;
  host_t               selected;

  always_comb begin
    for (int way = 0; way < HTC_WAYS; way++) begin
      logic [51:12] entry_gra;
      logic lpid_match;
      hit[way] = valid[p6_set][way] && tag_rdata[way][HTC_TAG_W-1:0] == p6_tag;
      lpid_match = tag_rdata[way][HTC_TAG_W-1:33] == victim_lpid;
      entry_gra = {tag_rdata[way][32:0], p6_set};
      case (p6_sweep_mode)
        SWEEP_HOST: sweep_clear[way] = lpid_match && ((entry_gra ^ victim_gra) & victim_mask) == '0;
        SWEEP_PARTITION: sweep_clear[way] = lpid_match;
        SWEEP_ALL: sweep_clear[way] = 1'b1;
        default: sweep_clear[way] = 1'b0;
      endcase
    end
    for (int way = 0; way < HTC_WAYS; way++) begin
      first[way] = hit[way];
      for (int lower = 0; lower < way; lower++) begin
        if (hit[lower]) begin
          first[way] = 1'b0;
        end
      end
    end
    selected = '0;
    for (int way = 0; way < HTC_WAYS; way++) begin
      if (first[way]) begin
        selected.rpn = selected.rpn | data_rdata[way][42:3];
        selected.rwx = selected.rwx | data_rdata[way][2:0];
        selected.hsize = selected.hsize | tag_rdata[way][HTC_TAG_W+1:HTC_TAG_W];
      end
    end
  end

  // STAGE 7: VALID BITS
  always_ff @(posedge clk) begin
    if (rst || bist_active) begin
      valid <= '0;
      pointer <= 2'd0;
    end else if (p6_sweep && p6_sweep_mode == SWEEP_ALL) begin
      valid <= '0;
    end else begin
      if (p6_sweep) begin
        for (int way = 0; way < HTC_WAYS; way++) begin
          if (sweep_clear[way]) begin
            valid[p6_set][way] <= 1'b0;
          end
        end
      end
      if (p6_fill) begin
        valid[p6_set][p6_fill_way] <= 1'b1;
        pointer <= pointer + 2'd1;
      end
    end
  end

  // STAGE 7 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      p7_hit <= 1'b0;
    end else begin
      p7_hit <= p6_lookup && |hit;
    end
  end

  always_ff @(posedge clk) begin
    p7_host <= selected;
  end

endmodule
