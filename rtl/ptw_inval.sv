// Invalidation unit: one command at a time, sweep, drain and acknowledgement.
module ptw_inval
  import ptw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   enable,           // enabled and no BIST run

  // COMMAND
  input  logic                   inv_req_valid,
  output logic                   inv_req_ready,
  input  logic [INV_W-1:0]       inv_req_data,
  output logic                   inv_ack_valid,
  input  logic                   inv_ack_ready,

  // PARTITION ENTRY CACHE
  input  logic                   pate_hit,
  input  logic [7:0]             pate_match,
  input  logic [7:0][51:18]      pate_table_base,
  input  logic [7:0][4:0]        pate_table_size,
  output logic                   pate_clear_all,
  output logic                   pate_clear_one,

  // VICTIM
  output logic                   active,
  output logic                   mark,             // contexts are matched in this cycle
  output logic                   all,
  output logic                   whole,            // every context of the partition matches
  output logic [LPID_W-1:0]      lpid,
  output logic [77:12]           vpn,
  output logic [1:0]             psize,
  output logic [51:7]            victim_gra,
  output logic [51:7]            victim_mask,

  // SWEEP SLOTS
  output logic                   sweep_request,
  input  logic                   grant_sweep,
  output logic [2:0]             sweep_mode,
  output logic [6:0]             sweep_set,
  output logic [GC_TAG_W-1:0]    sweep_tag,
  output logic                   sweep_last,
  output logic                   after_sweep,
  input  logic                   sweep_done,

  // RESPONSE QUEUES
  input  logic [NUM_QSLOTS-1:0]  queue_filled,

  output logic                   busy
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    MARK,
    SWEEP,
    DRAIN,
    SNAPSHOT,
    QUEUE,
    ACK
  } state_t;

  state_t                 state;
  logic [1:0]             kind;
  logic [1:0]             size;             // guest page size, or host page size
  logic [77:12]           address;          // virtual page, or guest real page in 51:12
  logic                   escalated;        // guest page whose partition entry is not cached
  logic [51:18]           table_base;
  logic [4:0]             table_size;
  logic [6:0]             count;
  logic [NUM_QSLOTS-1:0]  waiting;

  // COMMAND
  always_ff @(posedge clk) begin
    if (inv_req_valid && inv_req_ready) begin
      kind <= inv_req_data[127:126];
      lpid <= inv_req_data[125:114];
      size <= inv_req_data[113:112];
      address <= inv_req_data[77:12];
    end
  end

  // READY
  // Registered here at the east edge, then ANDed with the reset only.
  logic ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= enable && (state == IDLE ? !(inv_req_valid && inv_req_ready) : state == ACK && inv_ack_ready);
    end
  end

  assign inv_req_ready = ready && !rst;
  assign busy = state != IDLE;
  assign active = state != IDLE;
  assign mark = state == MARK;
  assign all = kind == INV_ALL;
  assign whole = kind != INV_GUEST_PAGE || escalated || state == LOOKUP;
  assign vpn = address;
  assign psize = size;
  assign inv_ack_valid = state == ACK;
  assign after_sweep = state == DRAIN || state == SNAPSHOT || state == QUEUE || state == ACK;

  // PARTITION ENTRY
  assign pate_clear_all = state == MARK && kind == INV_ALL;
  assign pate_clear_one = state == MARK && kind == INV_PARTITION;

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      escalated <= kind == INV_GUEST_PAGE && !pate_hit;
      table_base <= '0;
      table_size <= '0;
      for (int entry = 0; entry < 8; entry++) begin
        if (pate_match[entry]) begin
          table_base <= pate_table_base[entry];
          table_size <= pate_table_size[entry];
        end
      end
    end
  end

  // HOST PAGE RANGE
  always_comb begin
    victim_gra = {address[51:12], 5'b0};
    case (size)
      HSIZE_4K: victim_mask = {{40{1'b1}}, 5'b0};
      HSIZE_2M: victim_mask = {{31{1'b1}}, 14'b0};
      default: victim_mask = {{22{1'b1}}, 23'b0};
    endcase
  end

  // GUEST PAGE GROUPS
  logic [HASH_W-1:0] hash;
  logic [51:7]       group_gra;

  ptw_hash u_hash (
    .vpn   (address),
    .psize (size),
    .hash  (hash)
  );

  assign group_gra = group_address(table_base, table_size, hash, count[0]);

  // SWEEP SLOTS
  logic [6:0] final_count;

  always_comb begin
    if (kind == INV_ALL) begin
      final_count = 7'd0;
    end else if (kind == INV_GUEST_PAGE && !escalated) begin
      final_count = 7'd1;
    end else begin
      final_count = 7'd127;
    end
    case (kind)
      INV_GUEST_PAGE: sweep_mode = escalated ? SWEEP_GROUPS : SWEEP_GROUP;
      INV_HOST_PAGE: sweep_mode = SWEEP_HOST;
      INV_PARTITION: sweep_mode = SWEEP_PARTITION;
      default: sweep_mode = SWEEP_ALL;
    endcase
  end

  assign sweep_request = state == SWEEP;
  assign sweep_last = count == final_count;
  assign sweep_set = sweep_mode == SWEEP_GROUP ? group_gra[13:7] : count;
  assign sweep_tag = {lpid, group_gra[51:14]};

  // SEQUENCE
  // The acknowledgement waits for the last sweep slot to leave the
  // pipeline, which takes every earlier lookup with it, and then for every
  // response queued by then to be taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (inv_req_valid && inv_req_ready) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= MARK;
        end
        MARK: begin
          state <= SWEEP;
        end
        SWEEP: begin
          if (grant_sweep && sweep_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (sweep_done) begin
            state <= SNAPSHOT;
          end
        end
        SNAPSHOT: begin
          state <= QUEUE;
        end
        QUEUE: begin
          if ((waiting & queue_filled) == '0) begin
            state <= ACK;
          end
        end
        default: begin
          if (inv_ack_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARK) begin
      count <= 7'd0;
    end else if (grant_sweep) begin
      count <= count + 7'd1;
    end
    if (state == SNAPSHOT) begin
      waiting <= queue_filled;
    end else begin
      waiting <= waiting & queue_filled;
    end
  end

endmodule
