// Fault hook of the macro models

`ifndef SRAM_FAULT_SVH
`define SRAM_FAULT_SVH

package sram_fault;

  typedef struct {
    string       instance_part;
    int unsigned address;
    int unsigned bit_index;
    bit          value;
  } fault_t;

  fault_t faults[$];

  // Plant one data bit stuck at a value, in every macro whose instance path contains the given part
  function automatic void plant(string instance_part, int unsigned address, int unsigned bit_index, bit value);
    fault_t fault;
    fault.instance_part = instance_part;
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    faults.push_back(fault);
  endfunction

  // Remove every fault
  function automatic void remove_all();
    faults.delete();
  endfunction

  function automatic bit contains(string path, string part);
    if (part.len() == 0) return 0;
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // Apply the stuck bits of this macro and address to a word as it is read
  function automatic logic [63:0] read(string path, int unsigned address, logic [63:0] word);
    foreach (faults[i]) begin
      if (faults[i].address == address && contains(path, faults[i].instance_part)) begin
        word[faults[i].bit_index] = faults[i].value;
      end
    end
    return word;
  endfunction

endpackage

`endif
