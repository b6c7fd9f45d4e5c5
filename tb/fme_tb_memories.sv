// ====================================================================
// fme_tb_memories.sv  Read counters of the register file models
// ====================================================================

package fme_tb_memories;

  localparam int MEMORIES = 7;
  localparam int W0 = 0;
  localparam int S  = 4;
  localparam int H0 = 5;

  // Indexed by memory number: W0..W3, S, H0, H1. The counters are left
  // to start as the simulator sets them, random in gate-level runs, and
  // only their differences are used.
  int unsigned memory_reads [MEMORIES];

  // Memory number of each model, -1 where the path gives none
  int          registered [$];

  function automatic string memory_name(int number);
    case (number)
      0, 1, 2, 3: return $sformatf("W%0d", number);
      4:          return "S";
      5, 6:       return $sformatf("H%0d", number - 5);
      default:    return "?";
    endcase
  endfunction

  // The instance path ends in u_mem_<name> followed by the wrapper's
  // u_regfile, as a hierarchy in RTL and as one escaped name in the
  // flattened netlists, so the name is taken from the last u_mem_.
  function automatic int memory_number(string path);
    byte kind;
    byte index;
    for (int i = path.len() - 8; i >= 0; i--)
      if (path.substr(i, i + 5) == "u_mem_") begin
        kind  = path[i + 6];
        index = path[i + 7];
        if (kind == "w" && index >= "0" && index <= "3")
          return W0 + int'(index - "0");
        if (kind == "s" && !(index >= "0" && index <= "9") && !(index >= "a" && index <= "z"))
          return S;
        if (kind == "h" && (index == "0" || index == "1"))
          return H0 + int'(index - "0");
        return -1;
      end
    return -1;
  endfunction

  function automatic int register_model(string path);
    int number;
    number = memory_number(path);
    registered.push_back(number);
    return number;
  endfunction

  function automatic void count_read(int number);
    if (number >= 0)
      memory_reads[number] = memory_reads[number] + 1;
  endfunction

  function automatic int models_of(int number);
    int count;
    count = 0;
    foreach (registered[i])
      if (registered[i] == number)
        count++;
    return count;
  endfunction

endpackage
