// Configuration packet decoder. It reads stream 0's valid words in gap
// crossings, one cycle after the pins, checks each header word and the
// acceptance window, and collects a calibration word's three data words in the
// write buffer that drives every bank's write data. Until the first swap it
// also keeps the written bits that an arm needs.

module tsc_packet_decoder #(
  parameter int ERROR_DELAY = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [95:0]  word,
  input  logic         gap,
  input  logic         window,
  input  logic         window_close,
  input  logic         copy_busy,
  input  logic         calibrated,
  output logic         write,
  output logic [7:0]   write_banks,
  output logic [4:0]   write_index,
  output logic [255:0] write_data,
  output logic         settings_write,
  output logic         arm,
  output logic         packet_error
);

  localparam logic [7:0] START_CODE = 8'hA5;
  localparam logic [3:0] TYPE_WORD = 4'd1;
  localparam logic [3:0] TYPE_SETTINGS = 4'd2;
  localparam logic [3:0] TYPE_ARM = 4'd3;
  localparam logic [4:0] WORDS = 5'd28;

  logic [1:0]      words_left;
  logic [1:0]      words_due;
  logic            keep;
  logic            word_in;
  logic            header;
  logic            data_word;
  logic            last_word;
  logic            code_ok;
  logic            word_header;
  logic            settings_header;
  logic            arm_header;
  logic            malformed;
  logic            accepted;
  logic            open_dropped;
  logic            all_written;
  logic            error;
  logic [7:0][27:0] written;
  logic [7:0][27:0] written_now;
  logic [2:0]      write_bank;
  logic [7:0]      bank_select;
  logic [27:0]     word_select;
  logic            settings_written;
  logic            low_clk;
  logic            middle_clk;
  logic            high_clk;
  logic            written_clk;
  logic [95:0]     data_low;
  logic [95:0]     data_middle;
  logic [63:0]     data_high;

  logic [ERROR_DELAY-1:0] error_line;

  // Word position. The window's close abandons an unfinished packet, and the
  // word of that cycle is read as a header.
  assign word_in = valid & gap;
  assign words_due = window_close ? 2'd0 : words_left;
  assign header = word_in & (words_due == 2'd0);
  assign data_word = word_in & (words_due != 2'd0);
  assign last_word = data_word & (words_due == 2'd1);
  assign open_dropped = window_close & (words_left != 2'd0);

  // Header check
  assign code_ok = word[95:88] == START_CODE;
  assign word_header = header & code_ok & (word[87:84] == TYPE_WORD) & (word[4:0] < WORDS);
  assign settings_header = header & code_ok & (word[87:84] == TYPE_SETTINGS);
  assign arm_header = header & code_ok & (word[87:84] == TYPE_ARM);
  assign malformed = header & ~(word_header | settings_header | arm_header);

  // Acceptance
  assign accepted = window & ~copy_busy;
  assign all_written = (&written) & settings_written;
  assign write = last_word & keep;
  assign settings_write = settings_header & accepted;
  assign arm = arm_header & accepted & (calibrated | all_written);

  always_ff @(posedge clk) begin
    if (reset)
      words_left <= 2'd0;
    else if (word_header)
      words_left <= 2'd3;
    else if (data_word)
      words_left <= words_due - 2'd1;
    else
      words_left <= words_due;
  end

  always_ff @(posedge clk) begin
    if (word_header) begin
      keep <= accepted;
      write_bank <= word[10:8];
      write_index <= word[4:0];
    end
  end

  // The bank's write enable is decoded here and gated by write, so that an
  // unset target before the first packet never reaches a bank as unknown.
  assign bank_select = 8'd1 << write_bank;
  assign word_select = 28'd1 << write_index;
  assign write_banks = {8{write}} & bank_select;

  // Write buffer, loaded a third at a time
  tsc_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (data_word & (words_due == 2'd3)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  tsc_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (data_word & (words_due == 2'd2)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  tsc_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (last_word),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    data_low <= word;
  end

  always_ff @(posedge middle_clk) begin
    data_middle <= word;
  end

  always_ff @(posedge high_clk) begin
    data_high <= word[63:0];
  end

  assign write_data = {data_high, data_middle, data_low};

  // Written bits, kept from reset until the first swap
  for (genvar bank = 0; bank < 8; bank++) begin : g_written
    assign written_now[bank] = {28{write_banks[bank]}} & word_select;
  end

  tsc_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (~calibrated & (write | settings_write)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (reset) begin
      written <= '0;
      settings_written <= 1'b0;
    end else begin
      written <= written | written_now;
      settings_written <= settings_written | settings_write;
    end
  end

  // Packet errors, delayed like the phase errors
  assign error = malformed | settings_header & ~accepted | arm_header & ~arm | last_word & ~keep | open_dropped;

  always_ff @(posedge clk) begin
    error_line <= reset ? '0 : {error_line[ERROR_DELAY-2:0], error};
  end

  assign packet_error = error_line[ERROR_DELAY-1];

endmodule
