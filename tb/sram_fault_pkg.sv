// Fault set by the testbench and read by the SRAM model
package sram_fault_pkg;

  // Instance path parts that name the faulty macro, all of which must appear
  // in the model's own path; empty means no fault
  string fault_stop = "";
  string fault_bank = "";
  string fault_half = "";
  int fault_bit = 0;
  bit fault_value = 1'b0;

endpackage
