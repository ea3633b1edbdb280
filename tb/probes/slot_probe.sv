// Correlator slots timed from the list's arrival and held to the next window's first bin
`timescale 1ns/1ps

`define CORE bench.dut.u_core

module slot_probe;

  uplink_tb bench ();

  // The next window's first bin comes 117 cycles after the list, so a slot
  // must be idle again by then. +slot_bound=N replaces the bound for a run.
  int bound = 117;
  bit need_full = 1'b0;

  initial begin
    void'($value$plusargs("slot_bound=%d", bound));
    need_full = $test$plusargs("slot_full");
  end

  longint cycle = 0;
  longint list_cycle = -1;
  logic [1:0] slot_last = 2'd0;
  int list_rows = 0;
  int due_rows = 0;
  int hits = 0;
  int slots = 0;
  int longest = -1;
  int longest_rows = 0;
  int longest_due = 0;
  int longest_hits = 0;
  int full_slots = 0;
  int late_slots = 0;

  // Hits are counted before the end test, because the last hit of a slot
  // leaves the result queue in the cycle that the slot goes idle.
  always @(posedge bench.clk_core) begin
    int length;
    cycle++;

    if (!`CORE.rst_n) begin
      list_cycle = -1;
      list_rows = 0;
      due_rows = 0;
      hits = 0;
      slot_last = 2'd0;
    end else begin
      if (`CORE.list_valid) begin
        list_cycle = cycle;
        hits = 0;
      end
      if (`CORE.u_correlator.hit_valid)
        hits++;

      // slot end, the first idle cycle
      if (`CORE.u_correlator.slot_state == 2'd0 && slot_last != 2'd0 && list_cycle >= 0) begin
        length = int'(cycle - list_cycle);
        slots++;
        if (list_rows == 8 && due_rows == 4 && hits == 64)
          full_slots++;
        if (length > longest) begin
          longest = length;
          longest_rows = list_rows;
          longest_due = due_rows;
          longest_hits = hits;
        end
        if (length > bound) begin
          late_slots++;
          bench.fail($sformatf("correlator slot ended %0d cycles after its list (%0d rows, %0d due, %0d hits), over the bound of %0d",
                               length, list_rows, due_rows, hits, bound));
        end
      end

      // rows read in this slot
      if (`CORE.u_correlator.slot_state == 2'd0) begin
        list_rows = 0;
        due_rows = 0;
      end else if (`CORE.u_correlator.row_done && `CORE.u_correlator.slot_state == 2'd1) begin
        list_rows++;
      end else if (`CORE.u_correlator.row_done && `CORE.u_correlator.slot_state == 2'd2) begin
        due_rows++;
      end
      slot_last = `CORE.u_correlator.slot_state;
    end
  end

  // The run has already printed its verdict here, so a missing full slot
  // is printed as an error line, which the run's verdict still catches.
  final begin
    $display("slot probe: %0d slots, %0d with 8 rows, 4 due and 64 hits, %0d over %0d cycles; longest %0d cycles (%0d rows, %0d due, %0d hits)",
             slots, full_slots, late_slots, bound, longest, longest_rows, longest_due, longest_hits);
    $display("FIGURE slot_cycles %0d", longest);
    if (need_full && full_slots == 0)
      $display("ERROR at %0.1f ns: no slot with 8 rows, 4 due payloads and 64 hits, so the longest slot went unmeasured", $realtime);
  end

endmodule

`undef CORE
