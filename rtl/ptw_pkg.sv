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

endpackage
