// the bench cannot reach inside dut, so the faults of the bist_fault run are
// named here and applied by the macro cores of sram_1p_core.sv and sram_2p_core.sv
package rnc_tb_fault;

  string       scope = "";
  int unsigned word = 0;
  int unsigned position = 0;
  bit          value = 1'b0;

  // coupling fault, single-port cores only: a write that raises bit 'position'
  // of word 'aggressor' also sets that bit of word 'word'
  string       coupling_scope = "";
  int unsigned aggressor = 0;

  function automatic bit contains(input string path, input string text);
    if (text == "") begin
      return 1'b0;
    end
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // true for the macro whose instance path contains scope
  function automatic bit hits(input string path);
    return contains(path, scope);
  endfunction

  function automatic bit couples(input string path);
    return contains(path, coupling_scope);
  endfunction

endpackage
