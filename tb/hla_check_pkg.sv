// -----------------------------------------------------------------------------
// hla_check_pkg.sv: SRAM writes owed and root-gate edge counts
// -----------------------------------------------------------------------------

package hla_check_pkg;

  // ===========================================================================
  // Writes that the processing rules call for
  // ===========================================================================

  // The model adds the writes of every record it applies, in record order,
  // and the SRAM checks take them off as the engine makes them.
  typedef struct {
    int         slot;
    bit [103:0] key;
  } key_write_t;

  typedef struct {
    int        slot;
    bit [15:0] tag;
  } entry_write_t;

  typedef struct {
    int         slot;
    bit [127:0] row;
  } row_write_t;

  // Writes judged, by group: flow table, sketch banks, key store, export queue
  longint judged [4] = '{default: 0};

  key_write_t   key_writes   [4][$];
  entry_write_t entry_writes [4][$];
  row_write_t   row_writes   [4][4][$];

  function automatic void forget_writes();
    for (int s = 0; s < 4; s++) begin
      key_writes[s].delete();
      entry_writes[s].delete();
      for (int h = 0; h < 4; h++) row_writes[s][h].delete();
    end
  endfunction

  // ===========================================================================
  // Memory BIST
  // ===========================================================================

  // BIST owns every SRAM from the TAP request until the tests have seen the
  // clearing after the run end. Each release is counted, so that the flow
  // table checks know that the clearing is over.
  bit bist_owned    = 0;
  int bist_releases = 0;

  function automatic void bist_take();
    bist_owned = 1;
  endfunction

  function automatic void bist_release();
    bist_owned = 0;
    bist_releases++;
    forget_writes();
  endfunction

  // ===========================================================================
  // Slice root gates and top region gates
  // ===========================================================================

  // Rising edges at each slice's root-gate output and at the top's middle
  // block and west strip gates while gate_window is set
  bit       gate_window      = 0;
  longint   root_edges [4]   = '{default: 0};
  bit [3:0] root_found       = '0;
  longint   region_edges [2] = '{default: 0};
  bit [1:0] region_found     = '0;

  function automatic void gate_window_open();
    for (int s = 0; s < 4; s++) root_edges[s] = 0;
    for (int r = 0; r < 2; r++) region_edges[r] = 0;
    gate_window = 1;
  endfunction

  function automatic void gate_window_close();
    gate_window = 0;
  endfunction

endpackage
