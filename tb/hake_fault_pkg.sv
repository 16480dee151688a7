package hake_fault_pkg;

  // Stuck bits planted by the bench, read by the macro models
  localparam int FAULT_SLOTS = 2;

  string fault_macro [FAULT_SLOTS] = '{"", ""};
  int fault_word [FAULT_SLOTS] = '{-1, -1};
  int fault_bit [FAULT_SLOTS] = '{0, 0};
  bit fault_value [FAULT_SLOTS] = '{1'b0, 1'b0};

  function automatic bit has_part(string path, string part);
    int last;
    if (part.len() == 0) return 1'b0;
    last = path.len() - part.len();
    for (int i = 0; i <= last; i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Read data of one macro word with the planted faults applied
  function automatic logic [63:0] apply(string path, int word, logic [63:0] data);
    logic [63:0] result;
    result = data;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      if (has_part(path, fault_macro[slot]) && (fault_word[slot] < 0 || fault_word[slot] == word)) begin
        result[fault_bit[slot]] = fault_value[slot];
      end
    end
    return result;
  endfunction

  function automatic void plant(int slot, string macro_part, int word, int bit_index, bit value);
    fault_macro[slot] = macro_part;
    fault_word[slot] = word;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
  endfunction

  function automatic void clear_all();
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_macro[slot] = "";
      fault_word[slot] = -1;
    end
  endfunction

endpackage
