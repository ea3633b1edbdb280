// Four-state start-up of uplink_chip: control outputs after reset
`timescale 1ns/1ps

module startup_tb;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] adc_data = 12'h800;
  wire adc_clk;
  wire spi_miso;
  wire irq;
  wire frame_sync;
  wire frame_lock;
  wire [7:0] scan_out;

  uplink_chip dut (
    .adc_data   (adc_data),
    .adc_clk    (adc_clk),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .frame_sync (frame_sync),
    .frame_lock (frame_lock),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_out   (scan_out)
  );

  always #3.75 clk_core = ~clk_core;

  // ADC samples
  // A known pseudo-random sequence gives every bin some energy, so the pruner, list and
  // correlators all run on data read back from the macros.
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge adc_clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    adc_data <= lfsr[11:0];
  end

  // Watched outputs
  localparam int WATCHED = 5;
  string names [WATCHED] = '{"irq", "frame_sync", "frame_lock", "adc_clk", "spi_miso enable"};
  wire [WATCHED-1:0] watched = {dut.core_spi_miso_oe, adc_clk, frame_lock, frame_sync, irq};
  int unknown_samples [WATCHED];
  realtime first_unknown [WATCHED];
  bit checking = 1'b0;
  int samples = 0;

  // Activity counts, so that a run that never reached the pruner cannot pass
  int windows = 0;
  int bin_count = 0;
  int lists = 0;

  always @(posedge clk_core) begin
    if (checking && dut.u_core.win_done === 1'b1) windows++;
    if (checking && dut.u_core.bin_valid === 1'b1) bin_count++;
    if (checking && dut.u_core.list_valid === 1'b1) lists++;
  end

  always @(clk_core) begin
    #1;
    if (checking) begin
      samples++;
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i])) begin
          if (unknown_samples[i] == 0) first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end
      end
    end
  end

  // Power-on, reset and run
  // Checking starts 2 ns after rst_n falls, since every watched register has an asynchronous
  // reset. The run covers three windows, so the first filtered window has passed the pruner
  // and correlators while the check is on.
  initial begin
    int cycles;
    int reset_cycles;
    int failed;
    bit skip_reset;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 13000;
    skip_reset = $test$plusargs("skip_reset");
    reset_cycles = 8;

    repeat (4) @(posedge clk_core);
    #1;
    if (!skip_reset) rst_n = 1'b0;
    #2;
    checking = 1'b1;
    repeat (reset_cycles) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    repeat (cycles) @(posedge clk_core);
    checking = 1'b0;

    failed = 0;
    $display("FIGURE samples %0d over %0d cycles after reset", samples, cycles);
    $display("FIGURE activity %0d windows, %0d bins, %0d lists", windows, bin_count, lists);
    if (lists == 0) begin
      $display("FAIL four_state: no hypothesis list was handed over, so the run is too short");
      $error("no list");
    end
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_samples[i] == 0) begin
        $display("FIGURE unknown %s 0", names[i]);
      end else begin
        $display("FIGURE unknown %s %0d (first at %0.1f ns)", names[i], unknown_samples[i], first_unknown[i]);
        failed++;
      end
    end
    if (skip_reset) $display("note: reset was not applied");
    if (failed == 0 && lists > 0) begin
      $display("PASS four_state: no control output unknown after reset");
    end else if (failed > 0) begin
      $display("FAIL four_state: %0d control output(s) unknown after reset", failed);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
