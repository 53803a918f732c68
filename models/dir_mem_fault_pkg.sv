// Error injection into the macro models

package dir_mem_fault_pkg;

  // One armed flip, applied to the stored word at the next clock edge of the
  // macro whose instance path ends with target
  bit armed = 1'b0;
  string target = "";
  int unsigned address = 0;
  logic [63:0] flip_mask = '0;

  function automatic bit path_matches(input string path);
    if (target.len() == 0 || path.len() < target.len())
      return 1'b0;
    return path.substr(path.len() - target.len(), path.len() - 1) == target;
  endfunction

endpackage
