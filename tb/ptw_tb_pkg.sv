package ptw_tb_pkg;

  // SCRIPT OPCODES (model/bench_script.py holds the same list)
  localparam int OP_END = 'h00;
  localparam int OP_ISSUE = 'h01;
  localparam int OP_WAIT = 'h02;
  localparam int OP_QUIET = 'h03;
  localparam int OP_APB_WRITE = 'h04;
  localparam int OP_APB_READ = 'h05;
  localparam int OP_APB_POLL = 'h06;
  localparam int OP_UPDATE = 'h07;
  localparam int OP_INVAL = 'h08;
  localparam int OP_WAIT_INV_ACCEPT = 'h09;
  localparam int OP_WAIT_ACK = 'h0A;
  localparam int OP_RSP_READY = 'h0B;
  localparam int OP_ACK_READY = 'h0C;
  localparam int OP_AXI_MODE = 'h0D;
  localparam int OP_AXI_HOLD = 'h0E;
  localparam int OP_AXI_RELEASE = 'h0F;
  localparam int OP_AXI_WATCH = 'h10;
  localparam int OP_WAIT_AR = 'h11;
  localparam int OP_WAIT_BEAT = 'h12;
  localparam int OP_CHECK_AR = 'h13;
  localparam int OP_WAIT_TICKET = 'h14;
  localparam int OP_WAIT_REL = 'h15;
  localparam int OP_RESET = 'h16;
  localparam int OP_BIST_APB = 'h17;
  localparam int OP_FAULT = 'h18;
  localparam int OP_FAULT_CLEAR = 'h19;
  localparam int OP_TAP_IDCODE = 'h20;
  localparam int OP_TAP_BYPASS = 'h21;
  localparam int OP_TAP_SCAN = 'h22;
  localparam int OP_TAP_BIST = 'h23;
  localparam int OP_TCK = 'h24;
  localparam int OP_EXPECT_TEST_MODE = 'h25;
  localparam int OP_WINDOW = 'h26;
  localparam int OP_CREDIT = 'h28;
  localparam int OP_ERR_CHECK = 'h29;
  localparam int OP_SECTION = 'h2A;
  localparam int OP_WAIT_ISSUED = 'h2B;
  localparam int OP_READS_MARK = 'h2D;
  localparam int OP_CHECK_READS = 'h2E;
  localparam int OP_CHECK_SPAN = 'h2F;

  // WINDOW KINDS
  localparam int WINDOW_HIT_OPEN = 0;
  localparam int WINDOW_HIT_CLOSE = 1;
  localparam int WINDOW_STORM_OPEN = 2;
  localparam int WINDOW_STORM_CLOSE = 3;

  // READY MODES
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // AXI MODE FLAGS
  localparam int AXI_STALL_AR = 1;
  localparam int AXI_SHUFFLE = 2;
  localparam int AXI_EXOKAY = 4;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ERR_STATUS = 12'h020;
  localparam logic [11:0] REG_ERR_INFO = 12'h024;
  localparam logic [11:0] REG_ERR_VA_LO = 12'h028;
  localparam logic [11:0] REG_ERR_VA_HI = 12'h02C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [11:0] REG_BIST_FAIL = 12'h048;

  // FILE SIZES
  localparam int MAX_LINES = 65536;
  localparam int MAX_STEPS = 16384;
  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_UPDATES = 1024;
  localparam int MAX_COMMANDS = 1024;

  // One read held by the memory model, with its data taken when the address was accepted.
  class axi_read;
    int unsigned id;
    longint unsigned line;
    int beats;
    int sent;
    longint ready_cycle;
    logic [3:0][255:0] data;
    logic [3:0][1:0] resp;
  endclass

endpackage
