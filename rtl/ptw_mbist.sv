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
endmodule
