// Top-level self-checking testbench of uplink_chip
`timescale 1ns/1ps

module uplink_tb;

  typedef string string_queue [$];

  localparam int ADC_DEPTH = 1 << 20;
  localparam int SCRIPT_DEPTH = 4096;
  localparam logic [15:0] NO_SAMPLE = 16'hFFFF;
  localparam logic [79:0] NO_COMMAND = '1;
  localparam logic [11:0] ADC_MIDSCALE = 12'h800;
  localparam int CORE_RESET_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] adc_data = ADC_MIDSCALE;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire adc_clk;
  wire spi_miso;
  wire irq;
  wire frame_sync;
  wire frame_lock;
  wire [7:0] scan_out;

  uplink_chip dut (
    .adc_data   (adc_data),
    .adc_clk    (adc_clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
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

  // Run bookkeeping
  real period_ns = 7.5;
  string test_name = "workload";
  string case_name = "";
  int errors = 0;
  int seed = 1;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check(s) failed", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ADC model state
  logic [15:0] adc_samples [0:ADC_DEPTH-1];
  bit adc_from_case = 1'b0;
  bit adc_checks = 1'b0;
  bit adc_restart = 1'b1;
  bit restart_expected = 1'b0;
  int adc_period = -1;
  int sample_base = 0;
  int pending_base = 0;
  real rise_time = 0.0;
  bit rise_seen = 1'b0;
  int low_cycles = 0;
  int high_cycles = 0;
  event adc_tick;

  function automatic logic [11:0] sample_at(input int index);
    if (!adc_from_case || index < 0 || index >= ADC_DEPTH || adc_samples[index] === NO_SAMPLE)
      return ADC_MIDSCALE;
    return adc_samples[index][11:0];
  endfunction

  // A sample is driven 2.5 to 12 ns after each adc_clk rise. The old value
  // is held only 2 ns past the rise and the inverted sample fills the gap,
  // so a capture too close to the edge takes wrong data.
  initial begin
    logic [11:0] sample;
    real delay;
    real edge_time;
    forever begin
      @(posedge adc_clk);
      if (test_mode)
        continue;
      edge_time = $realtime;

      // period count and clock shape
      if (adc_restart) begin
        adc_period = 0;
        sample_base = pending_base;
        adc_restart = 1'b0;
        restart_expected = 1'b0;
      end else begin
        adc_period++;
        if (adc_checks && rise_seen && !restart_expected && !nearly(edge_time - rise_time, 16.0 * period_ns))
          fail($sformatf("adc_clk period %0.3f ns, expected 16 core clocks", edge_time - rise_time));
      end
      rise_time = edge_time;
      rise_seen = 1'b1;
      -> adc_tick;

      // present the sample
      sample = sample_at(sample_base + adc_period);
      delay = 2.5 + ($urandom % 96) * 0.1;
      #2.0;
      adc_data = ~sample;
      #(delay - 2.0);
      adc_data = sample;

      // capture phase: no change around the core edge eight clocks after the rise
      #(edge_time + 10.0 * period_ns - $realtime);
      if (adc_checks && !restart_expected && adc_change_time > edge_time + 6.0 * period_ns)
        fail($sformatf("adc_data changed at %0.1f ns, inside the capture window at %0.1f ns",
                       adc_change_time, edge_time + 8.0 * period_ns));
    end
  end

  function automatic bit nearly(input real value, input real target);
    return value > target - 0.01 && value < target + 0.01;
  endfunction

  real adc_change_time = 0.0;
  real adc_last_rise = -1.0;
  localparam real ADC_HOLD_NS = 2.0;
  localparam real ADC_VALID_NS = 12.0;

  // ADC data eye at the pins
  // adc_data may change only from 2 ns to 12 ns after an adc_clk rise. The
  // chip captures 60 ns after the rise, inside the stable stretch.
  always @(adc_data) begin
    if (adc_checks && !test_mode && adc_last_rise >= 0.0 && $realtime < adc_last_rise + ADC_HOLD_NS - 0.001)
      fail($sformatf("adc_data changed %0.3f ns after the adc_clk rise, before its hold time",
                     $realtime - adc_last_rise));
    adc_change_time = $realtime;
  end

  always @(posedge adc_clk) begin
    if (adc_checks && !test_mode && adc_last_rise >= 0.0
        && adc_change_time > adc_last_rise + ADC_VALID_NS + 0.001)
      fail($sformatf("adc_data changed at %0.3f ns, %0.3f ns after the adc_clk rise, so it was not stable up to the next rise",
                     adc_change_time, adc_change_time - adc_last_rise));
    adc_last_rise = test_mode ? -1.0 : $realtime;
  end

  always @(negedge adc_clk) begin
    if (adc_checks && rst_n && rise_seen && !restart_expected && !test_mode
        && !nearly($realtime - rise_time, 8.0 * period_ns))
      fail($sformatf("adc_clk high for %0.3f ns, expected 8 core clocks", $realtime - rise_time));
  end

  // A low phase longer than 12 clocks is a reset of the core. It is only
  // accepted while the bench itself resets the chip.
  always @(posedge clk_core) begin
    if (adc_clk === 1'b1) begin
      low_cycles = 0;
      high_cycles++;
    end else begin
      high_cycles = 0;
      low_cycles++;
    end
    if (adc_checks && rst_n && !test_mode) begin
      if (low_cycles == 12) begin
        if (restart_expected) begin
          adc_restart = 1'b1;
          rise_seen = 1'b0;
        end else begin
          fail("adc_clk stopped low for 12 core clocks without a reset");
        end
      end
      if (high_cycles == 9)
        fail("adc_clk high for more than 8 core clocks");
    end
  end

  always @(negedge rst_n) begin
    adc_restart = 1'b1;
    rise_seen = 1'b0;
  end

  // Outputs judged once reset has acted
  bit outputs_judged = 1'b0;
  int reset_cycles = 0;
  always @(posedge clk_core) begin
    if (!rst_n || test_mode) begin
      reset_cycles = 0;
    end else if (reset_cycles < 4) begin
      reset_cycles++;
      if (reset_cycles == 4)
        outputs_judged = 1'b1;
    end
    if (outputs_judged && !test_mode) begin
      if ($isunknown({adc_clk, irq, frame_sync, frame_lock, scan_out}))
        fail($sformatf("unknown output: adc_clk %b irq %b frame_sync %b frame_lock %b scan_out %b",
                       adc_clk, irq, frame_sync, frame_lock, scan_out));
      else if (scan_out !== 8'h00)
        fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));
      if ((!rst_n || (adc_restart && restart_expected)) && {irq, frame_sync, frame_lock} !== 3'b000)
        fail("irq, frame_sync or frame_lock high during a core reset");
    end
  end

  // frame_sync period and pulse width
  int frame_len = 128;
  bit frame_sync_seen = 1'b0;
  int sync_first_period = 0;
  int sync_last_period = 0;
  bit sync_prev = 1'b0;
  bit lock_held = 1'b0;
  bit have_rise = 1'b0;
  longint last_rise = 0;
  int rise_frame_len = 128;
  longint frame_cycles = 0;
  longint frame_windows = 0;
  int frame_intervals = 0;
  int sync_unlocked = 0;
  int sync_high_cycles = 0;
  longint monitor_cycle = 0;
  bit figure_printed = 1'b0;

  task automatic forget_frames();
    have_rise = 1'b0;
    lock_held = 1'b0;
    sync_prev = 1'b0;
    frame_len = 128;
  endtask

  always @(posedge clk_core) begin
    monitor_cycle++;
    if (outputs_judged && rst_n && !test_mode && !adc_restart) begin
      if (frame_sync === 1'b1) begin
        if (!frame_sync_seen)
          sync_first_period = adc_period;
        sync_last_period = adc_period;
        frame_sync_seen = 1'b1;
      end

      // a lock loss ends the measured stretch
      if (frame_lock !== 1'b1) begin
        lock_held = 1'b0;
        have_rise = 1'b0;
      end

      // falling edge: one window of 4,096 cycles
      if (frame_sync !== 1'b1 && sync_prev && lock_held && sync_high_cycles != 4096)
        fail($sformatf("frame_sync high for %0d cycles, expected 4096", sync_high_cycles));
      sync_high_cycles = frame_sync === 1'b1 ? sync_high_cycles + 1 : 0;

      // rising edge: one more frame period
      if (frame_sync === 1'b1 && !sync_prev && frame_lock === 1'b1) begin
        if (have_rise && lock_held) begin
          frame_cycles += monitor_cycle - last_rise;
          frame_windows += rise_frame_len;
          frame_intervals++;
        end
        have_rise = 1'b1;
        lock_held = 1'b1;
        last_rise = monitor_cycle;
        rise_frame_len = frame_len;
      end

      if (frame_sync === 1'b1 && frame_lock !== 1'b1) begin
        sync_unlocked++;
        if (sync_unlocked == 3)
          fail("frame_sync high while frame_lock is low");
      end else begin
        sync_unlocked = 0;
      end
      sync_prev = frame_sync === 1'b1;
    end else begin
      sync_prev = 1'b0;
      have_rise = 1'b0;
      lock_held = 1'b0;
      sync_high_cycles = 0;
    end
  end

  task automatic print_figure(input logic [31:0] bound);
    longint cycles;
    if (frame_intervals == 0) begin
      fail("no frame_sync period seen while locked, so the window rate is unmeasured");
      return;
    end
    cycles = (frame_cycles + frame_windows / 2) / frame_windows;
    $display("FIGURE window_cycles %0d", cycles);
    figure_printed = 1'b1;
    if (bound != 0 && cycles > bound)
      fail($sformatf("window_cycles %0d over the bound %0d", cycles, bound));
  endtask

  // Watchdog, polled every 10 us
  real deadline_ns = 0.0;

  task automatic set_watchdog(input real budget_ns);
    deadline_ns = $realtime + budget_ns;
  endtask

  initial forever begin
    #10000.0;
    if (deadline_ns > 0.0 && $realtime > deadline_ns) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_run();
    end
  end

  // Resets driven by the bench
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  // rst_n starts high so that its fall is an edge for every asynchronous
  // reset, the spi_sclk domain included, which has no clock during reset.
  task automatic chip_reset();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    forget_frames();
    wait_cycles(8);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    adc_checks = !test_mode;
  endtask

  // Core reset through CONTROL[31], after which k restarts at 0
  task automatic core_reset(input int next_line, input bit probe, input int probe_gap = 0);
    pending_base = next_line;
    restart_expected = 1'b1;
    spi_write(16'h0002, 32'h8000_0000);
    if (probe) begin
      #(probe_gap * period_ns);
      probe_after_reset();
    end
    for (int waited = 0; restart_expected && waited < CORE_RESET_TIMEOUT; waited++)
      @(posedge clk_core);
    if (restart_expected) begin
      fail("no adc_clk restart after the core reset through CONTROL[31]");
      restart_expected = 1'b0;
    end
    forget_frames();
    #1.0;
  endtask

  // Right behind the reset the core may still be held. The status is then
  // not ready with a zero word, and otherwise the ID must come back whole.
  task automatic probe_after_reset();
    logic [31:0] data;
    logic [7:0] status;
    spi_read(16'h0000, data, status);
    if (!((status === 8'h00 && data === 32'h0) || (status === STATUS_READY && data === 32'h55AC0001)))
      fail($sformatf("read of ID after the core reset gave status 0x%02h, word 0x%08h", status, data));
  endtask

  // MISO sampling
  // The path from spi_cs_n to the MISO output enable is not timed. That
  // holds only while the master samples MISO from the dummy byte on, 24 SCLK
  // rises after spi_cs_n falls, and finds it driven whenever it does.
  localparam int MISO_FIRST_RISE = 24;
  bit miso_sampling = 1'b0;
  int sclk_rises = 0;

  always @(posedge spi_sclk) begin
    if (!test_mode && spi_cs_n === 1'b0) begin
      if (miso_sampling && sclk_rises < MISO_FIRST_RISE)
        fail($sformatf("MISO sampled at SCLK rise %0d of the transfer, before rise %0d",
                       sclk_rises + 1, MISO_FIRST_RISE + 1));
      if (miso_sampling && spi_miso !== 1'b0 && spi_miso !== 1'b1)
        fail($sformatf("MISO is %b at SCLK rise %0d, where the master samples it", spi_miso, sclk_rises + 1));
      sclk_rises++;
    end
  end

  always @(spi_cs_n)
    sclk_rises = 0;

  `include "host_tasks.svh"

  // Case files
  logic [79:0] script [0:SCRIPT_DEPTH-1];

  task automatic load_case(input string name, output bit loaded);
    string folder;
    folder = {"tests/cases/", name, "/"};
    loaded = 1'b0;
    for (int i = 0; i < ADC_DEPTH; i++)
      adc_samples[i] = NO_SAMPLE;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = NO_COMMAND;
    $readmemh({folder, "adc.hex"}, adc_samples);
    $readmemh({folder, "script.hex"}, script);
    if (script[0] === NO_COMMAND) begin
      fail($sformatf("case %s has no script (tests/cases/%s/script.hex missing or empty)", name, name));
      return;
    end
    adc_from_case = 1'b1;
    loaded = 1'b1;
  endtask

  // Time limit from the script periods and the SPI time of every line, with margin
  function automatic real script_time_ns();
    longint periods = 0;
    longint segment = 0;
    int lines = 0;
    for (int i = 0; i < SCRIPT_DEPTH && script[i] !== NO_COMMAND; i++) begin
      if (script[i][79:56] > segment)
        segment = script[i][79:56];
      if (script[i][55:52] == 4'h7) begin
        periods += segment;
        segment = 0;
      end
      lines++;
    end
    periods += segment;
    return 1.5 * (periods * 16.0 * period_ns + lines * 6400.0) + 200000.0;
  endfunction

  task automatic wait_period(input int period);
    if (adc_period >= period)
      return;
    while (adc_period < period)
      @(adc_tick);
    #1.0;
  endtask

  // Script player
  task automatic play_case(input bit probe);
    logic [31:0] mask = '1;
    logic [3:0] previous_op = 4'hF;
    int line = 0;
    forever begin
      logic [79:0] command;
      logic [3:0] op;
      logic [15:0] address;
      logic [31:0] value;
      int start;
      string where;

      if (line >= SCRIPT_DEPTH || script[line] === NO_COMMAND) begin
        fail("script ended without an end command");
        return;
      end
      command = script[line];
      start = int'(command[79:56]);
      op = command[55:52];
      address = command[47:32];
      value = command[31:0];
      where = $sformatf("script line %0d (period %0d)", line + 1, start);
      wait_period(start);

      case (op)
        4'h0: mask = value;
        4'h1: begin
          spi_write(address, value);
          if (address == 16'h0003)
            frame_len = value[7:0];
        end
        4'h2: spi_expect(address, value, 32'hFFFF_FFFF, where);
        4'h3: begin
          if (previous_op != 4'h0)
            fail($sformatf("%s: masked read without a mask line before it", where));
          spi_expect(address, value, mask, where);
        end
        4'h4: if (irq !== value[0])
          fail($sformatf("%s: irq is %b, expected %b", where, irq, value[0]));
        4'h5: if (frame_lock !== value[0])
          fail($sformatf("%s: frame_lock is %b, expected %b", where, frame_lock, value[0]));
        // Value 2 restarts the frame_sync watch without a verdict. The cases
        // use it where a pulse depends on LANES, such as one cut by a lock loss.
        4'h6: begin
          if (!value[1] && frame_sync_seen != value[0])
            fail(frame_sync_seen
                 ? $sformatf("%s: frame_sync was high from period %0d to %0d since the last check",
                             where, sync_first_period, sync_last_period)
                 : $sformatf("%s: frame_sync never rose since the last check", where));
          frame_sync_seen = 1'b0;
        end
        4'h7: core_reset(int'(value), probe);
        4'h8: play_burst(line, address, int'(value), where);
        4'hE: print_figure(value);
        4'hF: return;
        default: fail($sformatf("%s: unknown operation %h", where, op));
      endcase
      previous_op = op;
      line++;
    end
  endtask

  // A burst line gives the first address and the word count. Each word
  // follows on its own line, with an optional mask line before it.
  task automatic play_burst(inout int line, input logic [15:0] address, input int count, input string where);
    logic [31:0] expected [0:BURST_WORDS-1];
    logic [31:0] masks [0:BURST_WORDS-1];
    logic [31:0] words [0:BURST_WORDS-1];
    logic [7:0] status;
    int word = 0;

    if (count < 1 || count > BURST_WORDS) begin
      fail($sformatf("%s: burst of %0d words", where, count));
      return;
    end
    masks[0] = '1;
    while (word < count) begin
      line++;
      if (line >= SCRIPT_DEPTH || script[line] === NO_COMMAND) begin
        fail($sformatf("%s: script ends inside a burst", where));
        return;
      end
      case (script[line][55:52])
        4'h0: masks[word] = script[line][31:0];
        4'h9: begin
          expected[word] = script[line][31:0];
          word++;
          if (word < count)
            masks[word] = '1;
        end
        default: begin
          fail($sformatf("%s: line %0d is not a word of the burst", where, line + 1));
          return;
        end
      endcase
    end

    spi_read_burst(address, count, words, status);
    if (status !== STATUS_READY) begin
      fail($sformatf("%s: burst read of 0x%04h gave status 0x%02h, expected 0x80", where, address, status));
      return;
    end
    for (int i = 0; i < count; i++)
      if ((words[i] & masks[i]) !== (expected[i] & masks[i]))
        fail($sformatf("%s: word %0d of the burst from 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                       where, i, address, words[i], expected[i], masks[i]));
  endtask

  task automatic run_case(input string name, input bit probe);
    bit loaded;
    real limit;
    load_case(name, loaded);
    if (!loaded)
      finish_run();
    limit = script_time_ns();
    set_watchdog(limit);
    pending_base = 0;
    frame_sync_seen = 1'b0;
    chip_reset();
    play_case(probe);
    if (test_name == "workload" && !figure_printed)
      fail("the workload script printed no window_cycles figure");
  endtask

  `include "directed_tests.svh"

  // Cases played after a run's own, to keep within twelve runs
  string extra_cases [$];

  function automatic string_queue more_cases(input string name);
    case (name)
      "startup": return '{"first_frame"};
      "lanes": return '{"crowded"};
      "phases": return '{"protocols"};
      default: return '{};
    endcase
  endfunction

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case_name = test_name == "resets" ? "reset_data" : test_name;
    if ($value$plusargs("case=%s", case_name))
      extra_cases = '{};
    else
      extra_cases = more_cases(test_name);
    $display("uplink_tb: test %s, core clock %0.3f ns", test_name, period_ns);

    case (test_name)
      "bist": run_bist();
      "registers": run_registers();
      "resets": run_resets();
      default: run_case(case_name, 1'b0);
    endcase

    // Further cases of a run start from their own chip reset.
    foreach (extra_cases[i]) begin
      $display("uplink_tb: case %s", extra_cases[i]);
      run_case(extra_cases[i], 1'b0);
    end
    finish_run();
  end

endmodule
