// ============================================================================
// nfc_cpl_tb.sv : completion unit latency and retire rate on RTL
// ============================================================================
`timescale 1ns/1ps

module nfc_cpl_tb;
  import nfc_tb_pkg::*;

  nfc_tb u_bench ();

  // ==========================================================================
  // Completion unit ports
  // ==========================================================================
  // The sign-off bench may not reach inside the design, and a netlist has no
  // unit boundary, so these checks stand in a top of their own that
  // run_cpl_checks.sh builds on RTL alone.
  wire        clock            = u_bench.dut.u_completion.clk;
  wire        reset_n          = u_bench.dut.u_completion.reset_n;

  wire        vec_valid        = u_bench.dut.u_completion.vec_valid;
  wire [3:0]  vec_slot         = u_bench.dut.u_completion.vec_slot;
  wire [6:0]  vec_pages        = u_bench.dut.u_completion.vec_pages;

  wire        a_valid          = u_bench.dut.u_completion.status_a_valid;
  wire        a_ready          = u_bench.dut.u_completion.status_a_ready;
  wire [3:0]  a_slot           = u_bench.dut.u_completion.status_a_slot;
  wire        b_valid          = u_bench.dut.u_completion.status_b_valid;
  wire        b_ready          = u_bench.dut.u_completion.status_b_ready;
  wire [3:0]  b_slot           = u_bench.dut.u_completion.status_b_slot;

  wire        stat_read_valid  = u_bench.dut.u_completion.stat_read_valid;
  wire        stat_read_done   = u_bench.dut.u_completion.stat_read_done;

  wire        cpl_valid        = u_bench.dut.u_completion.cpl_valid;
  wire        cpl_ready        = u_bench.dut.u_completion.cpl_ready;
  wire [3:0]  cpl_slot         = u_bench.dut.u_completion.cpl_data[83:80];

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int RECORD_LATENCY_LIMIT = 5;
  localparam int RECORD_GAP_LIMIT     = 1;

  // ==========================================================================
  // State
  // ==========================================================================
  longint cycle            = 0;
  int     pages_left       [SLOTS] = '{default: 0};
  longint last_take        [SLOTS] = '{default: -2};
  longint gap_open         [SLOTS] = '{default: -1};
  int     order            [$];
  int     stat_waiting     = 0;

  int     watch_slot       = -1;
  longint watch_from       = 0;
  bit     watch_over       = 0;

  int     latency_worst    = -1;
  int     latency_cases    = 0;
  int     gap_worst        = -1;
  int     gap_cases        = 0;

  function automatic void forget();
    for (int s = 0; s < SLOTS; s++) begin
      pages_left[s] = 0;
      last_take[s]  = -2;
      gap_open[s]   = -1;
    end
    order.delete();
    stat_waiting = 0;
    watch_slot   = -1;
    watch_over   = 0;
  endfunction

  // ==========================================================================
  // Last record to cpl_valid
  // ==========================================================================
  // Cycles are sampled at the falling edge of the unit's clock, away from the
  // rising edges that change the signals. The cycle in which the last record
  // is taken (valid and ready high, so the next rising edge loads it) is
  // cycle 0, and the figure is the number of the first cycle in which
  // cpl_valid is high for that slot. That is the count of rising edges from
  // the one that takes the record to the first one at which the host can
  // take the completion.
  function automatic void close_latency(int cycles);
    latency_cases++;
    if (cycles > latency_worst) latency_worst = cycles;
  endfunction

  // A case over the limit fails once, when it is known, and is still
  // followed to its cpl_valid for the figure.
  function automatic void follow_latency();
    int elapsed;
    if (watch_slot < 0) return;
    elapsed = int'(cycle - watch_from);
    if (!watch_over && elapsed > RECORD_LATENCY_LIMIT) begin
      watch_over = 1;
      fail($sformatf("completion unit: slot %0d has no cpl_valid within %0d core cycles of its last page status",
                     watch_slot, RECORD_LATENCY_LIMIT));
    end
    if (cpl_valid && cpl_slot == watch_slot) begin
      close_latency(elapsed);
      watch_slot = -1;
      watch_over = 0;
    end else if (!watch_over && !cpl_ready) begin
      watch_slot = -1;
    end
  endfunction

  // ==========================================================================
  // Records of one vector back to back
  // ==========================================================================
  // A record offered in the cycle after a record of its vector was taken must
  // be taken in that cycle. A statistic read that is waiting, up to the cycle
  // of its answer, or a record on the other input may hold it back, so those
  // cycles are not counted.
  function automatic void check_offer(bit valid, bit ready, int slot, bit other_valid);
    if (!valid || last_take[slot] != cycle - 1) return;
    if (stat_waiting > 0 || other_valid) return;
    if (ready) begin
      gap_cases++;
      if (gap_worst < 1) gap_worst = 1;
    end else if (gap_open[slot] < 0) begin
      gap_open[slot] = last_take[slot];
      fail($sformatf("completion unit: record of slot %0d offered back to back and not taken", slot));
    end
  endfunction

  function automatic void take(int slot);
    int gap;
    if (gap_open[slot] >= 0) begin
      gap = int'(cycle - gap_open[slot]);
      gap_cases++;
      if (gap > gap_worst) gap_worst = gap;
      gap_open[slot] = -1;
    end
    last_take[slot] = cycle;
    if (pages_left[slot] == 0) return;
    pages_left[slot]--;
    if (pages_left[slot] > 0) return;

    // last record: measured when its vector is the oldest and cpl_ready is high
    if (order.size() > 0 && order[0] == slot && cpl_ready && watch_slot < 0) begin
      watch_slot = slot;
      watch_from = cycle;
      watch_over = 0;
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================
  always @(negedge clock) begin
    cycle++;
    if (!reset_n) begin
      forget();
    end else begin
      follow_latency();

      check_offer(a_valid, a_ready, a_slot, b_valid);
      check_offer(b_valid, b_ready, b_slot, a_valid);
      if (a_valid && a_ready) take(a_slot);
      if (b_valid && b_ready) take(b_slot);
      if (stat_read_done && stat_waiting > 0) stat_waiting--;
      if (stat_read_valid) stat_waiting++;

      if (cpl_valid && cpl_ready && order.size() > 0) void'(order.pop_front());
      if (vec_valid) begin
        pages_left[vec_slot] = vec_pages;
        last_take[vec_slot]  = -2;
        gap_open[vec_slot]   = -1;
        order.push_back(vec_slot);
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  initial closing_reports++;

  always @(run_closing) begin
    if (watch_slot >= 0 && watch_over) close_latency(int'(cycle - watch_from));
    $display("FIGURE cpl_unit_latency_cycles %0d", latency_worst);
    $display("FIGURE cpl_unit_latency_cases %0d", latency_cases);
    $display("FIGURE cpl_unit_record_gap_cycles %0d", gap_worst);
    $display("FIGURE cpl_unit_record_gap_cases %0d", gap_cases);
    if (latency_cases == 0) fail("completion unit: no last page status was measured to cpl_valid");
    if (gap_cases == 0) fail("completion unit: no records of one vector were offered back to back");
    if (latency_worst > RECORD_LATENCY_LIMIT)
      fail($sformatf("completion unit: cpl_valid %0d core cycles after the last page status, limit %0d",
                     latency_worst, RECORD_LATENCY_LIMIT));
    if (gap_worst > RECORD_GAP_LIMIT)
      fail($sformatf("completion unit: %0d core cycles between records of one vector offered back to back, limit %0d",
                     gap_worst, RECORD_GAP_LIMIT));
    closing_reported++;
    -> report_closed;
  end

endmodule
