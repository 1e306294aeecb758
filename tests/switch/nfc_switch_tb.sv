// ============================================================================
// nfc_switch_tb.sv : channel clock phases across a live rate switch
// ============================================================================
`timescale 1ps/1ps

module nfc_switch_tb;

  nfc_tb u_bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================
  wire channel_clock;
  wire chip_reset_n;
  wire rate;

  // The probe file is written by run_switch.sh, with the RTL signal or the
  // netlist net that the channel mux drives.
  `include "channel_probe.svh"

  assign chip_reset_n = u_bench.rst_core_n | u_bench.rst_chan_n | u_bench.rst_reg_n;
  assign rate         = u_bench.phy_rate;

  // ==========================================================================
  // Phase widths
  // ==========================================================================
  // Clearing the mux at chip reset may cut a phase short, so each phase is
  // measured only between two edges seen outside chip reset.
  localparam longint MIN_PHASE_PS = 625;

  longint rise_ps      = -1;
  longint fall_ps      = -1;
  longint shortest_ps  = -1;
  longint phases       = 0;
  longint short_phases = 0;

  // Times are taken from $time in picoseconds, because this Verilator gave
  // $realtime rounded to whole nanoseconds inside arithmetic.
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic void phase_end(longint start_ps, string level);
    longint width_ps;
    if (start_ps < 0) return;
    width_ps = now_ps() - start_ps;
    phases++;
    if (shortest_ps < 0 || width_ps < shortest_ps) shortest_ps = width_ps;
    if (width_ps < MIN_PHASE_PS) begin
      short_phases++;
      if (short_phases <= 10) $display("SWITCH short %s phase of %0d ps ending at %0d ps", level, width_ps, now_ps());
    end
  endfunction

  always @(negedge chip_reset_n) begin
    rise_ps = -1;
    fall_ps = -1;
  end

  always @(posedge channel_clock) if (chip_reset_n) begin
    phase_end(fall_ps, "low");
    rise_ps = now_ps();
  end

  always @(negedge channel_clock) if (chip_reset_n) begin
    phase_end(rise_ps, "high");
    fall_ps = now_ps();
  end

  // ==========================================================================
  // Rate changes
  // ==========================================================================
  longint switches  = 0;
  logic   last_rate = 1'b0;

  // The netlist's phy_rate settles from its power-on value before the
  // channel reset ends, so only changes after that count as switches.
  always @(rate or u_bench.rst_chan_n) begin
    if (u_bench.rst_chan_n && rate !== last_rate) begin
      switches++;
      $display("SWITCH phy_rate %0d at %0d ps", rate, now_ps());
    end
    last_rate = rate;
  end

  // ==========================================================================
  // Figures
  // ==========================================================================
  final begin
    $display("SWITCH phases %0d shortest_ps %0d short %0d switches %0d", phases, shortest_ps, short_phases, switches);
  end

endmodule
