//------------------------------------------------------------------------------
// xbar_sched_starvation.sv
// Per-VOQ return counters and the starvation token
//------------------------------------------------------------------------------

`timescale 1ns / 1ps

module xbar_sched_starvation
  import xbar_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [VOQS-1:0]  returned,
  input  logic [VOQS-1:0]  granted,
  input  logic             token_pending,
  output logic [PORTS-1:0] token_row,
  output logic [PORTS-1:0] token_col
);

  //----------------------------------------------------------------------------
  // Return counters
  //----------------------------------------------------------------------------

  // Each counter is an XNOR LFSR that starts from zero, because only the
  // STARVE_LIMIT-th return matters and an LFSR needs no incrementer. The
  // 7-bit taps are the maximal-length set whose state after 64 steps is told
  // apart from every earlier state by four bits, so each saturation test is
  // one AND4.
  localparam int STATE_WIDTH = $clog2(STARVE_LIMIT + 2);

  function automatic logic [STATE_WIDTH-1:0] lfsr_taps();
    case (STATE_WIDTH)
      3:       return STATE_WIDTH'('b110);
      4:       return STATE_WIDTH'('b1100);
      5:       return STATE_WIDTH'('b10100);
      6:       return STATE_WIDTH'('b110000);
      7:       return STATE_WIDTH'('b1000001);
      8:       return STATE_WIDTH'('b10111000);
      9:       return STATE_WIDTH'('b100010000);
      10:      return STATE_WIDTH'('b1001000000);
      default: return '0;
    endcase
  endfunction

  function automatic logic [STATE_WIDTH-1:0] lfsr_step(input logic [STATE_WIDTH-1:0] state);
    return {state[STATE_WIDTH-2:0], ~^(state & lfsr_taps())};
  endfunction

  function automatic logic [STATE_WIDTH-1:0] lfsr_after(input int steps);
    logic [STATE_WIDTH-1:0] state;
    state = '0;
    for (int step = 0; step < steps; step++) begin
      state = lfsr_step(state);
    end
    return state;
  endfunction

  localparam logic [STATE_WIDTH-1:0] STARVE_FULL = lfsr_after(STARVE_LIMIT);

  // Fewest state bits in which the full state differs from every earlier one
  function automatic logic [STATE_WIDTH-1:0] full_mask();
    logic [STATE_WIDTH-1:0] state;
    logic                   unique_bits;
    for (int bits = 1; bits <= STATE_WIDTH; bits++) begin
      for (int mask = 1; mask < 2 ** STATE_WIDTH; mask++) begin
        if ($countones(mask) == bits) begin
          state       = '0;
          unique_bits = 1'b1;
          for (int step = 0; step < STARVE_LIMIT; step++) begin
            if (((state ^ STARVE_FULL) & STATE_WIDTH'(mask)) == '0) begin
              unique_bits = 1'b0;
            end
            state = lfsr_step(state);
          end
          if (unique_bits) begin
            return STATE_WIDTH'(mask);
          end
        end
      end
    end
    return '1;
  endfunction

  localparam logic [STATE_WIDTH-1:0] FULL_MASK = full_mask();

  if (STATE_WIDTH < 3 || STATE_WIDTH > 10) begin : g_width_check
    $error("xbar_sched_starvation: no LFSR taps for STARVE_LIMIT %0d", STARVE_LIMIT);
  end

  logic [VOQS-1:0] saturated;

  for (genvar voq = 0; voq < VOQS; voq++) begin : g_counter
    logic                   starve_enable;
    logic                   starve_clk;
    logic [STATE_WIDTH-1:0] starve_state;

    assign saturated[voq] = (starve_state & FULL_MASK) == (STARVE_FULL & FULL_MASK);

    assign starve_enable = granted[voq] | (returned[voq] & ~saturated[voq]) | ~rst_n;

    xbar_clock_gate u_gate (
      .clk       (clk),
      .enable    (starve_enable),
      .scan_en   (scan_en),
      .gated_clk (starve_clk)
    );

    always_ff @(posedge starve_clk) begin
      if (!rst_n || granted[voq]) begin
        starve_state <= '0;
      end else begin
        starve_state <= lfsr_step(starve_state);
      end
    end
  end

  //----------------------------------------------------------------------------
  // Token choice, first two cycles: row
  //----------------------------------------------------------------------------

  // Round-robin over the saturated VOQs in index order, starting after the
  // last holder. The choice is checked again when the token is handed out.
  logic [PORT_WIDTH-1:0] last_row;
  logic [PORT_WIDTH-1:0] last_col;
  logic [PORTS-1:0]      saturated_rows;
  logic [PORTS-1:0]      last_row_saturated;
  logic [PORTS-1:0]      after_last;
  logic [PORT_WIDTH-1:0] next_row;
  logic [PORT_WIDTH-1:0] candidate_row;
  logic [PORT_WIDTH-1:0] candidate_last;

  always_ff @(posedge clk) begin
    for (int row = 0; row < PORTS; row++) begin
      saturated_rows[row] <= |saturated[row * PORTS +: PORTS];
    end
  end

  always_comb begin
    for (int col = 0; col < PORTS; col++) begin
      after_last[col] = last_row_saturated[col] & (PORT_WIDTH'(col) > last_col);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  xbar_rr_arbiter #(
    .WIDTH (PORTS)
  ) u_row_arbiter (
    .request     (saturated_rows),
    .last        (last_row),
    .grant       (),
    .grant_index (next_row),
    .granted     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A row with nothing left after the last column starts again at column 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_row  <= '0;
      candidate_last <= '1;
    end else if (|after_last) begin
      candidate_row  <= last_row;
      candidate_last <= last_col;
    end else begin
      candidate_row  <= next_row;
      candidate_last <= '1;
    end
  end

  //----------------------------------------------------------------------------
  // Token choice, third cycle: column and hand-out
  //----------------------------------------------------------------------------

  // A VOQ granted in this cycle may have no cell left, so it is passed over
  logic [PORTS-1:0]      candidate_cols;
  logic [PORTS-1:0]      chosen_col;
  logic [PORT_WIDTH-1:0] chosen_col_index;
  logic                  chosen;
  logic                  token_held;
  logic                  token_granted;

  assign candidate_cols = saturated[candidate_row * PORTS +: PORTS] & ~granted[candidate_row * PORTS +: PORTS];

  xbar_rr_arbiter #(
    .WIDTH (PORTS)
  ) u_col_arbiter (
    .request     (candidate_cols),
    .last        (candidate_last),
    .grant       (chosen_col),
    .grant_index (chosen_col_index),
    .granted     (chosen)
  );

  assign token_held = |token_row;

  always_comb begin
    token_granted = 1'b0;
    for (int row = 0; row < PORTS; row++) begin
      token_granted = token_granted | (token_row[row] & |(granted[row * PORTS +: PORTS] & token_col));
    end
  end

  // Empty holder
  // A request lives PIPELINE_CYCLES cycles from issue to its return, so a
  // holder with nothing pending for that long has no cell left anywhere and
  // would keep the token from every other VOQ. It is released then.
  // token_pending comes one cycle late, so its first value after a hand-out
  // says nothing of the holder and one more cycle is counted.
  localparam int PIPELINE_CYCLES = 2 * ITERATIONS + 1;
  localparam int IDLE_WIDTH      = $clog2(PIPELINE_CYCLES + 1);

  logic [IDLE_WIDTH-1:0] token_idle;
  logic                  token_empty;

  always_ff @(posedge clk) begin
    if (!rst_n || !token_held || token_pending) begin
      token_idle <= '0;
    end else begin
      token_idle <= token_idle + 1'b1;
    end
  end

  assign token_empty = token_held & ~token_pending & (token_idle == IDLE_WIDTH'(PIPELINE_CYCLES));

  // Row of the last holder
  // In the hand-out cycle last_row still names the previous holder, so the
  // new holder's row is sampled directly. A holder granted in its first held
  // cycle frees the token before last_row could be sampled, and the stale row
  // passed over the VOQs after it in its own row.
  always_ff @(posedge clk) begin
    if (!token_held && chosen) begin
      last_row_saturated <= saturated[candidate_row * PORTS +: PORTS];
    end else begin
      last_row_saturated <= saturated[last_row * PORTS +: PORTS];
    end
  end

  // Hand-out and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_row <= '0;
      token_col <= '0;
      last_row  <= '1;
      last_col  <= '1;
    end else if (token_held) begin
      if (token_granted || token_empty) begin
        token_row <= '0;
        token_col <= '0;
      end
    end else if (chosen) begin
      token_row <= PORTS'(1) << candidate_row;
      token_col <= chosen_col;
      last_row  <= candidate_row;
      last_col  <= chosen_col_index;
    end
  end

endmodule
