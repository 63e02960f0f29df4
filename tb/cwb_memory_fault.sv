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

  // Two faults can be set at once, each in its own macro, so that two macros fail on the same operation.
  // Slot 0 holds the first fault and slot 1 the one added to it.
  localparam int SLOTS = 2;

  int target [SLOTS] = '{-1, -1};
  int kind [SLOTS] = '{NONE, NONE};
  logic [7:0] address [SLOTS] = '{8'd0, 8'd0};
  logic [7:0] other [SLOTS] = '{8'd0, 8'd0};
  int bit_index [SLOTS] = '{0, 0};
  logic value [SLOTS] = '{1'b0, 1'b0};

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

  // The number of macros whose names end in name; the fault is set only when exactly one does. A fault in
  // slot 0 clears slot 1, and one added in slot 1 must name another macro than slot 0, or it is not set and
  // -1 is returned.
  function automatic int arm(string name, int fault_kind, logic [7:0] fault_address, logic [7:0] fault_other,
                             int fault_bit, logic fault_value, int slot = 0);
    int found;
    int hits;
    hits = lookup(name, found);
    if (hits != 1) return hits;
    if (slot != 0 && (slot >= SLOTS || found == target[0])) return -1;
    if (slot == 0) clear(1);
    target[slot] = found;
    kind[slot] = fault_kind;
    address[slot] = fault_address;
    other[slot] = fault_other;
    bit_index[slot] = fault_bit;
    value[slot] = fault_value;
    return hits;
  endfunction

  function automatic void clear(int slot);
    target[slot] = -1;
    kind[slot] = NONE;
  endfunction

  function automatic void disarm();
    for (int slot = 0; slot < SLOTS; slot++) clear(slot);
  endfunction

  // the slot whose fault is in macro id, or -1
  function automatic int slot_of(int id);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (target[slot] == id && kind[slot] != NONE) return slot;
    end
    return -1;
  endfunction

  function automatic bit faulty(int id);
    return slot_of(id) >= 0;
  endfunction

  function automatic logic [7:0] location(int id, logic [7:0] addr);
    int slot;
    slot = slot_of(id);
    if (slot >= 0 && kind[slot] == DECODER && addr == address[slot]) return other[slot];
    return addr;
  endfunction

  function automatic logic [127:0] observed(int id, logic [7:0] cell_address, logic [127:0] word);
    int slot;
    slot = slot_of(id);
    if (slot >= 0 && kind[slot] == STUCK && cell_address == address[slot]) word[bit_index[slot]] = value[slot];
    return word;
  endfunction

  function automatic logic [127:0] stored(int id, logic [7:0] cell_address, logic [127:0] old, logic [127:0] word);
    int slot;
    int b;
    slot = slot_of(id);
    if (slot < 0 || cell_address != address[slot]) return word;
    b = bit_index[slot];
    if (old[b] === 1'b0 && word[b] === 1'b1) begin
      if (kind[slot] == TRANSITION) word[b] = 1'b0;
      if (kind[slot] == COUPLING) word[b + 1] = 1'b1;
    end
    return word;
  endfunction

endpackage
