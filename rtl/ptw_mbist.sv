// March C- sequencer and compare for all 26 macros.
module ptw_mbist (
  input  logic          clk,
  input  logic          rst,
  input  logic          start_apb,
  input  logic          start_tap,
  input  logic          walker_idle,
  output logic          bist_active,  // owns every macro; core and invalidation readies low
  output logic          bist_we,
  output logic [7:0]    bist_addr,
  output logic          bist_wdata,
  output logic          bist_ce_256,  // rows 0 to 255
  output logic          bist_ce_128,  // rows 0 to 127
  output logic          bist_ce_32,   // rows 0 to 31
  output logic          running,
  output logic          done,
  output logic [25:0]   fail,
  input  logic [1023:0] gc_group_q,   // group register, loaded from the data macros every cycle of a run
  input  logic [127:0]  gc_tag_rdata,
  input  logic [255:0]  htc_tag_rdata,
  input  logic [255:0]  htc_data_rdata,
  input  logic [183:0]  wc_tag_rdata,
  input  logic [183:0]  wc_data_rdata
);

  import ptw_pkg::*;

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  function automatic logic element_reads(logic [2:0] element);
    return element != 3'd0;
  endfunction

  function automatic logic element_writes(logic [2:0] element);
    return element != LAST_ELEMENT;
  endfunction

  function automatic logic element_descends(logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  function automatic logic element_read_value(logic [2:0] element);
    return element == 3'd2 || element == 3'd4;
  endfunction

  function automatic logic element_write_value(logic [2:0] element);
    return element == 3'd1 || element == 3'd3;
  endfunction

  // MACRO LAYOUT
  // Data of every macro in fail bit order, group data first.
  localparam int CHUNK = 16;
  localparam int GROUP_BITS = 8 * 128;
  localparam int DATA_BITS = GROUP_BITS + 10 * 64 + 8 * 46;

  function automatic int macro_bits(int index);
    if (index < FAIL_GC_TAG) begin
      return 128;
    end
    if (index < FAIL_WC_TAG) begin
      return 64;
    end
    return 46;
  endfunction

  function automatic int macro_offset(int index);
    int offset;
    offset = 0;
    for (int macro = 0; macro < index; macro++) begin
      offset += macro_bits(macro);
    end
    return offset;
  endfunction

  // 0 for 256 rows, 1 for 128, 2 for 32
  function automatic int macro_rows_class(int index);
    if (index < FAIL_GC_TAG) begin
      return 0;
    end
    if (index < FAIL_WC_TAG) begin
      return 1;
    end
    return 2;
  endfunction

  // STATE AND START
  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic       pending;
  logic       launch;
  logic [2:0] element;
  logic [1:0] drain_count;

  assign launch = state == IDLE && pending && walker_idle;

  // A start that arrives during a run is dropped, so starts from APB and
  // the TAP that reach clk a few cycles apart make one run.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (launch) begin
      pending <= 1'b0;
    end else if ((start_apb || start_tap) && state == IDLE) begin
      pending <= 1'b1;
    end
  end

  // SEQUENCER
  // The registers hold the access presented to the macros in this cycle.
  logic       read_access;
  logic       last_address;
  logic       next_in_place;
  logic [2:0] next_element;
  logic [7:0] next_addr;
  logic       next_we;
  logic       march_end;

  assign read_access = state == MARCH && !bist_we;
  assign last_address = element_descends(element) ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign next_in_place = read_access && element_writes(element);
  assign march_end = last_address && !next_in_place && element == LAST_ELEMENT;

  always_comb begin
    next_element = element;
    next_addr = bist_addr;
    next_we = 1'b1;
    if (!next_in_place && !last_address) begin
      next_addr = element_descends(element) ? bist_addr - 8'd1 : bist_addr + 8'd1;
      next_we = !element_reads(element);
    end else if (!next_in_place) begin
      next_element = element + 3'd1;
      next_addr = element_descends(next_element) ? 8'd255 : 8'd0;
      next_we = !element_reads(next_element);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      bist_ce_256 <= 1'b0;
      bist_ce_128 <= 1'b0;
      bist_ce_32 <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (launch) begin
            state <= MARCH;
            running <= 1'b1;
            done <= 1'b0;
            element <= 3'd0;
            bist_addr <= 8'd0;
            bist_we <= 1'b1;
            bist_wdata <= 1'b0;
            bist_ce_256 <= 1'b1;
            bist_ce_128 <= 1'b1;
            bist_ce_32 <= 1'b1;
          end
        end

        MARCH: begin
          if (march_end) begin
            state <= DRAIN;
            drain_count <= 2'd0;
            bist_ce_256 <= 1'b0;
            bist_ce_128 <= 1'b0;
            bist_ce_32 <= 1'b0;
          end else begin
            element <= next_element;
            bist_addr <= next_addr;
            bist_we <= next_we;
            bist_wdata <= element_write_value(next_element);
            bist_ce_128 <= !next_addr[7];
            bist_ce_32 <= next_addr[7:5] == 3'd0;
          end
        end

        // Four cycles let the last read pass the compare pipeline, so the
        // fail bits are final one cycle before done rises. The unused state
        // code drains too, and so returns to IDLE.
        default: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd3) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign bist_active = running;

  // READ PIPELINE
  // A read issued in cycle t is on the macro pins in t+1 and in the
  // registers below (and in the group register) in t+2.
  logic [2:0] read_issued;
  logic [2:0] read_compare;
  logic       expected_issued;
  logic       expected_compare;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 3'b000;
      read_compare <= 3'b000;
    end else begin
      read_issued <= {bist_ce_32, bist_ce_128, bist_ce_256} & {3{read_access}};
      read_compare <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    expected_issued <= element_read_value(element);
    expected_compare <= expected_issued;
  end

  // READ DATA REGISTERS
  // Held at zero outside a run, so functional reads do not toggle them.
  logic [DATA_BITS-GROUP_BITS-1:0] macro_rdata_q;
  logic [DATA_BITS-1:0]            compare_data;

  always_ff @(posedge clk) begin
    macro_rdata_q <= running ? {wc_data_rdata, wc_tag_rdata, htc_data_rdata, htc_tag_rdata, gc_tag_rdata} : '0;
  end

  assign compare_data = {macro_rdata_q, gc_group_q};

  // COMPARE
  logic [NUM_MACROS-1:0] macro_mismatch;

  for (genvar macro = 0; macro < NUM_MACROS; macro++) begin : g_macro
    localparam int BITS = macro_bits(macro);
    localparam int OFFSET = macro_offset(macro);
    localparam int CHUNKS = (BITS + CHUNK - 1) / CHUNK;
    localparam int ROWS_CLASS = macro_rows_class(macro);

    logic [CHUNKS-1:0] chunk_mismatch;
    logic [CHUNKS-1:0] chunk_mismatch_q;

    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
      localparam int LOW = OFFSET + chunk * CHUNK;
      localparam int SIZE = (BITS - chunk * CHUNK < CHUNK) ? BITS - chunk * CHUNK : CHUNK;

      assign chunk_mismatch[chunk] = |(compare_data[LOW +: SIZE] ^ {SIZE{expected_compare}});
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        chunk_mismatch_q <= '0;
      end else begin
        chunk_mismatch_q <= chunk_mismatch & {CHUNKS{read_compare[ROWS_CLASS]}};
      end
    end

    assign macro_mismatch[macro] = |chunk_mismatch_q;
  end

  // FAIL BITS
  // Cleared with the last write of the first element, not at the start, so
  // the previous run's bits stay stable for 256 cycles after done falls
  // while the other domains' synchronized done catches up.
  logic clear_fail;

  assign clear_fail = state == MARCH && element == 3'd0 && bist_addr == 8'd255;

  always_ff @(posedge clk) begin
    if (rst || clear_fail) begin
      fail <= '0;
    end else begin
      fail <= fail | macro_mismatch;
    end
  end

endmodule
