// -----------------------------------------------------------------------------
// hla_fault_pkg.sv: stuck bits planted in the SRAM models
// -----------------------------------------------------------------------------

package hla_fault_pkg;

  // ===========================================================================
  // Planted faults
  // ===========================================================================

  // SRAMs are numbered as the FAIL bits of MBIST_STATUS. Each may hold one
  // stuck bit, which every read of its word returns. All start off.
  bit [31:0] stuck                = '0;
  int        stuck_address [32];
  int        stuck_bit     [32];
  bit [31:0] stuck_value          = '0;

  // Set by every model that found its number, so that a test can see that
  // a fault lands where it was planted
  bit [31:0] present              = '0;

  function automatic void plant(int number, int address, int bit_index, bit value);
    stuck[number]         = 1'b1;
    stuck_address[number] = address;
    stuck_bit[number]     = bit_index;
    stuck_value[number]   = value;
  endfunction

  function automatic void clear_all();
    stuck = '0;
  endfunction

  // ===========================================================================
  // Numbers from instance paths
  // ===========================================================================

  // Position of text in path, or -1
  function automatic int find(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) return i;
    end
    return -1;
  endfunction

  // The decimal digit right after text, or -1
  function automatic int digit_after(string path, string text);
    int position;
    byte character;
    position = find(path, text);
    if (position < 0 || position + text.len() >= path.len()) return -1;
    character = path[position + text.len()];
    if (character < "0" || character > "9") return -1;
    return character - "0";
  endfunction

  // The index of a generate block, whether the name keeps its brackets or
  // has them made flat ("g_bank_2__u_bank_u_sram_u_macro")
  function automatic int index_after(string path, string block);
    int index;
    index = digit_after(path, {block, "["});
    if (index < 0) index = digit_after(path, {block, "_"});
    return index;
  endfunction

  // Netlists keep most of the RTL's instance names as escaped identifiers,
  // which only add a backslash and a space. The flow writes some with their
  // brackets made flat. Returns -1 for a path that is none of the 32 SRAMs.
  function automatic int sram_number(string path);
    int slice;
    int index;
    slice = digit_after(path, "u_slice");
    if (slice >= 0 && slice < 4) begin
      index = index_after(path, "g_way");
      if (index >= 0 && index < 2) return 6 * slice + index;
      index = index_after(path, "g_bank");
      if (index >= 0 && index < 4) return 6 * slice + 2 + index;
      return -1;
    end
    index = index_after(path, "g_slice");
    if (find(path, "u_keystore") >= 0 && index >= 0 && index < 4) return 24 + index;
    index = index_after(path, "g_rf");
    if (find(path, "u_export") >= 0 && index >= 0 && index < 4) return 28 + index;
    return -1;
  endfunction

  // Called once by each model
  function automatic int register(string path);
    int number;
    number = sram_number(path);
    if (number >= 0) present[number] = 1'b1;
    return number;
  endfunction

endpackage
