// Scan shift, capture and shift again on the uplink_chip netlist, at zero delay
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 4096;

  // Protocol timing, from the scan definitions
  real period_ns;
  real dead_ns;
  real input_ns;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [11:0] adc_data = 12'h000;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_out   (scan_out)
  );

  logic [7:0] first_load [MAX_CYCLES];
  logic [7:0] second_load [MAX_CYCLES];
  int cycles;
  int samples_file;

  // One shift cycle a period. The scan inputs change input_ns after the rising edge, and
  // scan_out is sampled 1 ns before the next rising edge.
  task automatic shift(input int phase);
    adc_data[7:0] = (phase == 1) ? first_load[0] : second_load[0];
    for (int i = 0; i < cycles; i++) begin
      #(period_ns / 2.0 - 1.0);
      $fwrite(samples_file, "%0d %0d %02h\n", phase, i, scan_out);
      #1.0;
      clk_core = 1'b1;
      #(input_ns);
      if (i + 1 < cycles)
        adc_data[7:0] = (phase == 1) ? first_load[i + 1] : second_load[i + 1];
      #(period_ns / 2.0 - input_ns);
      clk_core = 1'b0;
    end
  endtask

  initial begin
    string stimulus_path;
    string samples_path;
    string activity_path;

    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: +cycles missing or over %0d", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("dead_ns=%f", dead_ns)
        || !$value$plusargs("input_ns=%f", input_ns) || input_ns >= period_ns / 2.0) begin
      $display("FAIL scan_shift: +period_ns, +dead_ns or +input_ns missing, or input_ns past the high phase");
      $finish;
    end
    if (!$value$plusargs("first=%s", stimulus_path)) stimulus_path = "first.hex";
    $readmemh(stimulus_path, first_load, 0, cycles - 1);
    if (!$value$plusargs("second=%s", stimulus_path)) stimulus_path = "second.hex";
    $readmemh(stimulus_path, second_load, 0, cycles - 1);
    if (!$value$plusargs("samples=%s", samples_path)) samples_path = "samples.txt";
    samples_file = $fopen(samples_path, "w");
    if ($value$plusargs("activity=%s", activity_path)) begin
      $dumpfile(activity_path);
      $dumpvars(0, dut);
    end

    // Enter shift after a dead period
    #(dead_ns);
    scan_en = 1'b1;
    #(dead_ns);
    shift(1);

    // Dead period, one capture pulse, dead period
    #(dead_ns);
    scan_en = 1'b0;
    #(dead_ns);
    clk_core = 1'b1;
    #(period_ns / 2.0);
    clk_core = 1'b0;
    #(dead_ns);
    scan_en = 1'b1;
    #(dead_ns);
    shift(2);

    $fclose(samples_file);
    $display("scan_shift: %0d cycles a load at %0.1f ns, dead periods %0.1f ns, ended at %0t",
             cycles, period_ns, dead_ns, $time);
    $finish;
  end

endmodule
