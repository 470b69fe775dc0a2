// Match of guest entries against a request, lowest index wins.
module ptw_compare
  import ptw_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic [ENTRIES-1:0][127:0] entries,
  input  logic [77:12]              vpn,
  input  logic [1:0]                psize,
  input  logic                      secondary,
  output logic                      match,
  output logic [51:12]              page,     // entry bits 127:88
  output logic [9:0]                attr      // entry bits 79:70
);

  logic [77:12]       mask;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] first;

  // ENTRY MATCH
  always_comb begin
    mask = page_mask(psize);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit[entry] = entries[entry][69]
                   && entries[entry][68] == secondary
                   && entries[entry][67:66] == psize
                   && ((entries[entry][65:0] ^ vpn) & mask) == '0;
    end
  end

  // LOWEST INDEX
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first[entry] = hit[entry];
      for (int lower = 0; lower < entry; lower++) begin
        if (hit[lower]) begin
          first[entry] = 1'b0;
        end
      end
    end
  end

  // SELECT
  always_comb begin
    match = |hit;
    page = '0;
    attr = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (first[entry]) begin
        page = page | entries[entry][127:88];
        attr = attr | entries[entry][79:70];
      end
    end
  end

endmodule
