module ptw_l2_model
  import ptw_tb_pkg::*;
#(
  parameter int ID_W = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,      // as the bench expects it
  input  logic            arvalid,
  output logic            arready,
  input  logic [ID_W-1:0] arid,
  input  logic [51:0]     araddr,
  input  logic [7:0]      arlen,
  input  logic [2:0]      arsize,
  input  logic [1:0]      arburst,
  input  logic [3:0]      arcache,
  input  logic [2:0]      arprot,
  output logic            rvalid,
  input  logic            rready,
  output logic [ID_W-1:0] rid,
  output logic [255:0]    rdata,
  output logic [1:0]      rresp,
  output logic            rlast
);

  // MEMORY
  logic [255:0] lines [longint unsigned];
  logic [1:0] line_resp [longint unsigned];

  // SETTINGS
  bit stall_ar = 0;
  bit shuffle = 0;
  bit exokay = 0;
  int latency_min = 4;
  int latency_max = 4;
  int gap_max = 0;

  // HOLDS AND WATCHES
  longint unsigned hold_line [$];
  int hold_beat [$];
  longint unsigned watch_line [8];
  bit watch_on [8];
  int watch_ars [8];
  int watch_beats [8];

  // STATE
  axi_read reads [$];
  axi_read current;
  longint cycle = 0;
  longint next_beat_cycle = 0;
  int high_cycles = 0;
  int failures = 0;
  int outstanding_max = 0;
  int reads_total = 0;
  bit ar_waiting = 0;
  logic [ID_W+52+8+3-1:0] ar_last;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %t: memory: %s", $realtime, text);
    end
  endfunction

  // LOADING

  logic [319:0] image [MAX_LINES];
  logic [79:0] errors [1024];

  function automatic void load(string folder);
    foreach (image[i]) image[i] = '1;
    foreach (errors[i]) errors[i] = '1;
    $readmemh({folder, "/memory.hex"}, image);
    $readmemh({folder, "/errors.hex"}, errors);
    foreach (image[i]) begin
      if (image[i][319:256] == '1) break;
      lines[image[i][319:256]] = image[i][255:0];
    end
    foreach (errors[i]) begin
      if (errors[i][79:16] == '1) break;
      line_resp[errors[i][79:16]] = errors[i][1:0];
    end
  endfunction

  function automatic void write_line(longint unsigned line, logic [31:0] byte_mask, logic [255:0] data);
    logic [255:0] value;
    value = '0;
    if (lines.exists(line)) value = lines[line];
    for (int b = 0; b < 32; b++) begin
      if (byte_mask[b]) value[8*b +: 8] = data[8*b +: 8];
    end
    lines[line] = value;
  endfunction

  // CONTROL FROM THE SCRIPT

  function automatic void hold(longint unsigned address, int from_beat);
    hold_line.push_back(address >> 5);
    hold_beat.push_back(from_beat);
  endfunction

  function automatic void release_all();
    hold_line.delete();
    hold_beat.delete();
  endfunction

  function automatic void release_one(longint unsigned address);
    for (int i = hold_line.size() - 1; i >= 0; i--) begin
      if (hold_line[i] == address >> 5) begin
        hold_line.delete(i);
        hold_beat.delete(i);
      end
    end
  endfunction

  function automatic void watch(int slot, longint unsigned address);
    watch_line[slot] = address >> 5;
    watch_on[slot] = 1;
    watch_ars[slot] = 0;
    watch_beats[slot] = 0;
  endfunction

  function automatic bit held(axi_read read);
    foreach (hold_line[i]) begin
      if (hold_line[i] == read.line && read.sent >= hold_beat[i]) return 1;
    end
    return 0;
  endfunction

  function automatic int pick_latency();
    return (latency_max > latency_min) ? latency_min + int'($urandom_range(latency_max - latency_min)) : latency_min;
  endfunction

  // Narrow reads carry their bytes on their own lanes; the other lanes get a pattern the walker must not use.
  function automatic logic [255:0] lanes(logic [255:0] line, int offset, int size);
    logic [255:0] value;
    value = line ^ {8{32'h5AC3_96E1}};
    for (int b = offset; b < offset + size; b++) begin
      value[8*b +: 8] = line[8*b +: 8];
    end
    return value;
  endfunction

  // ADDRESS CHANNEL

  function automatic void accept();
    axi_read read;
    int size;
    longint unsigned address;
    address = longint'(araddr);
    size = 1 << arsize;
    if (arburst != 2'b01) fail($sformatf("arburst %0d", arburst));
    if (arcache != 4'b0011) fail($sformatf("arcache %b", arcache));
    if (arprot != 3'b011) fail($sformatf("arprot %b", arprot));
    if (!((arlen == 3 && arsize == 5) || (arlen == 0 && (arsize == 4 || arsize == 3)))) begin
      fail($sformatf("arlen %0d with arsize %0d", arlen, arsize));
    end
    if (address % (arlen == 3 ? 128 : size) != 0) fail($sformatf("unaligned read at %h", address));
    foreach (reads[i]) begin
      if (reads[i].id == arid) fail($sformatf("second read outstanding on id %0d", arid));
    end
    if (current != null && current.id == arid) fail($sformatf("second read outstanding on id %0d", arid));

    read = new();
    read.id = arid;
    read.line = address >> 5;
    read.beats = int'(arlen) + 1;
    read.sent = 0;
    read.ready_cycle = cycle + pick_latency();
    for (int beat = 0; beat < read.beats; beat++) begin
      longint unsigned line;
      logic [255:0] value;
      line = read.line + beat;
      // Test exists() before reading, never in a ?:, because the simulator may
      // read the element first, which adds the line with the array's default
      // value, and a random start fills that default with noise.
      value = '0;
      if (lines.exists(line)) value = lines[line];
      read.data[beat] = (read.beats == 1) ? lanes(value, int'(address[4:0]), size) : value;
      read.resp[beat] = 2'b00;
      if (line_resp.exists(line)) read.resp[beat] = line_resp[line];
      if (exokay && read.resp[beat] == 2'b00 && $urandom_range(1) == 1) read.resp[beat] = 2'b01;
    end
    reads.push_back(read);
    if ($test$plusargs("debug_axi")) $display("AR %t id %0d addr %h len %0d ready at %0d now %0d lat %0d..%0d", $realtime, arid, address, arlen, read.ready_cycle, cycle, latency_min, latency_max);
    reads_total++;
    if (reads.size() + (current != null) > outstanding_max) outstanding_max = reads.size() + (current != null);
    for (int slot = 0; slot < 8; slot++) begin
      if (watch_on[slot] && watch_line[slot] == read.line) watch_ars[slot]++;
    end
  endfunction

  // SAMPLING

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reads.delete();
      current = null;
      high_cycles = 0;
      ar_waiting = 0;
    end else begin
      high_cycles++;
      if (ar_waiting && (!arvalid || {arid, araddr, arlen, arsize} != ar_last)) begin
        fail("read address changed or withdrawn before arready");
      end
      if (arvalid && arready) begin
        accept();
      end
      ar_waiting = arvalid && !arready;
      ar_last = {arid, araddr, arlen, arsize};
      if (rvalid && rready && current != null) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (watch_on[slot] && watch_line[slot] == current.line) watch_beats[slot]++;
        end
        current.sent++;
        if (current.sent < current.beats) begin
          reads.push_front(current);
        end
        current = null;
        next_beat_cycle = cycle + ((gap_max > 0) ? int'($urandom_range(gap_max)) : 0);
      end
      if (!rready && !test_mode && high_cycles > 4) begin
        fail("rready low outside reset and test mode");
      end
    end
  end

  // DRIVING

  always @(negedge clk) begin
    if (!rst_n) begin
      arready <= 0;
      rvalid <= 0;
    end else begin
      arready <= stall_ar ? ($urandom_range(3) != 0) : 1'b1;
      if (current == null && cycle >= next_beat_cycle) begin
        int candidates [$];
        candidates.delete();
        foreach (reads[i]) begin
          if (reads[i].ready_cycle <= cycle && !held(reads[i])) begin
            candidates.push_back(i);
            if (!shuffle) break;
          end
        end
        if (candidates.size() > 0) begin
          int chosen;
          chosen = candidates[shuffle ? $urandom_range(candidates.size() - 1) : 0];
          current = reads[chosen];
          reads.delete(chosen);
        end
      end
      if (current != null) begin
        rvalid <= 1;
        rid <= ID_W'(current.id);
        rdata <= current.data[current.sent];
        rresp <= current.resp[current.sent];
        rlast <= current.sent == current.beats - 1;
      end else begin
        rvalid <= 0;
        rdata <= '0;
        rresp <= '0;
        rlast <= 0;
      end
    end
  end

endmodule
