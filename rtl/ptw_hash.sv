// Hash fold of the virtual page into a group index.
module ptw_hash
  import ptw_pkg::*;
(
  input  logic [77:12]       vpn,
  input  logic [1:0]         psize,
  output logic [HASH_W-1:0]  hash
);

  logic [HASH_W-1:0] upper;
  logic [HASH_W-1:0] middle;
  logic [HASH_W-1:0] lower;

  always_comb begin
    upper = HASH_W'(vpn[77:67]);
    middle = vpn[66:28];
    case (psize)
      PSIZE_64K: lower = HASH_W'(vpn[27:16]);
      PSIZE_16M: lower = HASH_W'(vpn[27:24]);
      default: lower = HASH_W'(vpn[27:12]);
    endcase
    hash = upper ^ middle ^ lower;
  end

endmodule
