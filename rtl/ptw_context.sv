// Walk context: one outstanding walk and its merged requesters.
module ptw_context
  import ptw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [51:16]            cfg_ptab_base,

  // ALLOCATION AND MERGE
  input  logic                    alloc,
  input  logic                    merge,
  input  logic [NUM_QSLOTS-1:0]   requester,
  input  key_t                    alloc_key,
  input  logic [HASH_W-1:0]       alloc_hash,
  input  logic                    alloc_match,
  input  logic [51:12]            alloc_page,
  input  logic [9:0]              alloc_attr,
  input  logic                    alloc_pate_hit,
  input  pate_t                   alloc_pate,
  input  logic                    alloc_restart,
  input  logic                    merge_pending,  // a request at stage 8 names this context

  // STATUS
  output logic                    live,
  output key_t                    key,
  output logic                    pate_install,

  // PIPELINE SLOTS
  output logic                    slot_request,
  output logic [2:0]              slot_kind,
  input  logic                    slot_grant,
  input  logic                    result_valid,
  input  logic                    result_htc_hit,
  input  host_t                   result_host,
  input  logic                    result_wc_hit,
  input  directory_t              result_directory,
  input  logic                    result_after_sweep,
  output logic [51:12]            data_gra,
  output host_t                   data_host,
  output directory_t              data_directory,

  // AXI READS
  output logic                    read_request,
  output logic [PA_W-1:0]         read_address,
  output logic [1:0]              read_kind,
  input  logic                    read_grant,
  input  logic                    beat_valid,
  input  logic [3:0]              beat_fault,     // 6 or 7 for an error response, else 0
  input  logic                    beat_last,
  input  logic                    beat_pate_ok,
  input  pate_t                   beat_pate,
  input  logic [63:0]             beat_radix,
  input  logic                    beat_match,
  input  logic [51:12]            beat_page,
  input  logic [9:0]              beat_attr,

  // GROUP FILL
  output logic                    secondary,
  output logic                    fill_ok,
  output logic [6:0]              group_set,
  output logic [GC_TAG_W-1:0]     group_tag,
  input  logic                    fill_release,
  input  logic                    fill_drop,

  // ANSWER
  output logic                    answer_request,
  output result_t                 answer_result,
  output logic [NUM_QSLOTS-1:0]   answer_slots,
  output logic                    answer_no_match,
  output logic                    reread,
  input  logic                    answer_grant,

  // INVALIDATION
  input  logic                    inv_active,
  input  logic                    inv_mark,
  input  logic                    inv_all,
  input  logic                    inv_whole,
  input  logic [LPID_W-1:0]       inv_lpid,
  input  logic [77:12]            inv_vpn,
  input  logic [1:0]              inv_psize
);

  // STATES
  typedef enum logic [4:0] {
    FREE,
    PATE_READ,
    PATE_WAIT,
    GROUP,
    FINAL,
    CHECK,
    LOOKUP,
    LOOKUP_WAIT,
    RADIX_READ,
    RADIX_WAIT,
    WC_FILL,
    WC_WAIT,
    HTC_FILL,
    HTC_WAIT,
    TRANSLATED,
    GROUP_PROBE,
    PROBE_WAIT,
    GROUP_READ,
    GROUP_WAIT,
    ANSWER,
    ANSWERED
  } state_t;

  state_t                state;
  state_t                state_next;
  logic                  restart;
  logic                  page_phase;      // translating the matched page, not a group
  logic [1:0]            level;           // radix level less one
  logic                  fill_active;
  logic [3:0]            fault;
  logic                  fault_next_valid;
  logic [3:0]            fault_next;
  logic                  beat_error_seen;
  logic [3:0]            beat_error;
  logic                  group_role;      // 1 while the secondary group is walked
  logic                  beat_done;
  logic                  pass_read;       // a group read of this pass was granted
  logic [NUM_QSLOTS-1:0] requesters;
  logic [NUM_QSLOTS-1:0] late;            // merged after pass_read
  logic                  late_any;        // late is not empty

  // WALK DATA
  logic [HASH_W-1:0]     hash;
  pate_t                 pate;
  logic                  match;
  logic [51:12]          page;
  logic [9:0]            attr;
  logic [51:7]           gra;             // address being translated
  logic [51:12]          table_address;   // next radix table
  host_t                 host;
  directory_t            directory;

  assign live = state != FREE;

  // INVALIDATION MATCH
  // Over-restarting is allowed, so every kind but a guest page with a
  // cached partition entry restarts every context of the partition.
  logic part_match;
  logic page_match;
  logic io_pending;
  logic mark_accept;
  logic mark_result;
  logic restart_set;

  assign part_match = inv_all || key.lpid == inv_lpid;
  assign page_match = key.lpid == inv_lpid && key.psize == inv_psize
                      && ((key.vpn ^ inv_vpn) & page_mask(inv_psize)) == '0;
  assign io_pending = state == PATE_WAIT || state == RADIX_WAIT || state == GROUP_WAIT || fill_active;
  assign mark_accept = inv_mark && live && (state != ANSWERED || reread) && part_match
                       && (inv_whole || page_match || io_pending);
  assign mark_result = result_valid && inv_active && !result_after_sweep && part_match && inv_whole;
  assign restart_set = mark_accept || mark_result;

  // RADIX ENTRY
  logic          entry_valid;
  logic          entry_leaf;
  logic [51:12]  entry_address;
  logic [2:0]    entry_rwx;

  assign entry_valid = beat_radix[63];
  assign entry_leaf = beat_radix[62];
  assign entry_address = beat_radix[51:12];
  assign entry_rwx = beat_radix[2:0];

  // ADDRESS CHECKS
  // A guest real address with bits above 38 + RTS is outside the partition.
  logic          outside;
  logic [12:0]   root_index;
  logic [8:0]    level_index;

  always_comb begin
    outside = 1'b0;
    root_index = '0;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (bit_index >= int'(pate.root_size)) begin
        outside = outside || gra[39 + bit_index];
      end else begin
        root_index[bit_index] = gra[39 + bit_index];
      end
    end
    case (level)
      2'd1: level_index = gra[38:30];
      2'd2: level_index = gra[29:21];
      default: level_index = gra[20:12];
    endcase
  end

  // READ ADDRESS
  // The AXI master takes the address a cycle after the grant, so it holds
  // in the wait state that follows each read state.
  always_comb begin
    read_kind = READ_RADIX;
    read_address = {table_address, level_index, 3'b000};
    if (state == PATE_READ || state == PATE_WAIT) begin
      read_kind = READ_PATE;
      read_address = {cfg_ptab_base, key.lpid, 4'b0000};
    end else if (state == GROUP_READ || state == GROUP_WAIT) begin
      read_kind = READ_GROUP;
      read_address = {host.rpn, gra[11:7], 7'b0};
    end else if (level == 2'd0) begin
      read_address = {pate.root, root_index, 3'b000};
    end
  end

  // A group read follows its probe even after a restart mark, because
  // only its last beat releases the way the probe reserved.
  assign read_request = (!restart && (state == PATE_READ || state == RADIX_READ))
                        || state == GROUP_READ;

  // SLOT REQUEST
  always_comb begin
    slot_kind = SLOT_LOOKUP;
    if (state == WC_FILL) begin
      slot_kind = SLOT_WC_FILL;
    end else if (state == HTC_FILL) begin
      slot_kind = SLOT_HTC_FILL;
    end else if (state == GROUP_PROBE) begin
      slot_kind = SLOT_GROUP_PROBE;
    end
  end

  assign slot_request = !restart && (state == LOOKUP || state == WC_FILL
                                     || state == HTC_FILL || (state == GROUP_PROBE && !fill_active));

  assign data_gra = gra[51:12];
  assign data_host = host;
  assign data_directory = directory;
  assign secondary = group_role;
  assign group_set = gra[13:7];
  assign group_tag = {key.lpid, gra[51:14]};

  // PARTITION ENTRY INSTALL
  assign pate_install = state == PATE_WAIT && beat_done && beat_fault == FAULT_NONE && beat_pate_ok
                        && !restart && !restart_set;

  // ANSWER
  // A no match goes only to requesters that merged before a group read of
  // this pass was granted, because the guest may have added the entry since.
  // The context then reads both groups again for the others. It also stays
  // while a request at stage 8 names it, which may merge as it would free.
  assign answer_request = state == ANSWER && !restart;
  assign answer_no_match = fault == FAULT_NO_MATCH;
  assign answer_slots = answer_no_match ? requesters & ~late : requesters;
  assign reread = answer_no_match && (late_any || merge_pending);

  always_comb begin
    answer_result = '0;
    if (fault != FAULT_NONE) begin
      answer_result.fault = fault;
    end else begin
      answer_result.rpn = host.rpn;
      answer_result.attr = {coverage(key.psize, host.hsize), attr[9:3], attr[2:0] & host.rwx};
    end
  end

  // NEXT STATE
  logic         quiet;

  assign beat_done = beat_valid && beat_last;
  assign quiet = state != PATE_WAIT && state != LOOKUP_WAIT && state != RADIX_WAIT
                 && state != WC_WAIT && state != HTC_WAIT && state != PROBE_WAIT
                 && state != GROUP_READ && state != GROUP_WAIT
                 && state != FREE && state != ANSWERED;

  always_comb begin
    state_next = state;
    fault_next_valid = 1'b0;
    fault_next = FAULT_NONE;
    case (state)
      FREE: begin
        if (alloc) begin
          if (alloc_restart || !alloc_pate_hit) begin
            state_next = PATE_READ;
          end else if (alloc_match) begin
            state_next = FINAL;
          end else begin
            state_next = GROUP;
          end
        end
      end

      PATE_READ: begin
        if (read_grant) begin
          state_next = PATE_WAIT;
        end
      end

      PATE_WAIT: begin
        if (beat_done) begin
          if (beat_fault != FAULT_NONE) begin
            fault_next_valid = 1'b1;
            fault_next = beat_fault;
          end else if (!beat_pate_ok) begin
            fault_next_valid = 1'b1;
            fault_next = FAULT_PART_INVALID;
          end else begin
            state_next = match ? FINAL : GROUP;
          end
        end
      end

      GROUP: begin
        state_next = CHECK;
      end

      FINAL: begin
        state_next = CHECK;
      end

      CHECK: begin
        if (outside) begin
          fault_next_valid = 1'b1;
          fault_next = page_phase ? FAULT_HOST_PAGE : FAULT_HOST_GROUP;
        end else begin
          state_next = LOOKUP;
        end
      end

      LOOKUP: begin
        if (slot_grant) begin
          state_next = LOOKUP_WAIT;
        end
      end

      LOOKUP_WAIT: begin
        if (result_valid) begin
          if (result_htc_hit) begin
            state_next = TRANSLATED;
          end else if (result_wc_hit) begin
            state_next = result_directory.leaf ? HTC_FILL : RADIX_READ;
          end else begin
            state_next = RADIX_READ;
          end
        end
      end

      RADIX_READ: begin
        if (read_grant) begin
          state_next = RADIX_WAIT;
        end
      end

      RADIX_WAIT: begin
        if (beat_done) begin
          if (beat_fault != FAULT_NONE) begin
            fault_next_valid = 1'b1;
            fault_next = beat_fault;
          end else if (!entry_valid || (level == 2'd0 && entry_leaf)
                       || (level == 2'd3 && !entry_leaf)) begin
            fault_next_valid = 1'b1;
            fault_next = page_phase ? FAULT_HOST_PAGE : FAULT_HOST_GROUP;
          end else if (level == 2'd2) begin
            state_next = WC_FILL;
          end else if (entry_leaf) begin
            state_next = HTC_FILL;
          end else begin
            state_next = RADIX_READ;
          end
        end
      end

      WC_FILL: begin
        if (slot_grant) begin
          state_next = WC_WAIT;
        end
      end

      WC_WAIT: begin
        if (result_valid) begin
          state_next = directory.leaf ? HTC_FILL : RADIX_READ;
        end
      end

      HTC_FILL: begin
        if (slot_grant) begin
          state_next = HTC_WAIT;
        end
      end

      HTC_WAIT: begin
        if (result_valid) begin
          state_next = TRANSLATED;
        end
      end

      TRANSLATED: begin
        if (page_phase) begin
          state_next = ANSWER;
        end else if (!host.rwx[0]) begin
          fault_next_valid = 1'b1;
          fault_next = FAULT_HOST_GROUP;
        end else begin
          state_next = GROUP_PROBE;
        end
      end

      GROUP_PROBE: begin
        if (slot_grant) begin
          state_next = PROBE_WAIT;
        end
      end

      PROBE_WAIT: begin
        if (result_valid) begin
          state_next = GROUP_READ;
        end
      end

      GROUP_READ: begin
        if (read_grant) begin
          state_next = GROUP_WAIT;
        end
      end

      GROUP_WAIT: begin
        if (beat_done) begin
          if (beat_error_seen || beat_fault != FAULT_NONE) begin
            fault_next_valid = 1'b1;
            fault_next = beat_error_seen ? beat_error : beat_fault;
          end else if (match || beat_match) begin
            state_next = FINAL;
          end else if (!group_role) begin
            state_next = GROUP;
          end else begin
            fault_next_valid = 1'b1;
            fault_next = FAULT_NO_MATCH;
          end
        end
      end

      ANSWER: begin
        if (answer_grant) begin
          state_next = ANSWERED;
        end
      end

      ANSWERED: begin
        if (!reread) begin
          state_next = FREE;
        end else if (late_any) begin
          state_next = GROUP;
        end else begin
          state_next = ANSWER;
        end
      end

      default: begin
        state_next = FREE;
      end
    endcase
    if (fault_next_valid) begin
      state_next = ANSWER;
    end
  end

  // A restart mark takes effect from the next cycle, once nothing of the
  // context is outstanding. It replaces the step's outcome, a fault
  // included, so a restarted walk never answers with an earlier fault.
  logic restart_now;

  assign restart_now = restart && (quiet
                       || (state == PATE_WAIT && beat_done) || (state == RADIX_WAIT && beat_done)
                       || (state == GROUP_WAIT && beat_done)
                       || ((state == LOOKUP_WAIT || state == WC_WAIT || state == HTC_WAIT)
                           && result_valid));

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= FREE;
      restart <= 1'b0;
      fill_active <= 1'b0;
      fill_ok <= 1'b0;
      pass_read <= 1'b0;
    end else begin
      if (restart_now) begin
        state <= PATE_READ;
        restart <= 1'b0;
      end else begin
        state <= state_next;
        if (restart_set && state != FREE) begin
          restart <= 1'b1;
        end
      end
      if (alloc) begin
        restart <= 1'b0;
      end
      if (state == GROUP_READ && read_grant) begin
        pass_read <= 1'b1;
      end
      if (alloc || restart_now || (state == ANSWERED && state_next == GROUP)) begin
        pass_read <= 1'b0;
      end
      if (state == GROUP_PROBE && slot_grant) begin
        fill_active <= 1'b1;
        fill_ok <= 1'b1;
      end
      if (fill_release) begin
        fill_active <= 1'b0;
      end
      // A beat with an error response abandons the fill, so the tag of a
      // partly good group is never written.
      if (fill_drop || (mark_accept && io_pending)
          || (state == GROUP_WAIT && beat_valid && beat_fault != FAULT_NONE)) begin
        fill_ok <= 1'b0;
      end
    end
  end

  // DATA
  logic data_clk;
  logic data_load;

  // A coarse enable, kept off the next-state logic.
  assign data_load = alloc || merge || restart || inv_mark || beat_valid || result_valid
                     || state == GROUP || state == FINAL || state == CHECK || state == TRANSLATED
                     || state == ANSWERED;

  ptw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (alloc) begin
      key <= alloc_key;
      hash <= alloc_hash;
      requesters <= requester;
      late <= '0;
      late_any <= 1'b0;
      pate <= alloc_pate;
      match <= alloc_match && !alloc_restart;
      page <= alloc_page;
      attr <= alloc_attr;
      group_role <= 1'b0;
      page_phase <= 1'b0;
      fault <= FAULT_NONE;
      beat_error_seen <= 1'b0;
    end else if (state == ANSWERED && reread) begin
      // A merge in this cycle is kept off the next state, which stays clear
      // of the stage 8 outcome. Such a requester waits in ANSWER as late.
      requesters <= late | (merge ? requester : '0);
      late <= late_any ? '0 : (merge ? requester : '0);
      late_any <= !late_any && merge;
    end else if (merge) begin
      requesters <= requesters | requester;
      if (pass_read) begin
        late <= late | requester;
        late_any <= 1'b1;
      end
    end

    // READ AGAIN FOR LATE REQUESTERS
    if (state == ANSWERED && state_next == GROUP) begin
      match <= 1'b0;
      group_role <= 1'b0;
      fault <= FAULT_NONE;
      beat_error_seen <= 1'b0;
    end

    if (restart_now) begin
      late <= '0;
      late_any <= 1'b0;
      match <= 1'b0;
      group_role <= 1'b0;
      page_phase <= 1'b0;
      fault <= FAULT_NONE;
      beat_error_seen <= 1'b0;
    end else begin
      if (fault_next_valid) begin
        fault <= fault_next;
      end
      case (state)
        PATE_WAIT: begin
          if (beat_done) begin
            pate <= beat_pate;
          end
        end

        GROUP: begin
          gra <= group_address(pate.table_base, pate.table_size, hash, group_role);
          page_phase <= 1'b0;
        end

        FINAL: begin
          gra <= {guest_page(page, key.vpn[51:12], key.psize), 5'b0};
          page_phase <= 1'b1;
        end

        LOOKUP_WAIT: begin
          if (result_valid) begin
            if (result_htc_hit) begin
              host <= result_host;
            end else if (result_wc_hit) begin
              directory <= result_directory;
              table_address <= result_directory.address;
              level <= 2'd3;
              host <= '{rpn: {result_directory.address[51:21], gra[20:12]},
                        rwx: result_directory.rwx, hsize: HSIZE_2M};
            end else begin
              table_address <= {pate.root, 4'b0};
              level <= 2'd0;
            end
          end
        end

        RADIX_WAIT: begin
          if (beat_done) begin
            table_address <= entry_address;
            level <= level + 2'd1;
            if (level == 2'd1) begin
              host <= '{rpn: {entry_address[51:30], gra[29:12]}, rwx: entry_rwx, hsize: HSIZE_1G};
            end else if (level == 2'd2) begin
              directory <= '{address: entry_address, leaf: entry_leaf, rwx: entry_rwx};
              host <= '{rpn: {entry_address[51:21], gra[20:12]}, rwx: entry_rwx, hsize: HSIZE_2M};
            end else begin
              host <= '{rpn: entry_address, rwx: entry_rwx, hsize: HSIZE_4K};
            end
          end
        end

        GROUP_WAIT: begin
          if (beat_valid) begin
            if (!match && beat_match) begin
              match <= 1'b1;
              page <= beat_page;
              attr <= beat_attr;
            end
            if (!beat_error_seen && beat_fault != FAULT_NONE) begin
              beat_error_seen <= 1'b1;
              beat_error <= beat_fault;
            end
            if (beat_last && !match && !beat_match && !group_role) begin
              group_role <= 1'b1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
