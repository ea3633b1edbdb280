// SPI master and TAP driver on the east pins, included in uplink_tb

localparam real SPI_HALF_NS = 25.0;
localparam real SPI_SETUP_NS = 5.0;
localparam logic [7:0] SPI_WRITE = 8'h02;
localparam logic [7:0] SPI_READ = 8'h03;
localparam logic [7:0] STATUS_READY = 8'h80;
localparam int BURST_WORDS = 64;

// One SCLK period in mode 0. MOSI (or TMS and TDI) moves 5 ns after the
// falling edge and MISO is sampled just before the rising edge.
task automatic serial_clock(input logic out_bit, output logic in_bit);
  spi_mosi = out_bit;
  #(SPI_HALF_NS - SPI_SETUP_NS);
  in_bit = spi_miso;
  spi_sclk = 1'b1;
  #(SPI_HALF_NS);
  spi_sclk = 1'b0;
  #(SPI_SETUP_NS);
endtask

task automatic spi_select();
  spi_sclk = 1'b0;
  spi_cs_n = 1'b0;
  #(SPI_HALF_NS);
endtask

task automatic spi_deselect();
  #(SPI_HALF_NS - SPI_SETUP_NS);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(3 * SPI_HALF_NS);
endtask

// shift count bits of value, MSB first
task automatic spi_shift(input logic [63:0] value, input int count, output logic [63:0] received);
  logic in_bit;
  received = '0;
  for (int i = count - 1; i >= 0; i--) begin
    serial_clock(value[i], in_bit);
    received[i] = in_bit;
  end
endtask

task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
  logic [63:0] unused;
  note_write_start(address, 1);
  spi_select();
  spi_shift({SPI_WRITE, address, data}, 56, unused);
  spi_deselect();
  note_write(address, data);
endtask

// count words from address in one transfer, the address incrementing after each
task automatic spi_read_burst(input logic [15:0] address, input int count,
                              output logic [31:0] words [0:BURST_WORDS-1], output logic [7:0] status);
  logic [63:0] received;
  spi_select();
  spi_shift({SPI_READ, address}, 24, received);
  miso_sampling = 1'b1;
  spi_shift('0, 8, received);
  status = received[7:0];
  for (int i = 0; i < count; i++) begin
    spi_shift('0, 32, received);
    words[i] = received[31:0];
    if ($isunknown(words[i]))
      fail($sformatf("SPI read of 0x%04h returned unknown bits in word %0d (%h)", address, i, words[i]));
  end
  miso_sampling = 1'b0;
  spi_deselect();
  if ($isunknown(status))
    fail($sformatf("SPI read of 0x%04h returned an unknown status byte (%b)", address, status));
  else if (status === STATUS_READY)
    for (int i = 0; i < count; i++)
      note_read(address + 16'(i), words[i]);
endtask

task automatic spi_read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
  logic [31:0] words [0:BURST_WORDS-1];
  spi_read_burst(address, 1, words, status);
  data = words[0];
endtask

task automatic spi_write_burst(input logic [15:0] address, input int count,
                               input logic [31:0] words [0:BURST_WORDS-1]);
  logic [63:0] unused;
  note_write_start(address, count);
  spi_select();
  spi_shift({SPI_WRITE, address}, 24, unused);
  for (int i = 0; i < count; i++)
    spi_shift({32'h0, words[i]}, 32, unused);
  spi_deselect();
  for (int i = 0; i < count; i++)
    note_write(address + 16'(i), words[i]);
endtask

// read and compare on the bits of mask, with the core expected ready
task automatic spi_expect(input logic [15:0] address, input logic [31:0] expected,
                          input logic [31:0] mask, input string label);
  logic [31:0] data;
  logic [7:0] status;
  spi_read(address, data, status);
  if (status !== STATUS_READY)
    fail($sformatf("%s: read of 0x%04h gave status 0x%02h, expected 0x80", label, address, status));
  else if ((data & mask) !== (expected & mask))
    fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                   label, address, data, expected, mask));
endtask

// The first bit_count bits of a transfer width bits long, then spi_cs_n rises
task automatic spi_cut(input logic [63:0] value, input int width, input int bit_count);
  logic in_bit;
  spi_select();
  for (int i = width - 1; i >= width - bit_count; i--)
    serial_clock(value[i], in_bit);
  spi_deselect();
endtask

// TAP steps, with TCK on spi_sclk, TMS on spi_cs_n, TDI on spi_mosi and TDO on spi_miso
task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
  spi_cs_n = tms;
  serial_clock(tdi, tdo);
endtask

task automatic tap_reset();
  logic unused;
  repeat (5) tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_move(input logic [7:0] tms_bits, input int count);
  logic unused;
  for (int i = 0; i < count; i++)
    tap_step(tms_bits[i], 1'b0, unused);
endtask

// From Run-Test/Idle back to Run-Test/Idle, LSB first
task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
  logic out_bit;
  tap_move(8'b0011, 4);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, instruction[i], out_bit);
    captured[i] = out_bit;
  end
  tap_move(8'b01, 2);
  if ($isunknown(captured))
    fail($sformatf("TDO unknown in Shift-IR (%b)", captured));
endtask

task automatic tap_shift_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
  logic out_bit;
  data_out = '0;
  tap_move(8'b001, 3);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], out_bit);
    data_out[i] = out_bit;
  end
  tap_move(8'b01, 2);
  if ($isunknown(data_out))
    fail($sformatf("TDO unknown in Shift-DR (%h)", data_out));
endtask
