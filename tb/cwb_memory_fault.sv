package cwb_memory_fault;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NONE = 0;
  localparam int STUCK = 1;
  localparam int TRANSITION = 2;
  localparam int DECODER = 3;
  localparam int COUPLING = 4;

  // every macro model enrols its hierarchical name at time 0
  string macros[$];

  int target = -1;
  int kind = NONE;
  logic [7:0] address = '0;
  logic [7:0] other = '0;
  int bit_index = 0;
  logic value = 1'b0;

  // enabled edges of each macro, and those met while the testbench holds test_mode
  int unsigned reads [int];
  int unsigned writes [int];
  bit quiet = 1'b0;
  int unsigned quiet_accesses = 0;
  string quiet_first = "";

  function automatic int enrol(string path);
    macros.push_back(path);
    reads[macros.size() - 1] = 0;
    writes[macros.size() - 1] = 0;
    return macros.size() - 1;
  endfunction

  // an unknown write enable counts as a write
  function automatic void access(int id, logic we);
    if (we !== 1'b0) writes[id]++;
    else reads[id]++;
    if (quiet) begin
      if (quiet_accesses == 0) quiet_first = macros[id];
      quiet_accesses++;
    end
  endfunction

  // a netlist may escape a flattened name, so escapes and spaces are dropped before the compare
  function automatic string plain(string path);
    string text;
    text = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") text = {text, path.substr(i, i)};
    end
    return text;
  endfunction

  // A flattened netlist may also prefix the first level of the name (u_u_qm.u_bank_0.u_macro), so only the
  // tail is compared, and arm() still takes the fault only where exactly one macro matches.
  function automatic bit names(string path, string name);
    string full;
    full = plain(path);
    if (full.len() < name.len()) return 1'b0;
    return full.substr(full.len() - name.len(), full.len() - 1) == name;
  endfunction

  function automatic int lookup(string name, output int found);
    int hits;
    found = -1;
    hits = 0;
    foreach (macros[i]) begin
      if (names(macros[i], name)) begin
        found = i;
        hits++;
      end
    end
    return hits;
  endfunction

  // the macro whose name ends in name, or -1 unless exactly one does
  function automatic int find(string name);
    int found;
    if (lookup(name, found) != 1) return -1;
    return found;
  endfunction

  // the number of macros whose names end in name; the fault is set only when exactly one does
  function automatic int arm(string name, int fault_kind, logic [7:0] fault_address, logic [7:0] fault_other,
                             int fault_bit, logic fault_value);
    int found;
    int hits;
    hits = lookup(name, found);
    if (hits == 1) begin
      target = found;
      kind = fault_kind;
      address = fault_address;
      other = fault_other;
      bit_index = fault_bit;
      value = fault_value;
    end
    return hits;
  endfunction

  function automatic void disarm();
    target = -1;
    kind = NONE;
  endfunction

  function automatic logic [7:0] location(int id, logic [7:0] addr);
    if (id == target && kind == DECODER && addr == address) return other;
    return addr;
  endfunction

  function automatic logic [127:0] observed(int id, logic [7:0] cell_address, logic [127:0] word);
    if (id == target && kind == STUCK && cell_address == address) word[bit_index] = value;
    return word;
  endfunction

  function automatic logic [127:0] stored(int id, logic [7:0] cell_address, logic [127:0] old, logic [127:0] word);
    if (id == target && cell_address == address && old[bit_index] === 1'b0 && word[bit_index] === 1'b1) begin
      if (kind == TRANSITION) word[bit_index] = 1'b0;
      if (kind == COUPLING) word[bit_index + 1] = 1'b1;
    end
    return word;
  endfunction

endpackage
