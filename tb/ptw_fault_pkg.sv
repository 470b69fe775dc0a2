package ptw_fault_pkg;

  // STUCK-AT FAULTS
  // macro_index is the macro's fail bit (ptw_pkg FAIL_*), so 0 to 25.
  typedef struct {
    int macro_index;
    int row;
    int column;
    bit value;
  } stuck_fault_t;

  stuck_fault_t stuck_faults[$];   // empty: every macro is fault-free

  function automatic void add_stuck_fault(int macro_index, int row, int column, bit value);
    stuck_fault_t fault;
    fault.macro_index = macro_index;
    fault.row = row;
    fault.column = column;
    fault.value = value;
    stuck_faults.push_back(fault);
  endfunction

  function automatic void clear_faults();
    stuck_faults.delete();
  endfunction

  // READ WITH FAULTS
  function automatic logic [127:0] apply_faults(int macro_index, int row, logic [127:0] word);
    logic [127:0] result;
    result = word;
    foreach (stuck_faults[i]) begin
      if (stuck_faults[i].macro_index == macro_index && stuck_faults[i].row == row
          && stuck_faults[i].column >= 0 && stuck_faults[i].column < 128) begin
        result[stuck_faults[i].column] = stuck_faults[i].value;
      end
    end
    return result;
  endfunction

  // MACRO INDEX FROM THE INSTANCE PATH
  // The wrapper instance names follow the fail bit order (u_gc_data_3,
  // u_wc_tag_1), and they survive flattening in a netlist, where a
  // parameter would not. A kind name followed by "_" or "[" and a number
  // gives the index, and the last such name in the path wins. A path with
  // none gives -1, which no fault matches.
  function automatic int macro_index(string path);
    string kinds[6];
    int bases[6];
    int result;
    int position;
    int number;
    kinds = '{"gc_data", "gc_tag", "htc_tag", "htc_data", "wc_tag", "wc_data"};
    bases = '{ptw_pkg::FAIL_GC_DATA, ptw_pkg::FAIL_GC_TAG, ptw_pkg::FAIL_HTC_TAG,
              ptw_pkg::FAIL_HTC_DATA, ptw_pkg::FAIL_WC_TAG, ptw_pkg::FAIL_WC_DATA};
    result = -1;
    for (int start = 0; start < path.len(); start++) begin
      for (int kind = 0; kind < 6; kind++) begin
        position = start + kinds[kind].len();
        if (position + 1 < path.len()
            && path.substr(start, position - 1) == kinds[kind]
            && (path[position] == "_" || path[position] == "[")
            && is_digit(path[position + 1])) begin
          number = 0;
          position++;
          while (position < path.len() && is_digit(path[position])) begin
            number = number * 10 + int'(path[position]) - int'("0");
            position++;
          end
          result = bases[kind] + number;
        end
      end
    end
    return result;
  endfunction

  function automatic bit is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

endpackage
