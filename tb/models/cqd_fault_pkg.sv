// Stuck-at fault for the macro models, set by the testbench at run time
package cqd_fault_pkg;

  // end of the faulty macro's instance path, empty for none
  string fault_macro = "";

  // word, or -1 for every word
  int fault_word = -1;

  int fault_bit = 0;
  bit fault_value = 1'b0;

endpackage
