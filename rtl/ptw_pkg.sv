// Shared widths, codes and memory formats of the walker.
package ptw_pkg;

  // SIZES
  localparam int NUM_PORTS = 4;
  localparam int VA_W = 78;
  localparam int LPID_W = 12;
  localparam int ID_W = 4;
  localparam int PA_W = 52;     // guest real and host real addresses
  localparam int RPN_W = 40;    // address bits 51:12
  localparam int ATTR_W = 12;
  localparam int FAULT_W = 4;
  localparam int KEY_W = LPID_W + (VA_W - 12) + 2;   // merge key, 80 bits
  localparam int INV_W = 128;
  localparam int AXI_DATA_W = 256;

  // PAGE SIZE CODES (request and guest entry)
  localparam logic [1:0] PSIZE_4K = 2'd0;
  localparam logic [1:0] PSIZE_64K = 2'd1;
  localparam logic [1:0] PSIZE_16M = 2'd2;
  localparam logic [1:0] PSIZE_RSVD = 2'd3;

  // COVERAGE CODES (response attr[11:10])
  localparam logic [1:0] COVER_4K = 2'd0;
  localparam logic [1:0] COVER_64K = 2'd1;
  localparam logic [1:0] COVER_2M = 2'd2;
  localparam logic [1:0] COVER_16M = 2'd3;

  // HOST PAGE SIZE CODES (host translation cache tag, host-page invalidation)
  localparam logic [1:0] HSIZE_4K = 2'd0;
  localparam logic [1:0] HSIZE_2M = 2'd1;
  localparam logic [1:0] HSIZE_1G = 2'd2;

  // FAULT CODES
  localparam logic [3:0] FAULT_NONE = 4'h0;
  localparam logic [3:0] FAULT_NO_MATCH = 4'h1;
  localparam logic [3:0] FAULT_PART_INVALID = 4'h2;
  localparam logic [3:0] FAULT_PSIZE_RSVD = 4'h3;
  localparam logic [3:0] FAULT_HOST_GROUP = 4'h4;   // host entry invalid or not readable, translating a group address
  localparam logic [3:0] FAULT_HOST_PAGE = 4'h5;    // host entry invalid, translating the matched guest page
  localparam logic [3:0] FAULT_AXI_SLVERR = 4'h6;
  localparam logic [3:0] FAULT_AXI_DECERR = 4'h7;
  localparam logic [3:0] FAULT_DISABLED = 4'h8;     // reserved: the walker never answers while disabled

  // INVALIDATION KINDS (inv_req_data[127:126])
  localparam logic [1:0] INV_GUEST_PAGE = 2'd0;
  localparam logic [1:0] INV_HOST_PAGE = 2'd1;
  localparam logic [1:0] INV_PARTITION = 2'd2;
  localparam logic [1:0] INV_ALL = 2'd3;

  // AXI
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;
  localparam logic [1:0] AXI_RESP_SLVERR = 2'b10;
  localparam logic [1:0] AXI_RESP_DECERR = 2'b11;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;

  // MACROS
  localparam int NUM_MACROS = 26;
  localparam int GC_SETS = 128;
  localparam int GC_WAYS = 2;
  localparam int HTC_SETS = 128;
  localparam int HTC_WAYS = 4;
  localparam int WC_SETS = 32;
  localparam int WC_WAYS = 4;

  // BIST fail bit order
  localparam int FAIL_GC_DATA = 0;    // 0..7
  localparam int FAIL_GC_TAG = 8;     // 8..9
  localparam int FAIL_HTC_TAG = 10;   // 10..13
  localparam int FAIL_HTC_DATA = 14;  // 14..17
  localparam int FAIL_WC_TAG = 18;    // 18..21
  localparam int FAIL_WC_DATA = 22;   // 22..25

  // TAP
  localparam int IR_W = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1a7e_c0d3;

  // CONTEXTS AND RESPONSE QUEUES
  localparam int CTX_W = 5;                       // context number at every size
  localparam int QUEUE_DEPTH = 4;                 // response-queue slots a port
  localparam int NUM_QSLOTS = NUM_PORTS * QUEUE_DEPTH;
  localparam int HASH_W = 39;
  localparam int FILL_DEPTH = 3;                  // group beats waiting for a fill slot

  // SLOT KINDS
  localparam logic [2:0] SLOT_REQUEST = 3'd1;
  localparam logic [2:0] SLOT_LOOKUP = 3'd2;      // host translation lookup for a context
  localparam logic [2:0] SLOT_HTC_FILL = 3'd3;
  localparam logic [2:0] SLOT_WC_FILL = 3'd4;
  localparam logic [2:0] SLOT_GROUP_FILL = 3'd5;
  localparam logic [2:0] SLOT_SWEEP = 3'd6;
  localparam logic [2:0] SLOT_GROUP_PROBE = 3'd7; // reserves a way before a group fetch

  // SWEEP MODES
  localparam logic [2:0] SWEEP_GROUP = 3'd0;      // one group, exact tag
  localparam logic [2:0] SWEEP_GROUPS = 3'd1;     // every group of the partition
  localparam logic [2:0] SWEEP_HOST = 3'd2;       // every entry of the partition inside the host page
  localparam logic [2:0] SWEEP_PARTITION = 3'd3;  // every entry of the partition
  localparam logic [2:0] SWEEP_ALL = 3'd4;        // every entry

  // AXI READ KINDS
  localparam logic [1:0] READ_PATE = 2'd0;
  localparam logic [1:0] READ_RADIX = 2'd1;
  localparam logic [1:0] READ_GROUP = 2'd2;

  // AXI ATTRIBUTES
  localparam logic [3:0] AXI_CACHE = 4'b0011;
  localparam logic [2:0] AXI_PROT = 3'b011;

  // CACHE WORDS
  localparam int GC_TAG_W = LPID_W + 38;          // partition, gra[51:14]
  localparam int HTC_TAG_W = LPID_W + 33;         // partition, gra[51:19]; host size stored above
  localparam int WC_TAG_W = LPID_W + 26;          // partition, gra[51:26]

  // REQUEST KEY
  typedef struct packed {
    logic [LPID_W-1:0] lpid;
    logic [77:12]      vpn;
    logic [1:0]        psize;
  } key_t;

  // PARTITION TABLE ENTRY
  typedef struct packed {
    logic [51:18] table_base;
    logic [4:0]   table_size;
    logic [51:16] root;
    logic [3:0]   root_size;
  } pate_t;

  // RESPONSE
  typedef struct packed {
    logic [RPN_W-1:0]   rpn;
    logic [ATTR_W-1:0]  attr;
    logic [FAULT_W-1:0] fault;
  } result_t;

  // HOST TRANSLATION (host translation cache data, or a context's result)
  typedef struct packed {
    logic [51:12] rpn;
    logic [2:0]   rwx;
    logic [1:0]   hsize;
  } host_t;

  // LEVEL-3 HOST DIRECTORY ENTRY (walk cache data)
  typedef struct packed {
    logic [51:12] address;  // level-4 table, or the 2 MB frame
    logic         leaf;
    logic [2:0]   rwx;
  } directory_t;

  // GROUP ADDRESS
  // The table base bits below the table size are ignored.
  function automatic logic [51:7] group_address(logic [51:18] base, logic [4:0] size,
                                                logic [HASH_W-1:0] hash, logic secondary);
    logic [HASH_W-1:0] mask;
    logic [HASH_W-1:0] index;
    for (int bit_index = 0; bit_index < HASH_W; bit_index++) begin
      mask[bit_index] = bit_index < 11 + int'(size);
    end
    index = (secondary ? ~hash : hash) & mask;
    return ({base, 11'b0} & ~{6'b0, mask}) | {6'b0, index};
  endfunction

  // PAGE MASK
  // Virtual page bits at and above the page size.
  function automatic logic [77:12] page_mask(logic [1:0] psize);
    case (psize)
      PSIZE_64K: return {{62{1'b1}}, 4'b0};
      PSIZE_16M: return {{54{1'b1}}, 12'b0};
      default: return '1;
    endcase
  endfunction

  // GUEST REAL PAGE OF A MATCH
  function automatic logic [51:12] guest_page(logic [51:12] entry_page, logic [51:12] va_page,
                                              logic [1:0] psize);
    logic [51:12] keep;
    case (psize)
      PSIZE_64K: keep = {{36{1'b1}}, 4'b0};
      PSIZE_16M: keep = {{28{1'b1}}, 12'b0};
      default: keep = '1;
    endcase
    return (entry_page & keep) | (va_page & ~keep);
  endfunction

  // COVERAGE
  function automatic logic [1:0] coverage(logic [1:0] psize, logic [1:0] hsize);
    if (psize == PSIZE_4K || hsize == HSIZE_4K) begin
      return COVER_4K;
    end
    if (psize == PSIZE_64K) begin
      return COVER_64K;
    end
    if (hsize == HSIZE_2M) begin
      return COVER_2M;
    end
    return COVER_16M;
  endfunction

endpackage
