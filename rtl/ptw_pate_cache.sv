// Partition table entry cache: eight entries in flops.
module ptw_pate_cache
  import ptw_pkg::*;
#(
  parameter int LOOKUPS = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // CLEAR
  input  logic                          clear_all,
  input  logic                          clear_one,
  input  logic [LPID_W-1:0]             clear_lpid,

  // INSTALL
  input  logic                          install,
  input  logic [LPID_W-1:0]             install_lpid,
  input  pate_t                         install_entry,

  // LOOKUP
  input  logic [LOOKUPS-1:0][LPID_W-1:0] lookup_lpid,
  output logic [LOOKUPS-1:0]            lookup_hit,
  output logic [LOOKUPS-1:0][7:0]       lookup_match,
  output logic [7:0][51:18]             table_base,
  output logic [7:0][4:0]               table_size,

  // WHOLE ENTRY
  input  logic [LPID_W-1:0]             read_lpid,
  output logic                          read_hit,
  output pate_t                         read_entry
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0][LPID_W-1:0]  entry_lpid;
  pate_t [ENTRIES-1:0]             entry;
  logic [2:0]                      pointer;

  // LOOKUP
  always_comb begin
    for (int port = 0; port < LOOKUPS; port++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        lookup_match[port][index] = valid[index] && entry_lpid[index] == lookup_lpid[port];
      end
      lookup_hit[port] = |lookup_match[port];
    end
  end

  always_comb begin
    read_hit = 1'b0;
    read_entry = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (valid[index] && entry_lpid[index] == read_lpid) begin
        read_hit = 1'b1;
        read_entry = read_entry | entry[index];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      table_base[index] = entry[index].table_base;
      table_size[index] = entry[index].table_size;
    end
  end

  // VICTIM
  logic [ENTRIES-1:0] same;
  logic [ENTRIES-1:0] target;
  logic               replace;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      same[index] = valid[index] && entry_lpid[index] == install_lpid;
    end
    target = '0;
    replace = 1'b0;
    if (|same) begin
      target = same;
    end else if (!(&valid)) begin
      for (int index = ENTRIES - 1; index >= 0; index--) begin
        if (!valid[index]) begin
          target = ENTRIES'(1) << index;
        end
      end
    end else begin
      target = ENTRIES'(1) << pointer;
      replace = 1'b1;
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      valid <= '0;
      pointer <= 3'd0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (install && target[index]) begin
          valid[index] <= 1'b1;
        end
        if (clear_one && entry_lpid[index] == clear_lpid) begin
          valid[index] <= 1'b0;
        end
      end
      if (install && replace) begin
        pointer <= pointer + 3'd1;
      end
    end
  end

  // ENTRIES
  logic entry_clk;

  ptw_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (install),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (install && target[index]) begin
        entry_lpid[index] <= install_lpid;
        entry[index] <= install_entry;
      end
    end
  end

endmodule
