// -----------------------------------------------------------------------------
// hla_return_buffer.sv: exported flows waiting for the rsp_ port
// -----------------------------------------------------------------------------

module hla_return_buffer
  import hla_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    alloc_first,
  input  logic                    alloc_second,
  input  logic [ENTRY_W-1:0]      first_entry,
  input  logic [ENTRY_W-1:0]      second_entry,

  input  logic                    rows_fill,
  input  logic [HOPS*ROW_W-1:0]   rows,

  input  logic [1:0]              decision_credit,

  input  logic                    rsp_ret_ready,
  output logic                    rsp_ret_valid,
  output logic                    rsp_ret_last,
  output logic [RET_BEAT_W-1:0]   rsp_ret_data,
  output logic [1:0]              rsp_credit,

  output logic                    busy
);

  localparam int HELD_W       = $clog2(RETURN_SLOTS + 1);
  localparam int INDEX_W      = $clog2(RETURN_SLOTS);
  localparam int BEATS        = RETURN_W / RET_BEAT_W;

  typedef logic [INDEX_W-1:0] index_t;

  function automatic index_t following(index_t index);
    return (index == index_t'(RETURN_SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  index_t alloc_index;
  index_t fill_index;
  index_t head_index;
  index_t second_index;

  logic [RETURN_SLOTS-1:0][ENTRY_W-1:0]    entries;
  logic [RETURN_SLOTS-1:0][HOPS*ROW_W-1:0] entry_rows;

  assign second_index = following(alloc_index);

  // The old entry is written at the decision and the rows two or three
  // cycles later, once the banks have read them.
  for (genvar i = 0; i < RETURN_SLOTS; i++) begin : g_entry
    logic take_first;
    logic take_second;

    assign take_first  = alloc_first & alloc_index == index_t'(i);
    assign take_second = alloc_second & second_index == index_t'(i);

    always_ff @(posedge clk) begin
      if (take_first | take_second) begin
        entries[i] <= take_first ? first_entry : second_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (rows_fill & fill_index == index_t'(i)) begin
        entry_rows[i] <= rows;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat output
  // ---------------------------------------------------------------------------

  logic                  ready;
  logic [HELD_W-1:0]     held;
  logic [HELD_W-1:0]     filled;
  logic [1:0]            beat;
  logic                  send;
  logic                  send_last;
  logic [RETURN_W-1:0]   head_word;
  logic [RET_BEAT_W-1:0] head_beat;

  // edge register of rsp_ret_ready
  always_ff @(posedge clk) begin
    ready <= rsp_ret_ready;
  end

  assign send      = ready & (filled != '0);
  assign send_last = send & beat == 2'(BEATS - 1);
  assign head_word = RETURN_W'({entry_rows[head_index], entries[head_index]});

  always_comb begin
    head_beat = head_word[0 +: RET_BEAT_W];
    for (int k = 1; k < BEATS; k++) begin
      if (beat == 2'(k)) begin
        head_beat = head_word[k*RET_BEAT_W +: RET_BEAT_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rsp_ret_data <= head_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers, counts and credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index   <= '0;
      fill_index    <= '0;
      head_index    <= '0;
      held          <= '0;
      filled        <= '0;
      beat          <= '0;
      rsp_ret_valid <= 1'b0;
      rsp_ret_last  <= 1'b0;
      rsp_credit    <= '0;
    end else begin
      if (alloc_second) begin
        alloc_index <= following(second_index);
      end else if (alloc_first) begin
        alloc_index <= second_index;
      end
      if (rows_fill) begin
        fill_index <= following(fill_index);
      end
      if (send_last) begin
        head_index <= following(head_index);
        beat       <= '0;
      end else if (send) begin
        beat <= beat + 1'b1;
      end

      held   <= held + HELD_W'(alloc_first) + HELD_W'(alloc_second)
                     - HELD_W'(send_last);
      filled <= filled + HELD_W'(rows_fill) - HELD_W'(send_last);

      rsp_ret_valid <= send;
      rsp_ret_last  <= send_last;
      rsp_credit    <= decision_credit + 2'(send_last);
    end
  end

  assign busy = (held != '0) | rsp_ret_valid | (rsp_credit != '0);

endmodule
