// Cycle counts of the core's events, printed around the top-level testbench
`timescale 1ns/1ps

`define CORE bench.dut.u_core

module cycle_probe;

  uplink_tb bench ();

  longint cycle = 0;

  // Core reset, window, bins, list and hits
  // The summary restarts its counts at a core reset, so the first cycle of each one is printed.
  logic reset_last = 1'b1;

  always @(posedge bench.clk_core) begin
    cycle <= cycle + 1;
    reset_last <= `CORE.rst_n;
    if (!`CORE.rst_n && reset_last)
      $display("PROBE RST %0d", cycle);
    if (`CORE.win_done)
      $display("PROBE WD %0d", cycle);
    if (`CORE.bin_valid && `CORE.u_filter.bin_first)
      $display("PROBE BF %0d", cycle);
    if (`CORE.bin_valid && `CORE.u_filter.bin_last)
      $display("PROBE BL %0d", cycle);
    if (`CORE.list_valid)
      $display("PROBE LV %0d %0d", cycle, `CORE.u_pruner.list_count);
    if (`CORE.u_correlator.hit_valid)
      $display("PROBE HIT %0d", cycle);
  end

  // Host accesses, hm_req rise to hm_ack
  logic pruner_request_last = 1'b0;
  logic correlator_request_last = 1'b0;
  logic hop_request_last = 1'b0;
  longint pruner_request_cycle;
  longint correlator_request_cycle;
  longint hop_request_cycle;

  always @(posedge bench.clk_core) begin
    pruner_request_last <= `CORE.hm_req_pruner;
    correlator_request_last <= `CORE.hm_req_correlator;
    hop_request_last <= `CORE.hm_req_hop;

    if (`CORE.hm_req_pruner && !pruner_request_last)
      pruner_request_cycle = cycle;
    if (`CORE.hm_req_correlator && !correlator_request_last)
      correlator_request_cycle = cycle;
    if (`CORE.hm_req_hop && !hop_request_last)
      hop_request_cycle = cycle;

    if (`CORE.hm_req_pruner && `CORE.hm_ack_pruner)
      $display("PROBE HMP %0d", cycle - pruner_request_cycle);
    if (`CORE.hm_req_correlator && `CORE.hm_ack_correlator)
      $display("PROBE HMC %0d", cycle - correlator_request_cycle);
    if (`CORE.hm_req_hop && `CORE.hm_ack_hop)
      $display("PROBE HMH %0d", cycle - hop_request_cycle);
  end

  // BIST length and frame_sync edges
  logic bist_last = 1'b0;
  logic frame_sync_last = 1'b0;
  longint bist_start_cycle;

  always @(posedge bench.clk_core) begin
    bist_last <= `CORE.bist_active;
    frame_sync_last <= bench.frame_sync;

    if (`CORE.bist_active && !bist_last)
      bist_start_cycle = cycle;
    if (!`CORE.bist_active && bist_last)
      $display("PROBE BIST %0d", cycle - bist_start_cycle);

    if (bench.frame_sync && !frame_sync_last)
      $display("PROBE FSR %0d", cycle);
    if (!bench.frame_sync && frame_sync_last)
      $display("PROBE FSF %0d", cycle);
  end

  // Correlator slot, with the list and due rows it read
  // The end line is printed in the first idle cycle, before the row counts clear.
  logic [1:0] slot_last = 2'd0;
  int list_rows = 0;
  int due_rows = 0;

  always @(posedge bench.clk_core) begin
    slot_last <= `CORE.u_correlator.slot_state;

    if (`CORE.u_correlator.slot_state != 2'd0 && slot_last == 2'd0)
      $display("PROBE SS %0d", cycle);
    if (`CORE.u_correlator.slot_state == 2'd0 && slot_last != 2'd0)
      $display("PROBE SE %0d %0d %0d", cycle, list_rows, due_rows);

    if (`CORE.u_correlator.slot_state == 2'd0) begin
      list_rows <= 0;
      due_rows <= 0;
    end else if (`CORE.u_correlator.row_done && `CORE.u_correlator.slot_state == 2'd1) begin
      list_rows <= list_rows + 1;
    end else if (`CORE.u_correlator.row_done && `CORE.u_correlator.slot_state == 2'd2) begin
      due_rows <= due_rows + 1;
    end
  end

endmodule

`undef CORE
