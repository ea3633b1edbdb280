// Directed runs of uplink_tb: registers, resets and memory BIST

localparam logic [31:0] CHIP_ID = 32'h55AC_0001;
localparam logic [31:0] TAP_IDCODE = 32'h0A5C_1001;
localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS = 4'b1111;
localparam int BIST_POLLS = 100;

typedef struct {
  logic [15:0] address;
  logic [31:0] value;
  logic [31:0] mask;
  string name;
} register_entry;

// address, reset value, field mask
register_entry defaults[$] = '{
  '{16'h0002, 32'h0,        32'h8000_0013, "CONTROL"},
  '{16'h0003, 32'd128,      32'h0000_00FF, "FRAME_LEN"},
  '{16'h0004, 32'd16,       32'h0000_00FF, "HOP_PERIOD"},
  '{16'h0005, 32'h02_0000,  32'h00FF_FFFF, "CARRIER_BASE"},
  '{16'h0006, 32'h02_0000,  32'h00FF_FFFF, "CARRIER_STEP"},
  '{16'h0009, 32'h0,        32'h0000_00FF, "REPORT_WR"},
  '{16'h000A, 32'h0,        32'h0000_00FF, "REPORT_RD"},
  '{16'h000D, 32'h0,        32'h0003_FFFF, "TIMING"}
};

// written values; PROTO keeps a sync length of 0 so no protocol runs
register_entry patterns[$] = '{
  '{16'h0003, 32'h5A,       32'h0000_00FF, "FRAME_LEN"},
  '{16'h0004, 32'h33,       32'h0000_00FF, "HOP_PERIOD"},
  '{16'h0005, 32'hAB_CDEF,  32'h00FF_FFFF, "CARRIER_BASE"},
  '{16'h0006, 32'h12_3456,  32'h00FF_FFFF, "CARRIER_STEP"},
  '{16'h0007, 32'h65_4321,  32'h00FF_FFFF, "FLOOR_INIT"},
  '{16'h0008, 32'h9C,       32'h0000_00FF, "SCALE_INIT"},
  '{16'h0010, 32'hDEAD_BEEF, 32'hFFFF_FFFF, "SYNC_LO[0]"},
  '{16'h0011, 32'h0123_4567, 32'hFFFF_FFFF, "SYNC_HI[0]"},
  '{16'h0012, 32'h0025_1A00, 32'h007F_7F7F, "PROTO[0]"},
  '{16'h002C, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SYNC_LO[7]"},
  '{16'h002D, 32'h8000_0001, 32'hFFFF_FFFF, "SYNC_HI[7]"},
  '{16'h002E, 32'h003D_4000, 32'h007F_7F7F, "PROTO[7]"}
};

logic [15:0] unlisted[$] = '{16'h000E, 16'h000F, 16'h0013, 16'h002F, 16'h0030,
                             16'h00FF, 16'h0500, 16'h07FF, 16'h0C00, 16'hFFFF};

// FLOOR_INIT and SCALE_INIT are reset by rst_n alone. The sweep words are
// read after the 256-cycle sweep and before the first bin can move a floor,
// 4,096 cycles after capture starts.
task automatic expect_initial_floors(input logic [23:0] floor, input logic [7:0] scale, input string when);
  wait_cycles(300);
  spi_expect(16'h0100, {scale, floor}, 32'hFFFF_FFFF, {"floor word 0 ", when});
  spi_expect(16'h01FF, {scale, floor}, 32'hFFFF_FFFF, {"floor word 255 ", when});
  spi_expect(16'h0007, {8'h0, floor}, 32'h00FF_FFFF, {"FLOOR_INIT ", when});
  spi_expect(16'h0008, {24'h0, scale}, 32'h0000_00FF, {"SCALE_INIT ", when});
endtask

task automatic expect_defaults(input string when);
  foreach (defaults[i])
    spi_expect(defaults[i].address, defaults[i].value, defaults[i].mask,
               $sformatf("%s %s", defaults[i].name, when));
  for (int p = 0; p < 8; p++) begin
    spi_expect(16'h0010 + 4 * p, 32'h0, 32'hFFFF_FFFF, $sformatf("SYNC_LO[%0d] %s", p, when));
    spi_expect(16'h0011 + 4 * p, 32'h0, 32'hFFFF_FFFF, $sformatf("SYNC_HI[%0d] %s", p, when));
    spi_expect(16'h0012 + 4 * p, 32'h0, 32'h007F_7F7F, $sformatf("PROTO[%0d] %s", p, when));
  end
endtask

// Distinct values for the sync registers of every protocol. The lengths,
// thresholds and payloads stay legal and all differ.
function automatic logic [31:0] sync_block_word(input int offset);
  int protocol = offset >> 2;
  case (offset & 3)
    0: return 32'h1F2E_3D4C ^ ({4{8'(protocol)}} << 3) ^ (32'h0100_0001 << protocol);
    1: return 32'hC3B2_A190 + 32'h1111_1111 * protocol;
    2: return {9'd0, 7'(1 + 6 * protocol), 1'b0, 7'(2 + 5 * protocol), 1'b0, 7'(3 + 7 * protocol)};
    default: return 32'hFFFF_FFFF;
  endcase
endfunction

function automatic logic [31:0] sync_block_mask(input int offset);
  case (offset & 3)
    2: return 32'h007F_7F7F;
    default: return 32'hFFFF_FFFF;
  endcase
endfunction

function automatic logic [31:0] sync_block_read(input int offset);
  return (offset & 3) == 3 ? 32'h0 : sync_block_word(offset);
endfunction

task automatic expect_burst(input logic [15:0] address, input int count,
                            input logic [31:0] expected [0:BURST_WORDS-1],
                            input logic [31:0] masks [0:BURST_WORDS-1], input string label);
  logic [31:0] words [0:BURST_WORDS-1];
  logic [7:0] status;
  spi_read_burst(address, count, words, status);
  if (status !== STATUS_READY) begin
    fail($sformatf("%s: burst read of 0x%04h gave status 0x%02h, expected 0x80", label, address, status));
    return;
  end
  for (int i = 0; i < count; i++)
    if ((words[i] & masks[i]) !== (expected[i] & masks[i]))
      fail($sformatf("%s: word 0x%04h of the burst gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     label, address + 16'(i), words[i], expected[i], masks[i]));
endtask

task automatic expect_irq(input logic level, input string when);
  wait_cycles(16);
  if (irq !== level)
    fail($sformatf("irq is %b %s, expected %b", irq, when, level));
endtask

// Registers, memory windows and the interrupt, with an idle ADC input.
// A midscale input gives zero bins, so energy and symbol words stay zero.
task automatic run_registers();
  int first_period;
  int last_period;
  logic [31:0] data;
  logic [7:0] status;

  set_watchdog(2.0e6);
  chip_reset();
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID");

  // floor and scale before the first bin arrives
  spi_expect(16'h0100, 32'h4002_0000, 32'hFFFF_FFFF, "floor word 0 after the sweep");
  spi_write(16'h0105, 32'hA5FF_FFFF);
  spi_expect(16'h0105, 32'hA502_0000, 32'hFFFF_FFFF, "floor word 5 after a scale write");
  spi_expect(16'h01FF, 32'h4002_0000, 32'hFFFF_FFFF, "floor word 255 after the sweep");
  spi_expect(16'h0001, 32'h4, 32'h7, "STATUS after the sweep");

  // reset values
  expect_defaults("after reset");
  spi_expect(16'h0007, 32'h02_0000, 32'h00FF_FFFF, "FLOOR_INIT after reset");
  spi_expect(16'h0008, 32'h40, 32'h0000_00FF, "SCALE_INIT after reset");

  // memory windows that the host only reads
  spi_write(16'h0200, 32'hFFFF_FFFF);
  spi_expect(16'h0200, 32'h0, 32'hFFFF_FFFF, "energy word 0");
  spi_expect(16'h02FF, 32'h0, 32'hFFFF_FFFF, "energy word 255");
  spi_expect(16'h0300, 32'h0, 32'h8000_0000, "hop word 0");
  spi_write(16'h0800, 32'hFFFF_FFFF);
  spi_expect(16'h0800, 32'h0, 32'hFFFF_FFFF, "u_sym0 word 0 low half");
  spi_expect(16'h0BFF, 32'h0, 32'hFFFF_FFFF, "u_sym1 word 255 high half");

  // unlisted addresses
  foreach (unlisted[i]) begin
    spi_write(unlisted[i], 32'hFFFF_FFFF);
    spi_expect(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted address");
  end
  spi_write(16'h0000, 32'h0);
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
  spi_write(16'h000D, 32'hFFFF_FFFF);
  spi_expect(16'h000D, 32'h0, 32'hFFFF_FFFF, "TIMING after a write");

  // read-back of writable registers
  foreach (patterns[i]) begin
    spi_write(patterns[i].address, patterns[i].value);
    spi_expect(patterns[i].address, patterns[i].value, patterns[i].mask, patterns[i].name);
  end
  spi_write(16'h0002, 32'h7FFF_FFEC);
  spi_expect(16'h0002, 32'h0, 32'h8000_0013, "CONTROL with its fields written 0");
  spi_write(16'h0002, 32'h0000_0011);
  spi_expect(16'h0002, 32'h1, 32'h8000_0013, "CONTROL after swap and overflow clear");

  // interrupt: enable and pointer difference
  spi_write(16'h0002, 32'h2);
  expect_irq(1'b0, "with equal pointers");
  spi_write(16'h000A, 32'h44);
  expect_irq(1'b1, "with REPORT_RD moved");
  spi_expect(16'h0009, 32'h0, 32'h0000_00FF, "REPORT_WR with no reports");
  spi_write(16'h0002, 32'h0);
  expect_irq(1'b0, "with the interrupt disabled");
  spi_write(16'h0002, 32'h2);
  expect_irq(1'b1, "re-enabled");
  spi_expect(16'h000A, 32'h44, 32'hFFFF_FFFF, "REPORT_RD after its write");
  spi_expect(16'h0002, 32'h2, 32'hFFFF_FFFF, "CONTROL beside REPORT_RD");

  // every register in one transfer, the live counters aside
  begin
    logic [31:0] expected [0:BURST_WORDS-1];
    logic [31:0] masks [0:BURST_WORDS-1];
    logic [31:0] known [0:15] = '{CHIP_ID, 32'h4, 32'h2, 32'h5A, 32'h33, 32'hAB_CDEF, 32'h12_3456,
                                  32'h65_4321, 32'h9C, 32'h0, 32'h44, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 16; i++) begin
      expected[i] = known[i];
      masks[i] = (i == 16'h000B || i == 16'h000C) ? 32'h0 : 32'hFFFF_FFFF;
    end
    expect_burst(16'h0000, 16, expected, masks, "register burst");
  end

  // sync registers of all eight protocols, written in one transfer
  begin
    logic [31:0] words [0:BURST_WORDS-1];
    logic [31:0] expected [0:BURST_WORDS-1];
    logic [31:0] masks [0:BURST_WORDS-1];
    for (int i = 0; i < 32; i++) begin
      words[i] = sync_block_word(i);
      expected[i] = sync_block_read(i);
      masks[i] = sync_block_mask(i);
    end
    spi_write_burst(16'h0010, 32, words);
    expect_burst(16'h0010, 32, expected, masks, "sync burst");
    for (int i = 31; i >= 0; i--)
      spi_expect(16'h0010 + 16'(i), expected[i], masks[i], $sformatf("sync register 0x%04h", 16'h0010 + i));
  end

  // a burst that runs from unlisted addresses into the floor window
  begin
    logic [31:0] expected [0:BURST_WORDS-1];
    logic [31:0] masks [0:BURST_WORDS-1];
    for (int i = 0; i < 8; i++) begin
      expected[i] = i < 2 ? 32'h0 : (i == 7 ? 32'hA500_0000 : 32'h4000_0000);
      masks[i] = i < 2 ? 32'hFFFF_FFFF : 32'hFF00_0000;
    end
    expect_burst(16'h00FE, 8, expected, masks, "burst into the floor window");
  end

  // configuration returns to reset values after CONTROL[31], but for the
  // initial floor and scale, which the sweep then writes
  core_reset(0, 1'b0);
  expect_initial_floors(24'h65_4321, 8'h9C, "after the core reset");
  expect_irq(1'b0, "after the core reset");
  expect_defaults("after the core reset");
  spi_expect(16'h0105, 32'h9C00_0000, 32'hFF00_0000, "scale of floor word 5 after the core reset");

  // window count against the ADC period count
  wait_period(3 * 256 + 16);
  first_period = adc_period;
  spi_read(16'h000B, data, status);
  last_period = adc_period;
  if (status !== STATUS_READY || data[15:0] + 1 < first_period / 256 || data[15:0] > last_period / 256 + 1)
    fail($sformatf("WINDOW reads %0d between ADC periods %0d and %0d", data[15:0], first_period, last_period));

  // rst_n restores the initial floor and scale
  chip_reset();
  expect_initial_floors(24'h02_0000, 8'h40, "after rst_n");
endtask

// A divider phase is counted in core cycles from the adc_clk rise at the pad,
// which follows the edge on which div becomes 0.
task automatic wait_divider_phase(input int phase);
  @(posedge adc_clk);
  repeat (phase) @(posedge clk_core);
  #(period_ns * 0.3);
endtask

typedef struct {
  int phase;
  real width_ns;
} reset_pulse;

reset_pulse short_pulses[$] = '{'{2, 15.0}, '{1, 0.5}, '{3, 7.0}, '{4, 31.0}, '{2, 3.0}, '{4, 22.0}, '{1, 29.0}};

task automatic pulse_reset(input int phase, input real width_ns);
  wait_divider_phase(phase);
  rst_n = 1'b0;
  forget_frames();
  forget_host();
  #(width_ns);
  rst_n = 1'b1;
endtask

// adc_clk high phases on the pad
// While the watch is on, every high phase must last 8 core cycles, also
// the one in which a core reset through CONTROL[31] begins. Only rst_n
// may cut one short.
bit high_watch = 1'b0;
int high_phases = 0;
int reset_offset = -1;
real high_start = -1.0;
real previous_rise = -1.0;
real longest_gap = 0.0;

always @(posedge adc_clk) begin
  if (high_watch && previous_rise >= 0.0 && $realtime - previous_rise > longest_gap)
    longest_gap = $realtime - previous_rise;
  previous_rise = $realtime;
  high_start = $realtime;
end

always @(negedge adc_clk) begin
  if (high_watch && rst_n && !test_mode && high_start >= 0.0) begin
    high_phases++;
    if ($realtime - high_start < 8.0 * period_ns - 0.01 || $realtime - high_start > 8.0 * period_ns + 0.01)
      fail($sformatf("adc_clk high for %0.3f ns (%0.1f core cycles) with CONTROL[31] written at offset %0d, expected 8",
                     $realtime - high_start, ($realtime - high_start) / period_ns, reset_offset));
  end
  high_start = -1.0;
end

// The transfer takes a fixed time, so its starts at 16 successive core
// cycles of the adc_clk period bring the request into the core at every
// divider phase. The gap between the last rise before the reset and the
// first after it shows where each reset began.
task automatic run_reset_phases();
  high_phases = 0;
  wait_divider_phase(0);
  high_watch = 1'b1;
  for (int offset = 0; offset < 16; offset++) begin
    reset_offset = offset;
    longest_gap = 0.0;
    wait_divider_phase(offset);
    core_reset(0, 1'b0);
    wait_divider_phase(0);
    $display("core reset at offset %0d: adc_clk rises %0.1f core cycles apart across it", offset, longest_gap / period_ns);
  end
  high_watch = 1'b0;
  reset_offset = -1;
  if (high_phases < 16 * 20)
    fail($sformatf("only %0d adc_clk high phases measured around the core resets", high_phases));
endtask

// Reset tests in mid-traffic, then the reset_data case with an access right
// behind its core reset.
task automatic run_resets();
  logic [63:0] unused;
  logic [31:0] data;
  logic [3:0] captured;

  set_watchdog(1.5e6);
  chip_reset();
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after reset");

  // transfers cut by spi_cs_n in the command, address and data word
  spi_cut({SPI_WRITE, 16'h0003, 32'h0000_0020}, 56, 5);
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after a cut command");
  spi_cut({SPI_WRITE, 16'h0003, 32'h0000_0020}, 56, 13);
  spi_expect(16'h0003, 32'd128, 32'h0000_00FF, "FRAME_LEN after a cut address");
  spi_cut({SPI_WRITE, 16'h0003, 32'h0000_0020}, 56, 24 + 20);
  spi_expect(16'h0003, 32'd128, 32'h0000_00FF, "FRAME_LEN after a cut data word");
  spi_cut({SPI_READ, 16'h0000, 8'h0, 32'h0}, 64, 24 + 8 + 12);
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after a cut read");

  // the complete word of a cut burst is kept, the rest is not
  spi_select();
  spi_shift({SPI_WRITE, 16'h0003, 32'h0000_0021}, 56, unused);
  spi_shift(64'h0000_0000_0000_0266, 10, unused);
  spi_deselect();
  spi_expect(16'h0003, 32'h21, 32'h0000_00FF, "FRAME_LEN after a cut burst");
  spi_expect(16'h0004, 32'd16, 32'h0000_00FF, "HOP_PERIOD after a cut burst");

  // full transfer
  spi_write(16'h0003, 32'h30);
  spi_expect(16'h0003, 32'h30, 32'h0000_00FF, "FRAME_LEN after a full write");

  // core reset through CONTROL[31], read at once behind it
  for (int gap = 0; gap < 8; gap += 2) begin
    spi_write(16'h0003, 32'h40 + gap);
    core_reset(0, 1'b1, gap);
    spi_expect(16'h0003, 32'd128, 32'h0000_00FF, "FRAME_LEN after the core reset");
  end

  // short rst_n pulses early in the adc_clk high phase
  foreach (short_pulses[i]) begin
    spi_write(16'h0003, 32'h50 + i);
    pulse_reset(short_pulses[i].phase, short_pulses[i].width_ns);
    spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, $sformatf("ID after a %0.1f ns rst_n pulse", short_pulses[i].width_ns));
    spi_expect(16'h0003, 32'd128, 32'h0000_00FF, $sformatf("FRAME_LEN after a %0.1f ns rst_n pulse", short_pulses[i].width_ns));
  end

  // CONTROL[31] at every divider phase
  run_reset_phases();
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after the core resets at every divider phase");

  // write cut by rst_n
  spi_select();
  spi_shift({SPI_WRITE, 16'h0003}, 24, unused);
  spi_shift(64'h0000, 16, unused);
  cut_by_reset();
  spi_deselect();
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after a write cut by rst_n");
  spi_expect(16'h0003, 32'd128, 32'h0000_00FF, "FRAME_LEN after a write cut by rst_n");

  // the rest of a cut transfer must not complete the write
  spi_select();
  spi_shift({SPI_WRITE, 16'h0003}, 24, unused);
  cut_by_reset();
  spi_shift(64'h0000_0000_0000_0050, 32, unused);
  spi_deselect();
  spi_expect(16'h0003, 32'd128, 32'h0000_00FF, "FRAME_LEN after the tail of a cut write");

  // read cut by rst_n
  spi_select();
  spi_shift({SPI_READ, 16'h0000}, 24, unused);
  spi_shift('0, 20, unused);
  cut_by_reset();
  spi_deselect();
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after a read cut by rst_n");

  // TAP reset in Shift-IR and in Shift-DR, then by test_mode
  test_mode = 1'b1;
  adc_checks = 1'b0;
  #100.0;
  tap_reset();
  tap_move(8'b0011, 4);
  tap_move(8'b00, 2);
  tap_move(8'b11111, 5);
  tap_move(8'b0, 1);
  tap_shift_dr('0, 32, data);
  if (data !== TAP_IDCODE)
    fail($sformatf("TAP reset in Shift-IR left data register 0x%08h, expected IDCODE", data));

  tap_shift_ir(IR_BYPASS, captured);
  tap_move(8'b001, 3);
  tap_move(8'b000, 3);
  tap_move(8'b11111, 5);
  tap_move(8'b0, 1);
  tap_shift_dr('0, 32, data);
  if (data !== TAP_IDCODE)
    fail($sformatf("TAP reset in Shift-DR left data register 0x%08h, expected IDCODE", data));

  tap_shift_ir(IR_BYPASS, captured);
  spi_cs_n = 1'b1;
  test_mode = 1'b0;
  #200.0;
  test_mode = 1'b1;
  #100.0;
  tap_move(8'b0, 1);
  tap_shift_dr('0, 32, data);
  if (data !== TAP_IDCODE)
    fail($sformatf("TAP reset by test_mode left data register 0x%08h, expected IDCODE", data));
  spi_cs_n = 1'b1;
  test_mode = 1'b0;
  #100.0;

  // mid-traffic core reset of the case, with the channel order checked after it
  run_case(case_name, 1'b1);
endtask

// The pulse begins in a high phase of adc_clk. Eight cycles of rst_n and the
// synchronizer already hold adc_clk low for 11, so a start in the low phase
// would trip the bench's 12-cycle stopped-clock check.
task automatic cut_by_reset();
  wait_divider_phase(3);
  rst_n = 1'b0;
  forget_frames();
  forget_host();
  wait_cycles(8);
  rst_n = 1'b1;
endtask

// Memory BIST through the TAP in test mode
task automatic run_bist();
  logic [31:0] data;
  logic [3:0] captured;
  logic [11:0] bist_status;
  int polls;

  set_watchdog(1.0e6);
  test_mode = 1'b1;
  scan_en = 1'b0;
  chip_reset();
  tap_reset();

  // identification and bypass
  tap_shift_dr('0, 32, data);
  if (data !== TAP_IDCODE)
    fail($sformatf("IDCODE after TAP reset is 0x%08h", data));
  tap_shift_ir(IR_IDCODE, captured);
  if (captured !== 4'b0001)
    fail($sformatf("instruction register captured %b, expected 0001", captured));
  tap_shift_dr('0, 32, data);
  if (data !== TAP_IDCODE)
    fail($sformatf("IDCODE is 0x%08h", data));
  tap_shift_ir(IR_BYPASS, captured);
  tap_shift_dr(32'hB2, 8, data);
  if (data[7:0] !== 8'h64)
    fail($sformatf("BYPASS returned 0x%02h for 0xB2, expected 0x64", data[7:0]));
  tap_shift_ir(4'b0101, captured);
  tap_shift_dr(32'h4D, 8, data);
  if (data[7:0] !== 8'h9A)
    fail($sformatf("unused instruction 0101 returned 0x%02h for 0x4D, expected bypass", data[7:0]));

  // a run stopped by a TAP reset
  tap_shift_ir(IR_BIST_CTRL, captured);
  tap_shift_dr(32'h1, 1, data);
  tap_shift_ir(IR_BIST_STATUS, captured);
  tap_shift_dr('0, 12, data);
  if (data[0] !== 1'b0)
    fail("BIST done right after its start");
  tap_reset();

  // a full run
  tap_shift_ir(IR_BIST_CTRL, captured);
  tap_shift_dr(32'h1, 1, data);
  tap_shift_ir(IR_BIST_STATUS, captured);
  polls = 0;
  do begin
    tap_shift_dr('0, 12, data);
    bist_status = data[11:0];
    polls++;
  end while (bist_status[0] !== 1'b1 && polls < BIST_POLLS);
  if (bist_status[0] !== 1'b1)
    fail($sformatf("BIST not done after %0d polls (status 0x%03h)", polls, bist_status));
  else if (bist_status !== 12'h003)
    fail($sformatf("BIST status 0x%03h, expected done and pass with no fail flag", bist_status));
  tap_shift_dr('0, 12, data);
  if (data[11:0] !== 12'h003)
    fail($sformatf("BIST status 0x%03h on a second capture", data[11:0]));
  $display("BIST done after %0d polls, status 0x%03h", polls, bist_status);

  // back to the function
  tap_shift_ir(IR_BIST_CTRL, captured);
  tap_shift_dr(32'h0, 1, data);
  tap_reset();
  spi_cs_n = 1'b1;
  test_mode = 1'b0;
  chip_reset();
  wait_cycles(300);
  spi_expect(16'h0000, CHIP_ID, 32'hFFFF_FFFF, "ID after BIST");
  spi_expect(16'h0001, 32'h4, 32'h7, "STATUS after BIST and reset");
endtask
