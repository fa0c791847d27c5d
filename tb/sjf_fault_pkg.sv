package sjf_fault_pkg;

  // one stuck-at fault, off while fault_memory is empty
  string fault_level = "";
  string fault_memory = "";
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0)
      return 1'b1;
    for (int first = 0; first + part.len() <= path.len(); first++) begin
      if (path.substr(first, first + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // the address test comes first, so the string search runs only for the faulty word
  function automatic bit fault_here(string path, int address);
    if (fault_memory.len() == 0 || address != fault_address)
      return 1'b0;
    return path_contains(path, fault_level) && path_contains(path, fault_memory);
  endfunction

endpackage
