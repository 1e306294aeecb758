// ============================================================================
// nfc_switch_tb.sv : channel clock phases across a live rate switch
// ============================================================================
`timescale 1ps/1ps

module nfc_switch_tb;
  import nfc_tb_pkg::*;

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

  // Times are taken from $time in picoseconds, because this Verilator gave
  // $realtime rounded to whole nanoseconds inside arithmetic.
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // ==========================================================================
  // Phase widths
  // ==========================================================================
  // Clearing the mux at chip reset may cut a phase short, so each phase is
  // measured only between two edges seen outside chip reset.
  localparam longint MIN_PHASE_PS = 625;

  longint rise_ps         = -1;
  longint fall_ps         = -1;
  longint shortest_ps     = -1;
  longint phases          = 0;
  longint short_phases    = 0;
  bit     in_window       = 0;
  longint window_phases   = 0;
  longint window_shortest = -1;

  function automatic void phase_end(longint start_ps, string level);
    longint width_ps;
    if (start_ps < 0) return;
    width_ps = now_ps() - start_ps;
    phases++;
    if (shortest_ps < 0 || width_ps < shortest_ps) shortest_ps = width_ps;
    if (in_window) begin
      window_phases++;
      if (window_shortest < 0 || width_ps < window_shortest) window_shortest = width_ps;
    end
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
  // Resets inside a switch
  // ==========================================================================
  // +reset_in_switch=core or chan asserts that reset while the channel clock
  // is stopped in the switches listed by +reset_at (counted from 1).
  localparam int     MAX_RESETS      = 4;
  localparam longint STOP_LIMIT_PS   = 1700;
  localparam longint EDGE_CLEAR_PS   = 50;
  localparam longint WINDOW_AFTER_PS = 1_000_000;

  string  reset_kind  = "none";
  int     reset_at    [MAX_RESETS] = '{default: 0};
  int     planned     = 0;
  int     stops       = 0;
  int     injected    = 0;
  int     in_stop     = 0;
  int     rate_kept   = 0;
  longint last_rise   = -1;
  longint last_fall   = -1;

  initial begin
    string list;
    if ($value$plusargs("reset_in_switch=%s", reset_kind) && reset_kind != "core" && reset_kind != "chan") begin
      $display("SWITCH error: unknown reset kind %s", reset_kind);
      reset_kind = "none";
    end
    if (reset_kind != "none") begin
      if (!$value$plusargs("reset_at=%s", list)) list = "1";
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] >= "0" && list[i] <= "9" && planned < MAX_RESETS) begin
          reset_at[planned] = reset_at[planned] * 10 + (list[i] - "0");
        end else if (i == list.len() || list[i] == ",") begin
          if (reset_at[planned] > 0) planned++;
        end else begin
          $display("SWITCH error: unparsed +reset_at=%s", list);
        end
      end
    end
  end

  always @(posedge channel_clock) last_rise = now_ps();
  always @(negedge channel_clock) last_fall = now_ps();

  // Clearance from the nearest edge of one source clock
  function automatic longint clearance(longint time_ps, longint source_rise_ps, longint half_ps);
    longint offset;
    if (source_rise_ps < 0) return half_ps;
    offset = (time_ps - source_rise_ps) % half_ps;
    if (offset < 0) offset += half_ps;
    return (offset < half_ps - offset) ? offset : half_ps - offset;
  endfunction

  function automatic longint edge_clearance(longint time_ps);
    longint nearest;
    longint value;
    nearest = clearance(time_ps, core_rise_ps, longint'(u_bench.core_period * 500.0));
    value   = clearance(time_ps, fast_rise_ps, 625);
    if (value < nearest) nearest = value;
    value = clearance(time_ps, slow_rise_ps, 1500);
    if (value < nearest) nearest = value;
    value = clearance(time_ps, reg_rise_ps, 5000);
    if (value < nearest) nearest = value;
    value = clearance(time_ps, scan_rise_ps, 5000);
    if (value < nearest) nearest = value;
    return nearest;
  endfunction

  // Stop detection: the clock stays low longer than the slow clock's low
  // phase plus a margin, outside chip reset and scan mode. One limit serves
  // both rates, because phy_rate still shows the old rate for the first
  // cycles after a switch.
  initial begin
    longint start;
    int     number;
    wait (checks_on);
    if (reset_kind != "none") begin
      forever begin
        @(negedge channel_clock);
        start  = now_ps();
        number = 0;
        forever begin
          while (last_rise < start && now_ps() < start + STOP_LIMIT_PS) #(start + STOP_LIMIT_PS - now_ps());
          if (last_rise < start || channel_clock || last_fall <= start) break;
          start = last_fall;
        end
        if (last_rise < start && chip_reset_n && !u_bench.scan_mode) begin
          stops++;
          for (int k = 0; k < planned; k++) if (reset_at[k] == stops) number = k + 1;
          if (number > 0) begin
            fork
              inject(number, start, rate);
            join_none
          end
          wait (channel_clock);
        end
      end
    end
  end

  // ==========================================================================
  // Sectors in flight
  // ==========================================================================
  // Each reset records the vectors it finds in flight when it falls and
  // when it rises, and for each page not yet finished the sectors still to
  // move (all of a program page).
  int     caught_by     [int];   // vector: the last reset that found it in flight
  int     caught_state  [int];
  longint caught_cycle  [int];
  int     flight        [int];   // page: sectors in flight

  function automatic int sector_count(int mask, int sectors);
    int count;
    count = 0;
    for (int s = 0; s < sectors; s++) count += mask[s];
    return count;
  endfunction

  function automatic int snapshot(int number, bit at_release);
    int id;
    int left;
    int found;
    found = 0;
    foreach (vectors[v]) begin
      if (vectors[v].state != V_SENDING && vectors[v].state != V_ACCEPTED) continue;
      if (at_release && caught_by.exists(v) && caught_by[v] == number) continue;
      found++;
      caught_by[v]    = number;
      caught_state[v] = vectors[v].state;
      caught_cycle[v] = core_cycle;
      for (int p = 0; p < vectors[v].count; p++) begin
        id = vectors[v].first + p;
        if (flight.exists(id)) continue;
        case (pages[id].opcode)
          OP_READ:    left = pages[id].sectors - sector_count(pages[id].codec_sectors, pages[id].sectors);
          OP_PROGRAM: left = (pages[id].progress == P_FINISHED) ? 0 : pages[id].sectors;
          OP_ERASE:   left = (pages[id].progress == P_FINISHED) ? -1 : 0;
          default:    left = -1;
        endcase
        if (left >= 0 && (left > 0 || pages[id].opcode == OP_ERASE)) flight[id] = left;
      end
    end
    return found;
  endfunction

  task automatic inject(int number, longint stop_ps, bit old_rate);
    longint target;
    longint clear;
    bit     stopped;
    string  from;
    string  to;
    int     found;

    // A stop after the slow clock lasts at least 1875 ps and one after the
    // fast clock at least 4500 ps. Both aims lie inside, and the restart is
    // checked to come after the reset.
    target = stop_ps + (old_rate ? 1750 : 2000);
    if (target < now_ps()) target = now_ps();
    while (edge_clearance(target) < EDGE_CLEAR_PS) target += 7;
    #(target - now_ps());

    clear   = edge_clearance(now_ps());
    stopped = !channel_clock && last_rise < stop_ps;
    found   = snapshot(number, 0);
    injected++;
    in_window      = 1;
    reset_anywhere = 1;
    from = old_rate ? "compatibility" : "full";
    to   = old_rate ? "full" : "compatibility";
    $display("SWITCH %s reset %0d asserted at %0d ps in switch %0d (%s to %s), %0d ps into the clock stop, %0d ps from the nearest clock edge, %0d vectors in flight",
             reset_kind, number, now_ps(), stops, from, to, now_ps() - stop_ps, clear, found);

    // A channel reset is held for 16 cycles, because the channel domain only
    // sees it once the clock runs again.
    if (reset_kind == "core") begin
      fork
        u_bench.core_reset_now(3 + number);
      join_none
    end else begin
      chan_reset_grace = 16;
      fork
        u_bench.chan_reset_now(16);
      join_none
    end
    fork
      begin
        wait (!u_bench.rst_core_n || !u_bench.rst_chan_n);
        wait (u_bench.rst_core_n && u_bench.rst_chan_n);
        found = snapshot(number, 1);
        if (found > 0) $display("SWITCH %s reset %0d released with %0d more vectors in flight", reset_kind, number, found);
      end
    join_none

    wait (channel_clock);
    if (stopped) in_stop++;
    else violation($sformatf("%s reset %0d was not asserted while the channel clock was stopped", reset_kind, number));
    $display("SWITCH %s reset %0d: channel clock restarted %0d ps after the reset", reset_kind, number, now_ps() - target);

    // The switch runs to its end through either reset
    for (int c = 0; c < 8; c++) @(posedge channel_clock);
    if (rate === !old_rate) rate_kept++;
    else violation($sformatf("phy_rate %0d eight cycles after %s reset %0d, the switch was to %0d", rate, reset_kind, number, !old_rate));

    wait (u_bench.rst_core_n && u_bench.rst_chan_n);
    #(WINDOW_AFTER_PS);
    in_window        = 0;
    reset_anywhere   = 0;
    chan_reset_grace = 0;
  endtask

  // ==========================================================================
  // Transfers seen at the ports
  // ==========================================================================
  // Sampled at the falling edge, as the models do, so each sample shows the
  // handshake of the next rising edge.
  localparam int READ_TABLE  = 0;
  localparam int WRITE_TABLE = 1;

  int completions    [int];   // command tag
  int read_sectors   [int];   // vector, page and sector
  int write_requests [int];
  int stray          = 0;

  function automatic int sector_key_of(int vector, int index, int sector);
    return (vector << 10) | (index << 4) | sector;
  endfunction

  function automatic void count_sector(int which, logic [13:0] tag);
    int vector;
    int key;
    vector = slot_vector[tag[13:10]];
    if (vector < 0) begin
      stray++;
      violation($sformatf("%s %04h at %0d ps names a slot with no vector",
                          which == READ_TABLE ? "read sector" : "program request", tag, now_ps()));
      return;
    end
    key = sector_key_of(vector, tag[9:4], tag[3:0]);
    if (which == READ_TABLE) read_sectors[key] = read_sectors.exists(key) ? read_sectors[key] + 1 : 1;
    else write_requests[key] = write_requests.exists(key) ? write_requests[key] + 1 : 1;
  endfunction

  function automatic int moved(int which, int key);
    if (which == READ_TABLE) return read_sectors.exists(key) ? read_sectors[key] : 0;
    return write_requests.exists(key) ? write_requests[key] : 0;
  endfunction

  always @(negedge u_bench.clk_core) if (checks_on && reset_kind != "none") begin
    int tag;
    tag = u_bench.cpl_data[79:64];
    if (u_bench.cpl_valid && u_bench.cpl_ready) completions[tag] = completions.exists(tag) ? completions[tag] + 1 : 1;
    if (u_bench.ldpc_rd_valid && u_bench.ldpc_rd_ready && u_bench.ldpc_rd_last) count_sector(READ_TABLE, u_bench.ldpc_rd_tag);
    if (u_bench.ldpc_wr_req_valid && u_bench.ldpc_wr_req_ready) count_sector(WRITE_TABLE, u_bench.ldpc_wr_req_tag);
  end

  // ==========================================================================
  // Accounting
  // ==========================================================================
  // Core reset: a vector taken before the reset gets no completion unless
  // its completion went in the two edges before the ports closed, and its
  // sectors are dropped with it (interface specification, section 12.1). A
  // header not yet taken is sent again and completes.
  //
  // Channel reset: every vector completes, and every page with its usual
  // status or aborted (89h, section 12.2). The bus is idle in the stop, but
  // the core can issue a phase between the fall of rst_chan_n and the time
  // the restarted clock lets the channel domain see it. An abort is
  // therefore accepted only for a page that had not reached the die: no
  // data-out phase ended for a read, no confirm taken for a program or erase.
  int in_vectors      = 0;
  int in_pages        = 0;
  int in_sectors      = 0;
  int completed_pages = 0;
  int dropped_pages   = 0;
  int aborted_pages   = 0;
  int completed       = 0;
  int dropped         = 0;
  int aborted         = 0;
  int duplicated      = 0;
  int unaccounted     = 0;
  int reported        = 0;

  function automatic void violation(string text);
    reported++;
    if (reported <= 20) $display("SWITCH error: %s", text);
  endfunction

  function automatic void account_vector(int v);
    int    id;
    int    tag;
    int    count;
    int    copies;
    int    total;
    int    which;
    int    aborts;
    bit    caught;
    bit    lost;
    bit    passed;
    string name;
    tag    = vectors[v].tag & 16'hFFFF;
    name   = $sformatf("vector %0d (tag %04h)", v, tag);
    caught = caught_by.exists(v);
    count  = completions.exists(tag) ? completions[tag] : 0;
    lost   = vectors[v].state == V_LOST;
    aborts = 0;

    // completion
    if (vectors[v].state != V_DONE && !lost) begin
      unaccounted++;
      violation($sformatf("%s never finished, state %0d", name, vectors[v].state));
    end
    if (lost && (reset_kind != "core" || !caught)) begin
      unaccounted++;
      violation($sformatf("%s lost with no core reset in flight", name));
    end
    if (vectors[v].state == V_DONE && count != 1) begin
      if (count > 1) duplicated++;
      else unaccounted++;
      violation($sformatf("%s: %0d completions", name, count));
    end
    if (lost && count != 0) begin
      duplicated++;
      violation($sformatf("%s dropped by a core reset but completed %0d times", name, count));
    end
    if (reset_kind == "core" && caught && vectors[v].state == V_DONE && caught_state[v] == V_ACCEPTED &&
        vectors[v].cpl_cycle > caught_cycle[v] + 3) begin
      unaccounted++;
      violation($sformatf("%s was taken before core reset %0d and completed after the ports closed", name, caught_by[v]));
    end

    // sectors, each moved at most once, and exactly once for a page that passed
    for (int p = 0; p < vectors[v].count; p++) begin
      id     = vectors[v].first + p;
      passed = vectors[v].state == V_DONE && !vectors[v].bitmap[p];
      which  = (pages[id].opcode == OP_READ) ? READ_TABLE : WRITE_TABLE;
      total  = 0;
      if (pages[id].opcode == OP_READ || pages[id].opcode == OP_PROGRAM) begin
        for (int s = 0; s < pages[id].sectors; s++) begin
          copies = moved(which, sector_key_of(v, p, s));
          total += copies;
          if (copies > 1) begin
            duplicated++;
            violation($sformatf("%s page %0d sector %0d moved %0d times", name, p, s, copies));
          end else if (passed && copies == 0) begin
            unaccounted++;
            violation($sformatf("%s page %0d sector %0d passed without moving", name, p, s));
          end
        end
      end
      if (pages[id].status == 8'h89) aborts++;
      if (pages[id].status == 8'h89 && (!caught || !flight.exists(id))) begin
        unaccounted++;
        violation($sformatf("%s page %0d aborted but not in flight at a reset", name, p));
      end
      if (!caught || !flight.exists(id)) continue;

      // outcome of a page in flight
      in_pages++;
      in_sectors += flight[id];
      if (lost) begin
        dropped_pages++;
        dropped += flight[id];
      end else if (pages[id].status == 8'h89) begin
        aborted_pages++;
        aborted += flight[id];
        if (reset_kind != "chan") begin
          unaccounted++;
          violation($sformatf("%s page %0d aborted with no channel reset", name, p));
        end else if (pages[id].opcode == OP_READ ? pages[id].bus_sectors != 0 : pages[id].progress >= P_CONFIRMED) begin
          unaccounted++;
          violation($sformatf("%s page %0d aborted although the die had it (bus sectors %04h, progress %0d)",
                              name, p, pages[id].bus_sectors, pages[id].progress));
        end else if (pages[id].opcode == OP_READ && total != 0) begin
          unaccounted++;
          violation($sformatf("%s page %0d aborted after a sector left", name, p));
        end
      end else if (passed) begin
        completed_pages++;
        completed += flight[id];
      end else begin
        unaccounted++;
        violation($sformatf("%s page %0d failed with status %02h", name, p, pages[id].status & 8'hFF));
      end
    end
    if (caught) in_vectors++;
    if (vectors[v].state == V_DONE && vectors[v].flags[2] != (aborts > 0)) begin
      unaccounted++;
      violation($sformatf("%s: abort flag %0d with %0d aborted pages", name, vectors[v].flags[2], aborts));
    end
  endfunction

  function automatic void account();
    foreach (vectors[v]) account_vector(v);
    if (injected < planned) violation($sformatf("%0d of %0d resets asserted, %0d clock stops seen", injected, planned, stops));
    if (in_vectors == 0) violation("no vector was in flight at any reset");
    $display("SWITCH %s reset resets %0d of %0d inside %0d rate_kept %0d window_phases %0d window_shortest_ps %0d",
             reset_kind, injected, planned, in_stop, rate_kept, window_phases, window_shortest);
    $display("SWITCH %s reset vectors %0d pages %0d completed %0d dropped %0d aborted %0d sectors %0d completed %0d dropped %0d aborted %0d",
             reset_kind, in_vectors, in_pages, completed_pages, dropped_pages, aborted_pages,
             in_sectors, completed, dropped, aborted);
    $display("SWITCH %s reset duplicated %0d unaccounted %0d stray %0d errors %0d",
             reset_kind, duplicated, unaccounted, stray, reported);
  endfunction

  // ==========================================================================
  // Figures
  // ==========================================================================
  final begin
    if (reset_kind != "none") account();
    $display("SWITCH phases %0d shortest_ps %0d short %0d switches %0d", phases, shortest_ps, short_phases, switches);
  end

endmodule
