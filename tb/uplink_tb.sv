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
  longint monitor_cycle = 0;
  longint adc_origin = 0;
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
        adc_origin = monitor_cycle;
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

  // The period count restarts with adc_clk. Clearing it here keeps a
  // case's first commands from going out before the restart, while the
  // count still holds the previous case's periods.
  always @(negedge rst_n) begin
    adc_restart = 1'b1;
    adc_period = -1;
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

  // frame_sync pulses
  // Every pulse is 3,904 cycles wide and ends at a window start. Window
  // starts lie on a grid of 2,048 cycles from the ADC restart, because a
  // window moved by symbol timing starts exactly half a window late. The
  // first fall of a run fixes the grid phase, which must lie within 64
  // cycles after the capture of a window's last sample, and every later
  // fall must keep it.
  localparam int SYNC_WIDTH = 3904;
  localparam int WINDOW_CYCLES = 4096;
  localparam int MOVE_CYCLES = 2048;
  localparam int LAST_CAPTURE = 255 * 16 + 8;
  localparam int WIN_DONE_LATENCY = 64;

  int frame_len = 128;
  bit frame_sync_seen = 1'b0;
  int sync_first_period = 0;
  int sync_last_period = 0;
  bit sync_prev = 1'b0;
  bit lock_held = 1'b0;
  bit have_rise = 1'b0;
  bit rise_watched = 1'b0;
  bit sync_unlocked = 1'b0;
  longint sync_wait = 0;
  bit sync_overdue = 1'b0;
  longint last_rise = 0;
  int rise_frame_len = 128;
  longint frame_cycles = 0;
  longint frame_windows = 0;
  int frame_intervals = 0;
  int sync_high_cycles = 0;
  bit figure_printed = 1'b0;
  bit grid_known = 1'b0;
  int grid_phase = 0;

  task automatic forget_frames();
    have_rise = 1'b0;
    lock_held = 1'b0;
    sync_prev = 1'b0;
    rise_watched = 1'b0;
    sync_wait = 0;
    frame_len = 128;
    grid_known = 1'b0;
  endtask

  function automatic int grid_of(input longint cycle);
    return int'((cycle - adc_origin) % MOVE_CYCLES);
  endfunction

  always @(posedge clk_core) begin
    monitor_cycle++;
    if (outputs_judged && rst_n && !test_mode && !adc_restart && !restart_expected) begin
      if (frame_sync === 1'b1) begin
        if (!frame_sync_seen)
          sync_first_period = adc_period;
        sync_last_period = adc_period;
        frame_sync_seen = 1'b1;
      end

      if (frame_sync === 1'b1 && frame_lock !== 1'b1 && !sync_unlocked) begin
        fail("frame_sync high while frame_lock is low");
        sync_unlocked = 1'b1;
      end

      // a lock loss ends the measured stretch
      if (frame_lock !== 1'b1) begin
        lock_held = 1'b0;
        have_rise = 1'b0;
      end

      // A pulse is due at the first frame start after lock and then once a
      // frame. The bound allows two windows from the locking hit to the
      // frame end, on top of a move.
      if (frame_lock === 1'b1 && frame_sync !== 1'b1) begin
        sync_wait++;
        if (sync_wait > longint'(frame_len + 2) * WINDOW_CYCLES + MOVE_CYCLES && !sync_overdue) begin
          fail($sformatf("no frame_sync pulse for %0d cycles while locked with FRAME_LEN %0d", sync_wait, frame_len));
          sync_overdue = 1'b1;
        end
      end else begin
        sync_wait = 0;
        sync_overdue = 1'b0;
      end

      // falling edge: width and place on the window grid
      if (frame_sync !== 1'b1 && sync_prev && rise_watched) begin
        if (sync_high_cycles != SYNC_WIDTH)
          fail($sformatf("frame_sync high for %0d cycles, expected %0d", sync_high_cycles, SYNC_WIDTH));
        if (!grid_known) begin
          grid_phase = grid_of(monitor_cycle);
          grid_known = 1'b1;
          if ((grid_phase - LAST_CAPTURE % MOVE_CYCLES + MOVE_CYCLES) % MOVE_CYCLES > WIN_DONE_LATENCY)
            fail($sformatf("frame_sync fell %0d cycles into the 2048-cycle grid, not within %0d cycles after a window's last capture",
                           grid_phase, WIN_DONE_LATENCY));
        end else if (grid_of(monitor_cycle) != grid_phase) begin
          fail($sformatf("frame_sync fell %0d cycles into the 2048-cycle grid, earlier pulses fell at %0d",
                         grid_of(monitor_cycle), grid_phase));
        end
      end
      if (frame_sync !== 1'b1) begin
        rise_watched = 1'b0;
        sync_unlocked = 1'b0;
      end
      sync_high_cycles = frame_sync === 1'b1 ? sync_high_cycles + 1 : 0;

      // rising edge: one more frame period
      if (frame_sync === 1'b1 && !sync_prev) begin
        rise_watched = 1'b1;
        if (have_rise && lock_held) begin
          check_frame_period(monitor_cycle - last_rise);
          frame_cycles += monitor_cycle - last_rise;
          frame_windows += rise_frame_len;
          frame_intervals++;
        end
        have_rise = 1'b1;
        lock_held = frame_lock === 1'b1;
        last_rise = monitor_cycle;
        rise_frame_len = frame_len;
      end
      sync_prev = frame_sync === 1'b1;
    end else begin
      sync_prev = 1'b0;
      have_rise = 1'b0;
      lock_held = 1'b0;
      rise_watched = 1'b0;
      sync_high_cycles = 0;
      sync_wait = 0;
      if (!rst_n || restart_expected)
        grid_known = 1'b0;
    end
  end

  // One frame between two pulses of a lock, give or take the window that a
  // drift step moves the timer by and the half window of a symbol timing
  // move. A FRAME_LEN write in between leaves the period unjudged.
  task automatic check_frame_period(input longint cycles);
    longint shortest = longint'(rise_frame_len - 1) * WINDOW_CYCLES;
    longint longest = longint'(rise_frame_len + 1) * WINDOW_CYCLES + MOVE_CYCLES;
    if (rise_frame_len != frame_len)
      return;
    if (cycles % MOVE_CYCLES != 0 || cycles < shortest || cycles > longest)
      fail($sformatf("frame_sync period of %0d cycles with FRAME_LEN %0d", cycles, rise_frame_len));
  endtask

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

  // Interrupt watch
  // irq must be low while CONTROL[1] is 0. Once a read shows REPORT_WR away
  // from REPORT_RD, or STATUS[1] set with no REPORT_RD write since the flag
  // was last cleared, irq must stay high until the host writes CONTROL or
  // REPORT_RD. A full buffer drops a report rather than let the write pointer
  // reach the read pointer, so only the host can make the two equal again.
  localparam int IRQ_SETTLE = 32;
  bit irq_enabled = 1'b0;
  logic [7:0] report_read = 8'h00;
  bit read_pointer_written = 1'b0;
  bit irq_held = 1'b0;
  bit irq_paused = 1'b0;
  bit irq_low_failed = 1'b0;
  int irq_holds = 0;
  int irq_settle = 0;
  string irq_cause = "";

  task automatic forget_host();
    irq_enabled = 1'b0;
    report_read = 8'h00;
    read_pointer_written = 1'b0;
    irq_held = 1'b0;
    irq_paused = 1'b0;
    irq_low_failed = 1'b0;
    irq_settle = IRQ_SETTLE;
  endtask

  // The write takes effect before the transfer ends, so the watch pauses
  // from its start.
  task automatic note_write_start(input logic [15:0] address, input int count);
    int first = int'(address);
    if ((first <= 'h0002 && first + count > 'h0002) || (first <= 'h000A && first + count > 'h000A)) begin
      irq_paused = 1'b1;
      irq_held = 1'b0;
    end
  endtask

  task automatic note_write(input logic [15:0] address, input logic [31:0] data);
    case (address)
      16'h0002: begin
        irq_enabled = data[1] && !data[31];
        if (data[4])
          read_pointer_written = 1'b0;
      end
      16'h000A: begin
        report_read = data[7:0];
        read_pointer_written = 1'b1;
      end
      default: return;
    endcase
    irq_paused = 1'b0;
    irq_held = 1'b0;
    irq_low_failed = 1'b0;
    irq_settle = IRQ_SETTLE;
  endtask

  task automatic note_read(input logic [15:0] address, input logic [31:0] data);
    if (!irq_enabled)
      return;
    if (address == 16'h0009 && data[7:0] != report_read)
      hold_irq($sformatf("REPORT_WR read as 0x%02h with REPORT_RD at 0x%02h", data[7:0], report_read));
    if (address == 16'h0001 && data[1] && !read_pointer_written)
      hold_irq("STATUS[1] read as set with no REPORT_RD write since its clear");
  endtask

  task automatic hold_irq(input string cause);
    if (!irq_held)
      irq_holds++;
    irq_held = 1'b1;
    irq_cause = cause;
  endtask

  always @(posedge clk_core) begin
    if (!rst_n || test_mode || restart_expected || irq_paused) begin
      irq_settle = IRQ_SETTLE;
    end else if (irq_settle > 0) begin
      irq_settle--;
    end else if (outputs_judged) begin
      if (!irq_enabled && irq === 1'b1 && !irq_low_failed) begin
        fail("irq high while CONTROL[1] is 0");
        irq_low_failed = 1'b1;
      end
      if (irq_held && irq !== 1'b1) begin
        fail($sformatf("irq is %b after %s", irq, irq_cause));
        irq_held = 1'b0;
      end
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
    forget_host();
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
    forget_host();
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

  // STATUS[1] checks of a case, so that the overflow run can be held to
  // showing the flag set and then cleared through CONTROL[4]
  int overflow_checks = 0;
  bit overflow_cleared = 1'b0;
  bit overflow_clear_checked = 1'b0;

  task automatic note_status_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    if (address != 16'h0001 || !mask[1])
      return;
    if (expected[1])
      overflow_checks++;
    else if (overflow_cleared)
      overflow_clear_checked = 1'b1;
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
      int delay;
      string where;

      if (line >= SCRIPT_DEPTH || script[line] === NO_COMMAND) begin
        fail("script ended without an end command");
        return;
      end
      command = script[line];
      start = int'(command[79:56]);
      op = command[55:52];
      delay = int'(command[51:48]);
      address = command[47:32];
      value = command[31:0];
      where = $sformatf("script line %0d (period %0d)", line + 1, start);
      wait_period(start);

      // A command aimed at one core cycle, such as a read whose fetch must
      // meet a frame's conclusion, starts that many cycles into its period.
      if (delay > 0 && adc_period == start && $realtime < rise_time + 1.0 + delay * period_ns)
        #(rise_time + 1.0 + delay * period_ns - $realtime);

      case (op)
        4'h0: mask = value;
        4'h1: begin
          spi_write(address, value);
          if (address == 16'h0003) begin
            frame_len = value[7:0];
            sync_wait = 0;
          end
          if (address == 16'h0002 && value[4] && overflow_checks > 0)
            overflow_cleared = 1'b1;
        end
        4'h2: begin
          spi_expect(address, value, 32'hFFFF_FFFF, where);
          note_status_check(address, value, 32'hFFFF_FFFF);
        end
        4'h3: begin
          if (previous_op != 4'h0)
            fail($sformatf("%s: masked read without a mask line before it", where));
          spi_expect(address, value, mask, where);
          note_status_check(address, value, mask);
        end
        4'h4: if (irq !== value[0])
          fail($sformatf("%s: irq is %b, expected %b", where, irq, value[0]));
        4'h5: if (frame_lock !== value[0])
          fail($sformatf("%s: frame_lock is %b, expected %b", where, frame_lock, value[0]));
        4'h6: begin
          if (value > 1)
            fail($sformatf("%s: frame_sync check with value %0d, expected 0 or 1", where, value));
          else if (frame_sync_seen != value[0])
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
    for (int i = 0; i < count; i++) begin
      if ((words[i] & masks[i]) !== (expected[i] & masks[i]))
        fail($sformatf("%s: word %0d of the burst from 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                       where, i, address, words[i], expected[i], masks[i]));
      note_status_check(address + 16'(i), expected[i], masks[i]);
    end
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
    overflow_checks = 0;
    overflow_cleared = 1'b0;
    overflow_clear_checked = 1'b0;
    irq_holds = 0;
    chip_reset();
    play_case(probe);
    if (test_name == "workload" && !figure_printed)
      fail("the workload script printed no window_cycles figure");
    if (name == "report_overflow") begin
      if (overflow_checks == 0 || !overflow_clear_checked)
        fail("report_overflow: the case does not read STATUS[1] set and then cleared through CONTROL[4]");
      if (irq_holds == 0)
        fail("report_overflow: no read showed the buffer full with the interrupt enabled, so irq went unjudged");
    end
  endtask

  `include "directed_tests.svh"

  // Cases played after a run's own, to keep within twelve runs
  string extra_cases [$];

  function automatic string_queue more_cases(input string name);
    case (name)
      "startup": return '{"first_frame", "floor_race", "floor_init", "full_list", "floor_step", "carrier_write",
                          "locked_slip", "locked_slip_late"};
      "lanes": return '{"crowded", "panel_change", "locked_tones", "tone_misses", "hop_change", "lock_missed_tones"};
      "frame_bound": return '{"weak_track", "weak_beacon", "aligned_hop", "step_back", "long_beacon", "weak_edges"};
      "phases": return '{"protocols", "longest_slot", "noise_neighbour", "tone_margin", "search_track", "five_windows"};
      "relock": return '{"stale_history", "long_lock", "two_panels", "stray_hits", "neighbour_return"};
      "drift": return '{"drift_slow", "drift_fast", "drift_both", "tie_neighbour", "tie_middle", "locked_move"};
      "payload_unlisted": return '{"report_overflow", "moved_quarter", "noise_track", "tie_both_sides", "request_locked",
                                   "lock_start_tones"};
      "resets": return '{"history_reset"};
      "phase_offset": return '{"phase_random", "timing_rules", "steady_carrier", "slow_flips", "request_search",
                               "neighbour_swap"};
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
