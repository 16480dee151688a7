package hake_fault_pkg;

  // Stuck bits planted by the bench, read by the macro models. A slot with no macro name
  // is empty. There is a slot for every way, so that each way of a set can carry its own error.
  localparam int FAULT_SLOTS = 16;

  string fault_macro [FAULT_SLOTS];
  int fault_word [FAULT_SLOTS];
  int fault_bit [FAULT_SLOTS];
  bit fault_value [FAULT_SLOTS];

  // Idempotent coupling fault: a write that takes the bit of the aggressor word from 1 to 0
  // sets that bit in the victim word
  string coupling_macro = "";
  int coupling_aggressor = 0;
  int coupling_victim = 0;
  int coupling_bit = 0;

  // Instance path as the bench names it. In a netlist a slice's macro sits in
  // one escaped name, which the gate-level flattening also prefixes with u_
  // (u_slice_2.\u_g_way[5].u_way.u_ram.u_macro), so both are taken out.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    for (int i = 0; i + 8 <= plain.len(); i++) begin
      if (plain.substr(i, i + 7) == "u_g_way[") begin
        plain = {plain.substr(0, i - 1), plain.substr(i + 2, plain.len() - 1)};
      end
    end
    return plain;
  endfunction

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

  // Bits that a write to one macro word sets in the coupling victim
  function automatic logic [63:0] coupled(string path, int word, logic [63:0] old_data, logic [63:0] new_data);
    logic [63:0] falling;
    falling = '0;
    if (word == coupling_aggressor && has_part(path, coupling_macro)) begin
      falling[coupling_bit] = old_data[coupling_bit] && !new_data[coupling_bit];
    end
    return falling;
  endfunction

  function automatic void plant(int slot, string macro_part, int word, int bit_index, bit value);
    fault_macro[slot] = macro_part;
    fault_word[slot] = word;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
  endfunction

  function automatic void plant_coupling(string macro_part, int aggressor, int victim, int bit_index);
    coupling_macro = macro_part;
    coupling_aggressor = aggressor;
    coupling_victim = victim;
    coupling_bit = bit_index;
  endfunction

  function automatic void clear_all();
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_macro[slot] = "";
      fault_word[slot] = -1;
    end
    coupling_macro = "";
  endfunction

endpackage
