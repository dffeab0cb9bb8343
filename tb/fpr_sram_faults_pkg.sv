// ======================================================================
//  fpr_sram_faults_pkg.sv
//  Stuck-at faults planted in the SRAM models
// ======================================================================

package fpr_sram_faults_pkg;

  localparam int MAX_FAULTS = 16;

  // Fault table
  // A fault names its macro by a suffix of the model's instance path,
  // such as "u_programs.u_ram_3.u_macro", and holds one bit of one word
  // at a fixed value on every read. Entries at and above fault_count
  // are ignored.
  int    fault_count = 0;
  string fault_path    [MAX_FAULTS];
  int    fault_address [MAX_FAULTS];
  int    fault_bit     [MAX_FAULTS];
  bit    fault_value   [MAX_FAULTS];

  function automatic void plant_fault(string path, int address, int bit_index, bit value);
    if (fault_count < MAX_FAULTS) begin
      fault_path[fault_count]    = path;
      fault_address[fault_count] = address;
      fault_bit[fault_count]     = bit_index;
      fault_value[fault_count]   = value;
      fault_count                = fault_count + 1;
    end else begin
      $error("fpr_sram_faults_pkg: more than %0d faults", MAX_FAULTS);
    end
  endfunction

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  // Path match on whole instance names
  // A flattened netlist names a macro as one escaped identifier, such as
  // \u_u_values.u_ram_1.u_macro, so the models drop escape characters and
  // spaces once through plain_path, and the suffix may also follow an
  // underscore. The match runs on every read of a faulted address.
  function automatic string plain_path(string instance_path);
    string plain;
    plain = "";
    for (int i = 0; i < instance_path.len(); i++) begin
      if (instance_path[i] != "\\" && instance_path[i] != " ") begin
        plain = {plain, instance_path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  function automatic bit path_matches(string path, string suffix);
    int start;
    if (suffix.len() == 0 || suffix.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - suffix.len();
    if (path.substr(start, path.len() - 1) != suffix) begin
      return 1'b0;
    end
    return start == 0 || path[start - 1] == "." || path[start - 1] == "_";
  endfunction

  function automatic bit fault_hits(int index, string instance_path, int word_address);
    if (index < 0 || index >= fault_count) begin
      return 1'b0;
    end
    return fault_address[index] == word_address && path_matches(instance_path, fault_path[index]);
  endfunction

endpackage
