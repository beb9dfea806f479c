// Stuck-at fault for the macro models, set by the testbench at run time
package cqd_fault_pkg;

  // the faulty macro's instance path below the design, empty for none
  string fault_macro = "";

  // word, or -1 for every word
  int fault_word = -1;

  int fault_bit = 0;
  bit fault_value = 1'b0;

  // A flat netlist renames instances (a gate-level copy of a partition may
  // prefix them, as in u_u_table_ram.u_macro), so a model matches when every
  // part of fault_macro appears in its path in order and the last part ends
  // the path.
  function automatic bit names_macro(string path, string name);
    int from;
    int start;
    int found;
    string part;
    if (name.len() == 0) begin
      return 1'b0;
    end
    from = 0;
    start = 0;
    for (int index = 0; index <= name.len(); index++) begin
      if (index == name.len() || name[index] == ".") begin
        part = name.substr(start, index - 1);
        found = -1;
        for (int position = from; position + part.len() <= path.len(); position++) begin
          if (found < 0 && path.substr(position, position + part.len() - 1) == part) begin
            found = position;
          end
        end
        if (found < 0) begin
          return 1'b0;
        end
        from = found + part.len();
        start = index + 1;
      end
    end
    return from == path.len();
  endfunction

endpackage
