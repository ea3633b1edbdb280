// Memory BIST of the uplink_chip netlist through the TAP, as a tester runs it
`timescale 1ns/1ps

module bist_tb;

  localparam real TCK_HALF_NS = 25.0;
  localparam real TDI_DELAY_NS = 5.0;
  localparam logic [31:0] IDCODE = 32'h0A5C_1001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int MACROS = 10;
  localparam int MAX_POLLS = 100;
  localparam int MARCH_CYCLES = 2560;
  localparam int MAX_LATENCY_CYCLES = 16;
  localparam real TIMEOUT_NS = 500000.0;

  // Fail flags in BIST_STATUS[11:2], in this order
  localparam string MACRO_NAMES [MACROS] = '{"u_sb0", "u_sb1", "u_bin0", "u_bin1", "u_energy",
                                             "u_floor", "u_sym0", "u_sym1", "u_hop", "u_report"};

  real period_ns = 7.5;
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire adc_clk;
  wire irq;
  wire frame_sync;
  wire frame_lock;
  wire [7:0] scan_out;

  uplink_chip dut (
    .adc_data   (12'h000),
    .adc_clk    (adc_clk),
    .spi_sclk   (tck),
    .spi_cs_n   (tms),
    .spi_mosi   (tdi),
    .spi_miso   (tdo),
    .irq        (irq),
    .frame_sync (frame_sync),
    .frame_lock (frame_lock),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Core cycles with each macro's BIST port enabled, counted from the end of the chip reset
  // because the ports start in an unknown state
  int enabled_cycles [MACROS];
  longint core_cycles = 0;
  logic counting = 1'b0;

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge clk_core) if (counting) begin
    if (dut.\u_core.u_sb0.u_mem .A_BIST_EN === 1'b1) enabled_cycles[0] <= enabled_cycles[0] + 1;
    if (dut.\u_core.u_sb1.u_mem .A_BIST_EN === 1'b1) enabled_cycles[1] <= enabled_cycles[1] + 1;
    if (dut.\u_core.u_bin0.u_mem .A_BIST_EN === 1'b1) enabled_cycles[2] <= enabled_cycles[2] + 1;
    if (dut.\u_core.u_bin1.u_mem .A_BIST_EN === 1'b1) enabled_cycles[3] <= enabled_cycles[3] + 1;
    if (dut.\u_core.u_energy.u_mem .A_BIST_EN === 1'b1) enabled_cycles[4] <= enabled_cycles[4] + 1;
    if (dut.\u_core.u_floor.u_mem .A_BIST_EN === 1'b1) enabled_cycles[5] <= enabled_cycles[5] + 1;
    if (dut.\u_core.u_sym0.u_mem .A_BIST_EN === 1'b1) enabled_cycles[6] <= enabled_cycles[6] + 1;
    if (dut.\u_core.u_sym1.u_mem .A_BIST_EN === 1'b1) enabled_cycles[7] <= enabled_cycles[7] + 1;
    if (dut.\u_core.u_hop.u_mem .A_BIST_EN === 1'b1) enabled_cycles[8] <= enabled_cycles[8] + 1;
    if (dut.\u_core.u_report.u_mem .A_BIST_EN === 1'b1) enabled_cycles[9] <= enabled_cycles[9] + 1;
  end

  // Planted fault for the failing run: bit 5 of u_hop's read data stuck at 0
  initial begin
    if ($test$plusargs("fault")) begin
      $display("bist: fault planted, read data bit 5 of u_hop stuck at 0");
      force dut.\u_core.u_hop.u_mem .i_SRAM_1P_behavioral_bm_bist.dr_r[5] = 1'b0;
    end
  end

  initial begin
    #(TIMEOUT_NS);
    $display("FAIL bist: no verdict after %0.0f ns", TIMEOUT_NS);
    $finish;
  end

  // TAP steps: TMS and TDI move 5 ns after TCK falls, TDO is sampled before TCK rises
  task automatic tap_step(input logic tms_bit, input logic tdi_bit, output logic tdo_bit);
    tms = tms_bit;
    tdi = tdi_bit;
    #(TCK_HALF_NS - TDI_DELAY_NS);
    tdo_bit = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
    #(TDI_DELAY_NS);
  endtask

  task automatic tap_move(input logic [7:0] tms_bits, input int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(tms_bits[i], 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, LSB first
  task automatic shift_ir(input logic [3:0] instruction);
    logic unused;
    tap_move(8'b0011, 4);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], unused);
    tap_move(8'b01, 2);
  endtask

  task automatic shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    logic out_bit;
    data_out = '0;
    tap_move(8'b001, 3);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_move(8'b1, 1);
  endtask

  function automatic string failed_macros(input logic [9:0] flags);
    string names = "";
    for (int m = 0; m < MACROS; m++)
      if (flags[m] !== 1'b0)
        names = {names, (names == "") ? "" : " ", MACRO_NAMES[m]};
    return (names == "") ? "none" : names;
  endfunction

  initial begin
    logic [31:0] data;
    logic [11:0] status;
    longint start_cycle;
    longint done_cycle;
    int polls;
    string failures = "";

    $display("bist: core clock %0.3f ns, TCK %0.1f ns, test_mode 1, scan_en 0", period_ns, 2.0 * TCK_HALF_NS);

    // Chip reset, then the TAP to Run-Test/Idle
    #(period_ns * 3.3);
    rst_n = 1'b0;
    #(period_ns * 8.0);
    rst_n = 1'b1;
    counting = 1'b1;
    #(period_ns * 4.0);
    tap_move(8'b011111, 6);
    shift_dr('0, 32, data);
    tap_move(8'b0, 1);
    $display("bist: TAP reset, IDCODE 0x%08h", data);
    if (data !== IDCODE)
      failures = {failures, $sformatf("; IDCODE 0x%08h, expected 0x%08h", data, IDCODE)};

    // Start: BIST_CTRL 1, taken at Update-DR
    shift_ir(IR_BIST_CTRL);
    shift_dr(32'h1, 1, data);
    start_cycle = core_cycles;
    tap_move(8'b0, 1);
    $display("bist: IR %b (BIST_CTRL), DR 1, run started at %0.3f us", IR_BIST_CTRL, $realtime / 1000.0);

    // Poll BIST_STATUS until done; the SRAM clock keeps running under this instruction
    shift_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      shift_dr('0, 12, data);
      tap_move(8'b0, 1);
      status = data[11:0];
      polls++;
    end while (status[0] !== 1'b1 && polls < MAX_POLLS);
    done_cycle = core_cycles;
    $display("bist: IR %b (BIST_STATUS), %0d polls of 12 bits, status 0x%03h", IR_BIST_STATUS, polls, status);

    shift_dr('0, 12, data);
    tap_move(8'b0, 1);
    if (data[11:0] !== status)
      failures = {failures, $sformatf("; status 0x%03h on a second capture", data[11:0])};

    // Stop and leave test mode
    shift_ir(IR_BIST_CTRL);
    shift_dr(32'h0, 1, data);
    tap_move(8'b011111, 6);

    for (int m = 0; m < MACROS; m++)
      $display("bist: %-8s BIST port enabled for %0d core cycles", MACRO_NAMES[m], enabled_cycles[m]);
    for (int m = 1; m < MACROS; m++)
      if (enabled_cycles[m] != enabled_cycles[0])
        failures = {failures, $sformatf("; %s enabled %0d cycles against %0d", MACRO_NAMES[m],
                                        enabled_cycles[m], enabled_cycles[0])};
    if (enabled_cycles[0] < MARCH_CYCLES || enabled_cycles[0] > MARCH_CYCLES + MAX_LATENCY_CYCLES)
      failures = {failures, $sformatf("; run of %0d cycles, expected %0d plus at most %0d", enabled_cycles[0],
                                      MARCH_CYCLES, MAX_LATENCY_CYCLES)};

    $display("FIGURE bist_cycles %0d", enabled_cycles[0]);
    $display("FIGURE bist_start_to_done_cycles %0d (first status capture that reads done)", done_cycle - start_cycle);
    $display("FIGURE bist_status 0x%03h done %b pass %b failed %s", status, status[0], status[1],
             failed_macros(status[11:2]));

    if (status[0] !== 1'b1)
      failures = {failures, $sformatf("; not done after %0d polls", polls)};
    else if (status !== 12'h003)
      failures = {failures, $sformatf("; status 0x%03h, pass %b, fail flags %s", status, status[1],
                                      failed_macros(status[11:2]))};

    if (failures == "")
      $display("PASS bist: March C- of %0d macros in %0d core cycles, status 0x%03h (done, pass, no fail flag)",
               MACROS, enabled_cycles[0], status);
    else
      $display("FAIL bist: %s", failures.substr(2, failures.len() - 1));
    $finish;
  end

endmodule
