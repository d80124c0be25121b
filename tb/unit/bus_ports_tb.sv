// Bus ports unit testbench

`timescale 1ns / 1ps

module bus_ports_tb;
  import rotator_pkg::*;

  localparam real INPUT_PERIOD = 10.0;
  localparam real OUTPUT_PERIOD = 10.013;
  localparam real CORE_RESET_TIME = 200.0;
  localparam real PORT_RESET_TIME = 600.0;
  localparam real CHIP_RESET_TIME = 100.0;
  localparam real INPUT_RELEASE_DELAY = 80.0;
  localparam int  GRANT_LIMIT = 96;

  // Bound on ob_valid after OUTPUT_RESET, from the core edge that asserts it
  localparam real QUIET_CORE_CYCLES = 6.0;
  localparam real QUIET_OUTPUT_CYCLES = 4.5;

  // Row shapes of the sender
  localparam int ROWS_RANDOM = 0;
  localparam int ROWS_CYCLED = 1;
  localparam int ROWS_BLANK = 2;
  localparam int ROWS_BOUNDARIES = 3;

  // Pins
  logic        clk_core = 1'b0;
  logic        ib_clk = 1'b0;
  logic        ob_clk_src = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] ib_data = '0;
  logic        ib_valid = 1'b0;
  logic        ib_eor = 1'b0;
  logic        ib_credit;
  logic        ob_clk;
  logic [15:0] ob_data;
  logic        ob_valid;
  logic        ob_eoc;
  logic        ob_credit = 1'b0;

  // Soft resets, as core-domain flops
  logic        core_reset = 1'b0;
  logic        input_reset = 1'b0;
  logic        output_reset = 1'b0;

  // Clock and reset outputs
  logic        input_bus_clock;
  logic        output_bus_clock;
  logic        spi_clock;
  logic        core_chip_reset_n;
  logic        core_logic_reset_n;
  logic        core_quiet;
  logic        core_input_clear;
  logic        core_output_clear;
  logic        input_bus_reset_n;
  logic        input_port_clear;
  logic        output_bus_reset_n;
  logic        output_port_clear;
  logic        spi_chip_reset_n;
  logic        spi_frame_reset_n;

  // Core side
  logic        word_valid;
  logic        word_ready = 1'b0;
  logic [15:0] word_data;
  logic        word_record;
  logic        word_eor;
  logic        line_valid = 1'b0;
  logic        line_ready;
  logic [31:0] line_data = '0;
  logic        line_end = 1'b0;
  logic        line_single = 1'b0;

  // Sender model
  // A word's epoch counts the input resets, asserted and released, before it
  // was sent, so an odd epoch means that it was sent during a reset.
  typedef struct {
    logic [15:0] data;
    logic        eor;
    bit          after_boundary;
    int          epoch;
    realtime     sent;
  } word_t;

  word_t   sent_words[$];
  word_t   dropped_words[$];
  int      sender_credit = INPUT_FIFO_DEPTH;
  logic    sender_sync_first = 1'b0;
  logic    sender_sync_second = 1'b0;
  logic    sender_previous = 1'b0;
  int      sender_hold = 0;
  bit      sending = 1'b0;
  bit      close_rows = 1'b1;
  int      send_budget = -1;
  int      send_percent = 70;
  int      row_shape = ROWS_RANDOM;
  int      eor_percent = 10;
  bit      row_open = 1'b0;
  int      row_number = 0;
  int      row_left = 0;
  logic [14:0] word_sequence = '0;
  longint  words_sent = 0;
  longint  words_sent_in_reset = 0;

  // Reader model
  int      read_percent = 70;
  longint  words_received = 0;
  longint  words_dropped = 0;
  bit      boundary_taken = 1'b0;
  logic [15:0] boundary_column = '0;
  longint  boundary_entries = 0;
  longint  row_end_entries = 0;
  longint  blank_entries = 0;
  int      input_epoch = 0;
  realtime input_release_time = -1.0e9;

  // Line writer model
  typedef struct {
    logic [15:0] value;
    logic        end_of_column;
    int          resets;
  } beat_t;

  beat_t   written_beats[$];
  beat_t   cleared_beats[$];
  bit      writing = 1'b0;
  int      write_percent = 70;
  int      write_line = 0;
  int      write_word = 0;
  int      fixed_beats = 0;
  bit      write_accepted = 1'b0;

  // Receiver model
  bit      granting = 1'b0;
  int      grant_limit = GRANT_LIMIT;
  longint  beats_granted = 0;
  longint  beats_received = 0;
  longint  beats_dropped = 0;
  int      grant_hold = 0;
  bit      toggled_last = 1'b0;
  bit      toggled_before = 1'b0;
  longint  credit_errors = 0;
  int      expected_line = 0;
  int      expected_beat = 0;
  bit      output_resync = 1'b1;
  bit      output_reset_seen = 1'b0;
  realtime output_release_time = -1.0e9;
  longint  lines_received = 0;

  // Output reset tracking
  int      output_resets = 0;
  realtime output_reset_edge = -1.0e9;
  realtime output_quiet_edge = -1.0;
  realtime quiet_last = 0.0;
  realtime quiet_worst = 0.0;
  int      quiet_count = 0;
  longint  reset_toggles = 0;
  longint  beats_after_release = 0;

  // Measurement
  longint  output_cycle = 0;
  longint  first_beat_cycle = -1;
  longint  last_beat_cycle = -1;
  longint  busy_cycles = 0;
  longint  core_cycle = 0;

  int      errors = 0;
  real     core_period;

  // Run the core clock at the period that the runner gives
  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("ERROR no core period given by +core_period_ns");
      $finish;
    end else begin
      $display("ports: clk_core at %0.3f ns", core_period);
      forever #(core_period / 2) clk_core = !clk_core;
    end
  end

  always #(INPUT_PERIOD / 2) ib_clk = !ib_clk;
  initial begin
    #3.3;
    forever #(OUTPUT_PERIOD / 2) ob_clk_src = !ob_clk_src;
  end

  clock_reset u_clock_reset (
    .core_clock(clk_core),
    .input_bus_clock_pad(ib_clk),
    .output_bus_clock_pad(ob_clk_src),
    .spi_clock_pad(1'b0),
    .chip_reset_n(rst_n),
    .spi_select_n(1'b1),
    .test_mode(1'b0),
    .core_reset(core_reset),
    .input_reset(input_reset),
    .output_reset(output_reset),
    .input_bus_clock(input_bus_clock),
    .output_bus_clock(output_bus_clock),
    .spi_clock(spi_clock),
    .core_chip_reset_n(core_chip_reset_n),
    .core_logic_reset_n(core_logic_reset_n),
    .core_quiet(core_quiet),
    .core_input_clear(core_input_clear),
    .core_output_clear(core_output_clear),
    .input_bus_reset_n(input_bus_reset_n),
    .input_port_clear(input_port_clear),
    .output_bus_reset_n(output_bus_reset_n),
    .output_port_clear(output_port_clear),
    .spi_chip_reset_n(spi_chip_reset_n),
    .spi_frame_reset_n(spi_frame_reset_n)
  );

  input_port u_input_port (
    .scan_en(scan_en),
    .bus_clock(input_bus_clock),
    .bus_reset_n(input_bus_reset_n),
    .bus_clear(input_port_clear),
    .bus_data(ib_data),
    .bus_valid(ib_valid),
    .bus_end_of_row(ib_eor),
    .bus_credit(ib_credit),
    .core_clock(clk_core),
    .core_reset_n(core_chip_reset_n),
    .core_clear(core_input_clear),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_record(word_record),
    .word_eor(word_eor)
  );

  output_port u_output_port (
    .scan_en(scan_en),
    .core_clock(clk_core),
    .core_reset_n(core_chip_reset_n),
    .core_clear(core_output_clear),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_end(line_end),
    .line_single(line_single),
    .bus_clock(output_bus_clock),
    .bus_reset_n(output_bus_reset_n),
    .bus_clear(output_port_clear),
    .bus_credit(ob_credit),
    .bus_data(ob_data),
    .bus_valid(ob_valid),
    .bus_end_of_column(ob_eoc)
  );

  // Forward the bus clock inverted, as the chip does
  assign ob_clk = ~output_bus_clock;

  // Beats in a line, one to 64
  function automatic int line_beats(input int line);
    if (fixed_beats != 0) begin
      return fixed_beats;
    end
    return 1 + ((line % 256) * 37 + (line % 256) / 3) % 64;
  endfunction

  function automatic logic [15:0] beat_value(input int line, input int beat);
    return {line[7:0], beat[7:0]};
  endfunction

  function automatic real quiet_bound();
    return QUIET_CORE_CYCLES * core_period + QUIET_OUTPUT_CYCLES * OUTPUT_PERIOD;
  endfunction

  // Tell whether a word may be missing from what the core reads
  // Words sent before or during an input reset are dropped, and so may be those
  // sent soon after its release.
  function automatic bit word_droppable(input word_t word);
    return word.epoch != input_epoch || word.sent < input_release_time + INPUT_RELEASE_DELAY;
  endfunction

  // Count the words whose credit the chip must still hold
  // A boundary is held until the next word arrives and then takes an entry, as
  // does an end of row after an end of row. An end of row after a boundary
  // shares the boundary's entry, so its credit may come back at once.
  function automatic int words_held();
    int count;
    count = 0;
    if (input_epoch % 2 == 0) begin
      foreach (sent_words[i]) begin
        if (!word_droppable(sent_words[i]) && !(sent_words[i].eor && sent_words[i].after_boundary)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit word_matches(input word_t word, input bit boundary, input logic [15:0] column);
    return boundary ? !word.eor && word.data === column : word.eor;
  endfunction

  function automatic string word_name(input word_t word);
    return word.eor ? "end of row" : $sformatf("boundary %h", word.data);
  endfunction

  // Choose the next word of the row
  function automatic bit next_end_of_row();
    case (row_shape)
      ROWS_BLANK: return 1'b1;
      ROWS_BOUNDARIES: return 1'b0;
      ROWS_CYCLED: return row_left == 0;
      default: return $urandom_range(99) < eor_percent;
    endcase
  endfunction

  // Drive one word and keep it for the reader
  function automatic void send_word(input bit eor);
    word_t word;
    word.eor = eor;
    word.data = eor ? 16'hFFFF : {1'b0, word_sequence};
    word.after_boundary = row_open;
    word.epoch = input_epoch;
    word.sent = $realtime;
    word_sequence++;
    sent_words.push_back(word);
    ib_valid = 1'b1;
    ib_eor = word.eor;
    ib_data = word.data;
    sender_credit--;
    words_sent++;
    if (input_reset) begin
      words_sent_in_reset++;
    end
    if (send_budget > 0) begin
      send_budget--;
    end
    row_open = !eor;
    if (eor) begin
      row_number++;
      row_left = row_number % 5;
    end else if (row_left > 0) begin
      row_left--;
    end
  endfunction

  // Send words within the credit held, driven at the falling edge
  // After rst_n the first word is driven at the third falling edge of ib_clk,
  // so that it is sampled at the fourth rising edge, the first that the
  // specification allows. When sending stops, an open row is ended unless
  // close_rows is 0.
  always @(negedge ib_clk or negedge rst_n) begin
    if (!rst_n) begin
      sender_credit = INPUT_FIFO_DEPTH;
      sender_sync_first = 1'b0;
      sender_sync_second = 1'b0;
      sender_previous = 1'b0;
      sender_hold = 2;
      row_open = 1'b0;
      row_left = 0;
      ib_valid = 1'b0;
    end else begin
      if (sender_sync_second != sender_previous) begin
        sender_credit += CREDIT_WORDS;
      end
      sender_previous = sender_sync_second;
      sender_sync_second = sender_sync_first;
      sender_sync_first = ib_credit;
      if (sender_hold > 0) begin
        sender_hold--;
        ib_valid = 1'b0;
      end else if ((sending || close_rows && row_open) && send_budget != 0 && sender_credit > 0
                   && $urandom_range(99) < send_percent) begin
        send_word(!sending || next_end_of_row());
      end else begin
        ib_valid = 1'b0;
        ib_data = 16'(word_sequence * 16'h9E37);
      end
      if (sender_credit > INPUT_FIFO_DEPTH) begin
        $display("ERROR %t sender holds %0d credits, more than the FIFO depth", $realtime, sender_credit);
        errors++;
      end
      if (sender_credit + words_held() > INPUT_FIFO_DEPTH) begin
        $display("ERROR %t input credit returned early: sender holds %0d words of credit while %0d words wait for the core",
                 $realtime, sender_credit, words_held());
        errors++;
      end
    end
  end

  // Name the fault behind an input word that the core should not have read
  function automatic void report_unexpected(input bit boundary, input logic [15:0] column, input bit second);
    string read_name;
    read_name = boundary ? $sformatf("boundary %h", column) : "end of row";
    if (boundary) begin
      for (int i = dropped_words.size() - 1; i >= 0; i--) begin
        if (word_matches(dropped_words[i], boundary, column)) begin
          $display("ERROR %t input word %s sent %s input reset %0d read after it", $realtime, read_name,
                   dropped_words[i].epoch % 2 == 0 ? "before" : "during", dropped_words[i].epoch / 2 + 1);
          errors++;
          return;
        end
      end
    end
    if (second) begin
      $display("ERROR %t input entry ends the row of boundary %h, but the next word sent is %s", $realtime,
               column, sent_words.size() > 0 ? word_name(sent_words[0]) : "none");
    end else if (sent_words.size() == 0) begin
      $display("ERROR %t input %s was never sent", $realtime, read_name);
    end else begin
      $display("ERROR %t input entry carries %s, expected %s", $realtime, read_name, word_name(sent_words[0]));
    end
    errors++;

    // Resume after the word read, if it was sent later
    if (!second) begin
      for (int i = 1; i < sent_words.size(); i++) begin
        if (word_matches(sent_words[i], boundary, column)) begin
          repeat (i + 1) void'(sent_words.pop_front());
          break;
        end
      end
    end
  endfunction

  // Take one word of the entry that the core reads
  // The second word of a boundary that ends its row must be the next word sent.
  function automatic void take_word(input bit boundary, input logic [15:0] column, input bit second);
    word_t word;
    bit    found;
    found = 1'b0;
    while (sent_words.size() > 0) begin
      if (sent_words[0].epoch == input_epoch && word_matches(sent_words[0], boundary, column)) begin
        found = 1'b1;
        break;
      end else if (!second && word_droppable(sent_words[0])) begin
        dropped_words.push_back(sent_words.pop_front());
        if (dropped_words.size() > 256) begin
          void'(dropped_words.pop_front());
        end
        words_dropped++;
        boundary_taken = 1'b0;
      end else begin
        break;
      end
    end
    if (!found) begin
      report_unexpected(boundary, column, second);
      boundary_taken = 1'b0;
      return;
    end
    word = sent_words.pop_front();
    words_received++;
    if (!boundary && !second && boundary_taken) begin
      $display("ERROR %t end of row after boundary %h read as an entry of its own", $realtime, boundary_column);
      errors++;
    end
    boundary_taken = boundary;
    boundary_column = column;
  endfunction

  // Read entries on the core side
  // An entry carries a boundary, a bare end of row, or a boundary and the end
  // of row that followed it.
  always @(negedge clk_core) begin
    core_cycle++;
    word_ready = $urandom_range(99) < read_percent;
    if (word_ready && word_valid) begin
      if (!word_record && !word_eor) begin
        $display("ERROR %t input entry %h carries neither a boundary nor an end of row", $realtime, word_data);
        errors++;
      end
      if (word_record) begin
        take_word(1'b1, word_data, 1'b0);
      end
      if (word_eor) begin
        take_word(1'b0, word_data, word_record);
      end
      if (word_record && word_eor) begin
        row_end_entries++;
      end else if (word_record) begin
        boundary_entries++;
      end else begin
        blank_entries++;
      end
    end
  end

  // Keep each line word that the port accepts
  // Words written while the port's core side is cleared are discarded, and
  // words written during a chip reset are lost with the FIFO.
  function automatic void keep_line_word();
    beat_t beat;
    int    count;
    count = line_single ? 1 : 2;
    for (int i = 0; i < count; i++) begin
      beat.value = line_data[16 * i +: 16];
      beat.end_of_column = line_end && i == count - 1;
      beat.resets = output_resets;
      if (!core_chip_reset_n) begin
        continue;
      end else if (core_output_clear) begin
        cleared_beats.push_back(beat);
        if (cleared_beats.size() > 64) begin
          void'(cleared_beats.pop_front());
        end
      end else begin
        written_beats.push_back(beat);
      end
    end
  endfunction

  // Write line words on the core side
  always @(negedge clk_core) begin
    int beats;
    if (write_accepted) begin
      beats = line_beats(write_line);
      if (2 * write_word + 2 >= beats) begin
        write_line++;
        write_word = 0;
      end else begin
        write_word++;
      end
    end
    line_valid = writing && $urandom_range(99) < write_percent;
    beats = line_beats(write_line);
    line_data = {beat_value(write_line, 2 * write_word + 1), beat_value(write_line, 2 * write_word)};
    line_end = 2 * write_word + 2 >= beats;
    line_single = line_end && beats % 2 == 1;
    if (line_single) begin
      line_data[31:16] = '0;
    end
    write_accepted = line_valid && line_ready;
    if (write_accepted) begin
      keep_line_word();
    end
  end

  // Match a beat on the bus with the beats that the core wrote
  // Beats written before an output reset may be missing, and none may come
  // later than the bound on ob_valid after that reset.
  function automatic void take_beat(input logic [15:0] value, input logic end_of_column);
    beat_t beat;
    int    index;
    index = -1;
    for (int i = 0; i < written_beats.size(); i++) begin
      if (written_beats[i].value == value) begin
        index = i;
        break;
      end else if (written_beats[i].resets == output_resets) begin
        break;
      end
    end
    if (index < 0) begin
      foreach (cleared_beats[i]) begin
        if (cleared_beats[i].value == value) begin
          index = i;
        end
      end
      if (index >= 0) begin
        $display("ERROR %t beat %h sent, but the core wrote it while the output port was cleared", $realtime, value);
      end else if (written_beats.size() > 0) begin
        $display("ERROR %t beat %h sent, but the core wrote beat %h next", $realtime, value, written_beats[0].value);
      end else begin
        $display("ERROR %t beat %h sent, but the core wrote no beat", $realtime, value);
      end
      errors++;
      return;
    end
    beats_dropped += index;
    repeat (index) void'(written_beats.pop_front());
    beat = written_beats.pop_front();
    if (beat.end_of_column !== end_of_column) begin
      $display("ERROR %t ob_eoc %b on beat %h, written as %b", $realtime, end_of_column, value, beat.end_of_column);
      errors++;
    end
    if (beat.resets < output_resets && $realtime > output_reset_edge + quiet_bound()) begin
      $display("ERROR %t beat %h written before output reset %0d sent %0.1f ns after it", $realtime, value,
               output_resets, $realtime - output_reset_edge);
      errors++;
    end
    if (beat.resets == output_resets) begin
      beats_after_release++;
    end
  endfunction

  // Receive beats and grant credit at the rising edge of ob_clk
  always @(posedge ob_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_granted = 0;
      beats_received = 0;
      grant_hold = 6;
      toggled_last = 1'b0;
      toggled_before = 1'b0;
      output_resync = 1'b1;
      written_beats.delete();
      cleared_beats.delete();
    end else begin
      int grants_in_flight;
      output_cycle++;
      if (ob_valid) begin
        int line;
        int beat;
        beats_received++;
        busy_cycles++;
        if (first_beat_cycle < 0) first_beat_cycle = output_cycle;
        last_beat_cycle = output_cycle;
        line = ob_data[15:8];
        beat = ob_data[7:0];
        if (beats_received > beats_granted) begin
          $display("ERROR %t beat sent without credit (%0d granted, %0d received)",
                   $realtime, beats_granted, beats_received);
          errors++;
        end
        if (output_reset_seen && $realtime > output_release_time + 1000.0) begin
          output_reset_seen = 1'b0;
        end
        if (output_reset_seen && (line != expected_line % 256 || beat != expected_beat)) begin
          output_resync = 1'b1;
          output_reset_seen = 1'b0;
        end
        if (output_resync) begin
          expected_line = line;
          expected_beat = beat;
          output_resync = 1'b0;
        end
        if (line != expected_line % 256 || beat != expected_beat || beat >= line_beats(line)) begin
          $display("ERROR %t beat %h, expected line %0d beat %0d", $realtime, ob_data,
                   expected_line % 256, expected_beat);
          errors++;
        end
        if (ob_eoc !== (expected_beat == line_beats(expected_line) - 1)) begin
          $display("ERROR %t ob_eoc %b on beat %0d of line %0d", $realtime, ob_eoc, expected_beat, expected_line);
          errors++;
        end
        if (expected_beat == line_beats(expected_line) - 1) begin
          expected_line++;
          expected_beat = 0;
          lines_received++;
        end else begin
          expected_beat++;
        end
        take_beat(ob_data, ob_eoc);
      end

      // Note the first edge from which ob_valid stays low in an output reset
      if (output_reset) begin
        if (ob_valid) begin
          output_quiet_edge = -1.0;
        end else if (output_quiet_edge < 0.0) begin
          output_quiet_edge = $realtime;
        end
      end

      // Check the port's credit count
      // A toggle reaches the count at the third rising edge of ob_clk_src after
      // it, through the synchronizer and the edge detector. A wrong count fails
      // at every edge, so only the first few failures are printed.
      grants_in_flight = CREDIT_WORDS * (int'(toggled_last) + int'(toggled_before));
      if (u_output_port.credit_count != beats_granted - grants_in_flight - beats_received) begin
        if (credit_errors < 10) begin
          $display("ERROR %t output port holds %0d beats of credit, expected %0d (%0d granted, %0d in flight, %0d received)",
                   $realtime, u_output_port.credit_count, beats_granted - grants_in_flight - beats_received,
                   beats_granted, grants_in_flight, beats_received);
        end
        credit_errors++;
        errors++;
      end
      toggled_before = toggled_last;
      toggled_last = 1'b0;

      if (grant_hold > 0) begin
        grant_hold--;
      end else if (granting && beats_granted - beats_received <= grant_limit - CREDIT_WORDS) begin
        ob_credit = !ob_credit;
        beats_granted += CREDIT_WORDS;
        grant_hold = 3;
        toggled_last = 1'b1;
        if (output_reset) begin
          reset_toggles++;
        end
      end
    end
  end

  // Check when ob_valid fell in the output reset now released
  function automatic void check_output_quiet();
    realtime delay;
    if (output_quiet_edge < 0.0) begin
      $display("ERROR %t ob_valid still high at the release of output reset %0d", $realtime, output_resets);
      errors++;
      return;
    end
    delay = output_quiet_edge - output_reset_edge;
    quiet_last = delay;
    quiet_count++;
    if (delay > quiet_worst) begin
      quiet_worst = delay;
    end
    if (delay > quiet_bound()) begin
      $display("ERROR %t ob_valid sampled low %0.1f ns after the core edge of output reset %0d, bound %0.1f ns",
               $realtime, delay, output_resets, quiet_bound());
      errors++;
    end
  endfunction

  // Assert a soft reset for its minimum time, from a core clock edge
  task automatic soft_reset(input int which);
    @(posedge clk_core);
    if (which == 2) begin
      output_reset_edge = $realtime;
    end
    #1;
    case (which)
      0: core_reset = 1'b1;
      1: begin
        input_reset = 1'b1;
        input_epoch++;
      end
      default: begin
        output_reset = 1'b1;
        output_resets++;
        output_quiet_edge = -1.0;
        output_reset_seen = 1'b1;
        output_release_time = 1.0e15;
      end
    endcase
    #(which == 0 ? CORE_RESET_TIME : PORT_RESET_TIME);
    @(posedge clk_core);
    #1;
    case (which)
      0: core_reset = 1'b0;
      1: begin
        input_reset = 1'b0;
        input_epoch++;
        input_release_time = $realtime;
      end
      default: begin
        output_reset = 1'b0;
        output_release_time = $realtime;
        check_output_quiet();
        beats_after_release = 0;
      end
    endcase
  endtask

  // Wait for a level of the credit line, which stays put if no beat is sent
  task automatic wait_credit_level(input logic level);
    for (int i = 0; i < 1000 && ob_credit !== level; i++) begin
      @(posedge ob_clk);
    end
  endtask

  // Wait until the sender has sent its budget of words
  task automatic wait_sent(input string where);
    for (int i = 0; i < 1000 && send_budget != 0; i++) begin
      @(negedge ib_clk);
    end
    if (send_budget != 0) begin
      $display("ERROR %s: sender stopped with %0d words to send and %0d words of credit", where,
               send_budget, sender_credit);
      errors++;
    end
  endtask

  // Drain both ports and check that the credit counts agree
  task automatic drain_and_check(input string where);
    int saved_read_percent;
    int saved_row_shape;
    int unread;
    int unsent;
    saved_read_percent = read_percent;
    sending = 1'b0;
    close_rows = 1'b1;
    send_budget = -1;
    writing = 1'b0;
    read_percent = 100;
    granting = 1'b1;
    #3000;

    // Drop what the resets discarded
    unread = 0;
    while (sent_words.size() > 0) begin
      if (word_droppable(sent_words[0])) begin
        words_dropped++;
      end else begin
        unread++;
      end
      void'(sent_words.pop_front());
    end
    if (unread != 0) begin
      $display("ERROR %s: %0d input words never read", where, unread);
      errors++;
    end
    unsent = 0;
    while (written_beats.size() > 0) begin
      if (written_beats[0].resets < output_resets) begin
        beats_dropped++;
      end else begin
        unsent++;
      end
      void'(written_beats.pop_front());
    end
    if (unsent != 0) begin
      $display("ERROR %s: %0d beats that the core wrote never sent", where, unsent);
      errors++;
    end

    if (sender_credit + u_input_port.outstanding != INPUT_FIFO_DEPTH
        || u_input_port.outstanding >= CREDIT_WORDS || u_input_port.occupancy != 0 || u_input_port.held_valid) begin
      $display("ERROR %s: sender holds %0d credits and the port %0d words after draining", where,
               sender_credit, u_input_port.outstanding);
      errors++;
    end
    if (u_output_port.credit_count != beats_granted - beats_received) begin
      $display("ERROR %s: port holds %0d beats of credit, receiver granted %0d beyond those received",
               where, u_output_port.credit_count, beats_granted - beats_received);
      errors++;
    end
    if (ob_valid || !u_output_port.entry_empty) begin
      $display("ERROR %s: output port not empty after draining", where);
      errors++;
    end

    // Send blank rows to bring back the last credits
    // Credit returns four words at a time, so up to three words can stay
    // unreturned. With the count made a multiple of four, all must return.
    if (sender_credit % CREDIT_WORDS != 0) begin
      saved_row_shape = row_shape;
      row_shape = ROWS_BLANK;
      send_budget = sender_credit % CREDIT_WORDS;
      sending = 1'b1;
      wait_sent(where);
      sending = 1'b0;
      send_budget = -1;
      row_shape = saved_row_shape;
      #1000;
    end
    if (sender_credit != INPUT_FIFO_DEPTH || sent_words.size() != 0) begin
      $display("ERROR %s: sender holds %0d of %0d words of credit after draining, %0d words unread", where,
               sender_credit, INPUT_FIFO_DEPTH, sent_words.size());
      errors++;
    end
    $display("ports: %s, %0d words sent, %0d read, %0d dropped by resets, %0d lines received, %0d beats dropped by resets, errors %0d",
             where, words_sent, words_received, words_dropped, lines_received, beats_dropped, errors);
    read_percent = saved_read_percent;
  endtask

  task automatic start_traffic();
    sending = 1'b1;
    writing = 1'b1;
    granting = 1'b1;
  endtask

  // Reset the whole chip and its bus partners
  // The output line is cut by the reset, so the receiver resynchronises and
  // the writer starts a new line.
  task automatic chip_reset();
    @(posedge clk_core);
    #1;
    rst_n = 1'b0;
    sent_words.delete();
    boundary_taken = 1'b0;
    write_word = 0;
    write_line++;
    #(CHIP_RESET_TIME);
    rst_n = 1'b1;
  endtask

  // Reset the input port with words waiting, then send the next band
  // The reader is stopped while the words are sent, so they wait in the FIFO
  // or, for a boundary sent last, in the port's hold register. Words keep
  // arriving during the reset, and the next band starts after the release.
  task automatic input_reset_with_words(input int count, input int shape, input string shape_name);
    string   where;
    longint  during_before;
    longint  band_first;
    where = $sformatf("input reset with %0d words waiting, %s", count, shape_name);
    $display("ports: %s", where);
    read_percent = 0;
    row_shape = shape;
    close_rows = 1'b0;
    send_budget = count;
    sending = 1'b1;
    wait_sent(where);
    sending = 1'b0;
    send_budget = -1;
    #300;
    $display("ports: %0d words sent, %0d entries in the FIFO, %0d held", sent_words.size(),
             u_input_port.occupancy, u_input_port.held_valid);

    during_before = words_sent_in_reset;
    row_shape = ROWS_RANDOM;
    eor_percent = 30;
    fork
      soft_reset(1);
      begin
        wait (input_reset);
        sending = 1'b1;
        wait (!input_reset);
        sending = 1'b0;
      end
    join
    if (words_sent_in_reset == during_before) begin
      $display("ERROR %s: no word arrived during the reset", where);
      errors++;
    end

    // Start the next band once the port takes words again
    #(INPUT_RELEASE_DELAY);
    row_open = 1'b0;
    row_left = 0;
    band_first = words_sent;
    read_percent = 70;
    close_rows = 1'b1;
    sending = 1'b1;
    #1500;
    drain_and_check(where);
    $display("ports: %0d words arrived during the reset, %0d words of the next band read whole",
             words_sent_in_reset - during_before, words_sent - band_first);
    eor_percent = 10;
  endtask

  // Reset the output port in mid-line, granting credit during the reset
  task automatic output_reset_in_line(input int run);
    string   where;
    longint  toggles_before;
    where = $sformatf("output reset %0d in mid-line", run);
    start_traffic();
    #(1500 + $urandom_range(1000));
    for (int i = 0; i < 1000; i++) begin
      @(posedge ob_clk);
      if (ob_valid && expected_beat > 0 && u_output_port.credit_count >= 8) begin
        break;
      end
    end
    #($urandom_range(99) / 10.0);
    toggles_before = reset_toggles;
    grant_limit = 4000;
    soft_reset(2);
    grant_limit = GRANT_LIMIT;
    $display("ports: output reset %0d: ob_valid low %0.1f ns after the core edge, %0d ob_credit toggles during the reset",
             run, quiet_last, reset_toggles - toggles_before);
    if (reset_toggles == toggles_before) begin
      $display("ERROR %s: no ob_credit toggle during the reset", where);
      errors++;
    end
    #2000;
    if (beats_after_release == 0) begin
      $display("ERROR %s: no beat written after the release was sent", where);
      errors++;
    end
    drain_and_check(where);
  endtask

  initial begin
    #20;
    rst_n = 1'b1;
    #100;

    // Random traffic on both ports
    $display("ports: random traffic");
    start_traffic();
    #20000;
    drain_and_check("random traffic");

    // Input port reset alone in mid-traffic
    $display("ports: input port reset in mid-traffic");
    start_traffic();
    #3000;
    soft_reset(1);
    #5000;
    drain_and_check("input reset");
    if (words_dropped == 0) begin
      $display("ERROR input reset dropped no words in mid-traffic");
      errors++;
    end

    // Input port reset with the reader stopped, so that the FIFO is full
    $display("ports: input port reset with a full FIFO");
    read_percent = 0;
    start_traffic();
    #2000;
    soft_reset(1);
    read_percent = 70;
    #3000;
    drain_and_check("input reset with a full FIFO");

    // Input port reset with a given number of words waiting
    input_reset_with_words(1, ROWS_BOUNDARIES, "one boundary held");
    input_reset_with_words(5, ROWS_RANDOM, "random rows");
    input_reset_with_words(17, ROWS_CYCLED, "rows of 0 to 4 boundaries");
    input_reset_with_words(31, ROWS_BOUNDARIES, "boundaries");
    input_reset_with_words(31, ROWS_BLANK, "blank rows");
    input_reset_with_words(32, ROWS_BOUNDARIES, "boundaries");
    input_reset_with_words(32, ROWS_BLANK, "blank rows");
    input_reset_with_words(32, ROWS_CYCLED, "rows of 0 to 4 boundaries");

    // Held boundaries and the end-of-row merge
    begin
      longint boundaries_before;
      longint row_ends_before;
      longint blanks_before;
      boundaries_before = boundary_entries;
      row_ends_before = row_end_entries;
      blanks_before = blank_entries;

      $display("ports: rows of 0 to 4 boundaries with gaps");
      row_shape = ROWS_CYCLED;
      send_percent = 40;
      sending = 1'b1;
      #4000;
      drain_and_check("rows of 0 to 4 boundaries with gaps");

      $display("ports: random rows back to back");
      row_shape = ROWS_RANDOM;
      eor_percent = 30;
      send_percent = 100;
      read_percent = 100;
      sending = 1'b1;
      #3000;
      drain_and_check("random rows back to back");

      // Stop after a boundary, which the port holds until the next word
      $display("ports: pauses after a boundary");
      row_shape = ROWS_CYCLED;
      send_percent = 70;
      for (int pause = 0; pause < 12; pause++) begin
        close_rows = 1'b0;
        sending = 1'b1;
        #($urandom_range(50, 300));
        for (int i = 0; i < 1000 && !row_open; i++) begin
          @(negedge ib_clk);
          #1;
        end
        sending = 1'b0;
        #400;
      end
      sending = 1'b1;
      #500;
      drain_and_check("pauses after a boundary");

      eor_percent = 10;
      row_shape = ROWS_RANDOM;
      read_percent = 70;
      $display("ports: entries read: %0d boundaries, %0d boundaries that end their row, %0d bare ends of row",
               boundary_entries - boundaries_before, row_end_entries - row_ends_before, blank_entries - blanks_before);
      if (boundary_entries == boundaries_before || row_end_entries == row_ends_before || blank_entries == blanks_before) begin
        $display("ERROR merge tests did not read every kind of entry");
        errors++;
      end
    end

    // Output port reset alone, with the credit line high and then low
    for (int level = 1; level >= 0; level--) begin
      $display("ports: output port reset in mid-traffic, ob_credit %0d", level);
      start_traffic();
      #3000;
      wait_credit_level(level[0]);
      granting = 1'b0;
      soft_reset(2);
      granting = 1'b1;
      #5000;
      drain_and_check($sformatf("output reset with ob_credit %0d", level));
    end

    // Output port reset in mid-line with credit granted during it
    $display("ports: output port reset in mid-line, with ob_credit toggles during the reset");
    for (int run = 0; run < 8; run++) begin
      output_reset_in_line(run);
    end
    $display("ports: ob_valid sampled low at most %0.1f ns after the core edge of OUTPUT_RESET in %0d resets, %0.2f core cycles or %0.2f ob_clk_src cycles, bound %0.1f ns",
             quiet_worst, quiet_count, quiet_worst / core_period, quiet_worst / OUTPUT_PERIOD, quiet_bound());

    // Core reset alone leaves both ports running
    $display("ports: core reset in mid-traffic");
    start_traffic();
    #2000;
    soft_reset(0);
    #3000;
    drain_and_check("core reset");

    // All three soft resets together
    $display("ports: all soft resets together");
    start_traffic();
    #2000;
    fork
      soft_reset(0);
      soft_reset(1);
      soft_reset(2);
    join
    #3000;
    drain_and_check("all soft resets");

    // Chip reset with the output credit line held high
    $display("ports: chip reset in mid-traffic, ob_credit high");
    start_traffic();
    #3000;
    wait_credit_level(1'b1);
    granting = 1'b0;
    chip_reset();
    granting = 1'b1;
    #5000;
    drain_and_check("chip reset");

    // Output throughput with credit always available
    $display("ports: output throughput");
    fixed_beats = 64;
    write_line = 0;
    write_word = 0;
    output_resync = 1'b1;
    grant_limit = 4000;
    write_percent = 100;
    granting = 1'b1;
    #2000;
    first_beat_cycle = -1;
    busy_cycles = 0;
    writing = 1'b1;
    #20000;
    writing = 1'b0;
    #2000;
    $display("FIGURE out_busy_pct %0d", 100 * busy_cycles / (last_beat_cycle - first_beat_cycle + 1));
    if (100 * busy_cycles < 95 * (last_beat_cycle - first_beat_cycle + 1)) begin
      $display("ERROR output port busy for %0d of %0d cycles", busy_cycles,
               last_beat_cycle - first_beat_cycle + 1);
      errors++;
    end
    grant_limit = GRANT_LIMIT;
    write_percent = 70;
    fixed_beats = 0;
    drain_and_check("output throughput");

    // Input throughput with the core always ready
    $display("ports: input throughput");
    begin
      longint words_before;
      longint cycles_before;
      read_percent = 100;
      send_percent = 100;
      sending = 1'b1;
      #1000;
      words_before = words_received;
      cycles_before = core_cycle;
      #20000;
      $display("ports: input port carried %0d words in 1000 core cycles",
               1000 * (words_received - words_before) / (core_cycle - cycles_before));
      if (words_received - words_before < (core_cycle - cycles_before) * 95 / 100) begin
        $display("ERROR input port below 95 words per 100 core cycles");
        errors++;
      end
      send_percent = 70;
      read_percent = 70;
      drain_and_check("input throughput");
    end

    // Open every clock gate with scan_en
    $display("ports: scan_en opens every clock gate");
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (8) @(negedge clk_core);
    scan_en = 1'b0;
    repeat (2) @(negedge clk_core);
    errors += clock_gate_checks::report("ports");
    if (credit_errors > 10) begin
      $display("ERROR %0d output credit count failures in all", credit_errors);
    end

    if (errors == 0) begin
      $display("PASS bus_ports_tb");
    end else begin
      $display("FAIL bus_ports_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
