// AXI4 read master, beat decode and group fill buffer.
module ptw_axi_master
  import ptw_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16,
  localparam int AXI_ID_W = $clog2(NUM_CONTEXTS)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              test_mode,

  // READ ADDRESS
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [AXI_ID_W-1:0]               axi_arid,
  output logic [PA_W-1:0]                   axi_araddr,
  output logic [7:0]                        axi_arlen,
  output logic [2:0]                        axi_arsize,
  output logic [1:0]                        axi_arburst,
  output logic [3:0]                        axi_arcache,
  output logic [2:0]                        axi_arprot,

  // READ DATA
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [AXI_ID_W-1:0]               axi_rid,
  input  logic [AXI_DATA_W-1:0]             axi_rdata,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,

  // CONTEXT READS
  input  logic [NUM_CONTEXTS-1:0]           read_request,
  input  logic [NUM_CONTEXTS-1:0][PA_W-1:0] read_address,
  input  logic [NUM_CONTEXTS-1:0][1:0]      read_kind,
  output logic [NUM_CONTEXTS-1:0]           read_grant,

  // BEATS
  output logic [CTX_W-1:0]                  lookup_ctx,
  input  logic [77:12]                      lookup_vpn,
  input  logic [1:0]                        lookup_psize,
  input  logic                              lookup_secondary,
  input  logic [6:0]                        lookup_set,
  input  logic [GC_TAG_W-1:0]               lookup_tag,
  output logic                              beat_valid,
  output logic [CTX_W-1:0]                  beat_ctx,
  output logic [3:0]                        beat_fault,
  output logic                              beat_last,
  output logic                              beat_pate_ok,
  output pate_t                             beat_pate,
  output logic [63:0]                       beat_radix,
  output logic                              beat_match,
  output logic [51:12]                      beat_page,
  output logic [9:0]                        beat_attr,

  // GROUP FILL BUFFER
  output logic                              fill_request,
  output logic [CTX_W-1:0]                  fill_ctx,
  output logic [1:0]                        fill_beat,
  output logic                              fill_last,
  output logic [6:0]                        fill_set,
  output logic [GC_TAG_W-1:0]               fill_tag,
  output logic [255:0]                      fill_data,
  input  logic                              grant_fill,
  output logic                              fill_drop,
  output logic [CTX_W-1:0]                  fill_drop_ctx,
  output logic                              drop_release
);

  localparam int N = NUM_CONTEXTS;

  // READ ADDRESS ARBITER
  // The winner is registered first and its address taken a cycle later,
  // while the context waits, so neither the arbiter nor the context sees
  // axi_arready. A new read is picked only while the address register is
  // empty, which is enough for reads that are tens of cycles apart.
  logic                 pick_valid;
  logic [N-1:0]         picked;
  logic [N-1:0]         winner;
  logic                 pick;
  logic                 ar_valid;
  logic                 ar_fire;
  logic                 ar_load;
  logic [AXI_ID_W-1:0]  ar_index;
  logic [PA_W-1:0]      ar_address;
  logic [1:0]           ar_kind;

  assign pick = !pick_valid && |read_request;
  assign ar_load = pick_valid && !ar_valid;
  assign ar_fire = ar_valid && axi_arready && !test_mode;

  ptw_rr_arbiter #(
    .WIDTH (N)
  ) u_read_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (read_request),
    .advance (pick),
    .grant   (winner)
  );

  assign read_grant = pick ? winner : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (pick) begin
      pick_valid <= 1'b1;
    end else if (ar_load) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      picked <= winner;
    end
  end

  always_comb begin
    ar_address = '0;
    ar_kind = READ_PATE;
    ar_index = '0;
    for (int index = 0; index < N; index++) begin
      if (picked[index]) begin
        ar_address = ar_address | read_address[index];
        ar_kind = ar_kind | read_kind[index];
        ar_index = ar_index | AXI_ID_W'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (ar_fire) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arid <= ar_index;
      axi_araddr <= ar_address;
      axi_arlen <= ar_kind == READ_GROUP ? 8'd3 : 8'd0;
      axi_arsize <= ar_kind == READ_GROUP ? 3'd5 : (ar_kind == READ_PATE ? 3'd4 : 3'd3);
    end
  end

  assign axi_arvalid = ar_valid && !test_mode;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_arcache = AXI_CACHE;
  assign axi_arprot = AXI_PROT;

  // READ DATA REGISTER
  logic                 r_valid;
  logic [AXI_ID_W-1:0]  r_id;
  logic [255:0]         r_data;
  logic [1:0]           r_resp;
  logic                 r_last;
  logic                 r_clk;

  assign axi_rready = !rst && !test_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && axi_rready;
    end
  end

  ptw_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
  end

  // READ RECORDS
  // One read a context, so the record of an ID holds until its last beat.
  logic [N-1:0][1:0]  record_kind;
  logic [N-1:0][1:0]  record_lane;
  logic [N-1:0][1:0]  record_beat;

  always_ff @(posedge clk) begin
    for (int index = 0; index < N; index++) begin
      if (ar_load && picked[index]) begin
        record_kind[index] <= ar_kind;
        record_lane[index] <= ar_address[4:3];
        record_beat[index] <= 2'd0;
      end else if (r_valid && r_id == AXI_ID_W'(index)) begin
        record_beat[index] <= record_beat[index] + 2'd1;
      end
    end
  end

  // BEAT CONTEXT
  // The record and the context's key are read into a second register, so
  // the compare starts from flops.
  logic                 b_valid;
  logic [AXI_ID_W-1:0]  b_id;
  logic [255:0]         b_data;
  logic [1:0]           b_resp;
  logic                 b_last;
  logic [1:0]           b_kind;
  logic [1:0]           b_lane;
  logic [1:0]           b_beat;
  logic [77:12]         b_vpn;
  logic [1:0]           b_psize;
  logic                 b_secondary;
  logic [6:0]           b_set;
  logic [GC_TAG_W-1:0]  b_tag;
  logic                 b_clk;

  assign lookup_ctx = CTX_W'(r_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= r_valid;
    end
  end

  ptw_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_id <= r_id;
    b_data <= r_data;
    b_resp <= r_resp;
    b_last <= r_last;
    b_kind <= record_kind[r_id];
    b_lane <= record_lane[r_id];
    b_beat <= record_beat[r_id];
    b_vpn <= lookup_vpn;
    b_psize <= lookup_psize;
    b_secondary <= lookup_secondary;
    b_set <= lookup_set;
    b_tag <= lookup_tag;
  end

  // BEAT DECODE
  logic [127:0]        pate_word;
  logic                pate_ok;
  logic [63:0]         radix_word;
  logic                match;
  logic [51:12]        match_page;
  logic [9:0]          match_attr;
  logic [3:0]          fault;

  always_comb begin
    pate_word = b_lane[1] ? b_data[255:128] : b_data[127:0];
    radix_word = b_data[64 * b_lane +: 64];
    pate_ok = pate_word[63] && pate_word[4:0] <= 5'd28
              && pate_word[68:64] >= 5'd1 && pate_word[68:64] <= 5'd13;
    case (b_resp)
      AXI_RESP_SLVERR: fault = FAULT_AXI_SLVERR;
      AXI_RESP_DECERR: fault = FAULT_AXI_DECERR;
      default: fault = FAULT_NONE;
    endcase
  end

  ptw_compare #(
    .ENTRIES (2)
  ) u_compare (
    .entries   ({b_data[255:128], b_data[127:0]}),
    .vpn       (b_vpn),
    .psize     (b_psize),
    .secondary (b_secondary),
    .match     (match),
    .page      (match_page),
    .attr      (match_attr)
  );

  // BEAT RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      beat_ctx <= CTX_W'(b_id);
      beat_fault <= fault;
      beat_last <= b_last;
      beat_pate_ok <= pate_ok;
      beat_pate <= '{table_base: pate_word[51:18], table_size: pate_word[4:0],
                     root: pate_word[115:80], root_size: pate_word[67:64]};
      beat_radix <= radix_word;
      beat_match <= match && b_kind == READ_GROUP;
      beat_page <= match_page;
      beat_attr <= match_attr;
    end
  end

  // GROUP FILL BUFFER
  // Fills win every slot but a secondary, so no more than two beats wait.
  // A beat that finds the buffer full is dropped with its fill.
  typedef struct packed {
    logic [CTX_W-1:0]    ctx;
    logic [1:0]          beat;
    logic                last;
    logic [6:0]          set;
    logic [GC_TAG_W-1:0] tag;
    logic [255:0]        data;
  } fill_t;

  localparam int POINTER_W = $clog2(FILL_DEPTH);

  fill_t [FILL_DEPTH-1:0] buffer;
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W:0]     count;
  logic                   push;
  logic                   full;
  logic                   buffer_clk;
  fill_t                  head;

  assign full = count == (POINTER_W + 1)'(FILL_DEPTH);
  assign push = b_valid && b_kind == READ_GROUP && !full;
  assign fill_drop = b_valid && b_kind == READ_GROUP && full;
  assign fill_drop_ctx = CTX_W'(b_id);
  assign drop_release = fill_drop && b_last;

  function automatic logic [POINTER_W-1:0] next_pointer(logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(FILL_DEPTH - 1) ? '0 : pointer + POINTER_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (grant_fill) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(grant_fill);
    end
  end

  ptw_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int index = 0; index < FILL_DEPTH; index++) begin
      if (push && write_pointer == POINTER_W'(index)) begin
        buffer[index] <= '{ctx: CTX_W'(b_id), beat: b_beat, last: b_last, set: b_set,
                           tag: b_tag, data: b_data};
      end
    end
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < FILL_DEPTH; index++) begin
      if (read_pointer == POINTER_W'(index)) begin
        head = buffer[index];
      end
    end
  end
  assign fill_request = count != '0;
  assign fill_ctx = head.ctx;
  assign fill_beat = head.beat;
  assign fill_last = head.last;
  assign fill_set = head.set;
  assign fill_tag = head.tag;
  assign fill_data = head.data;

endmodule
