// The input stage takes the pixel stream through one register at the west pins, pairs its beats into 32-bit words
// and writes each frame line into lb0 and lb1 in turn. For each buffer it shows the extractor the line's number, its
// frame flag, the words written so far, the end and error of the line, whether it holds more than 512 runs, and for
// each group of 16 words whether the group is uniform and its value. A line that ends early stops short and the
// extractor fills it with background, and a line that runs past beat 1,024 ends there while the rest of the source
// line is dropped.
module bw_input (
  input  logic             clk,
  input  logic             resetn,
  input  logic             pin_resetn,
  input  logic             counter_resetn,
  input  logic             clear_toggle,

  // pixel stream
  input  logic [15:0]      pix_tdata,
  input  logic             pix_tvalid,
  output logic             pix_tready,
  input  logic             pix_tlast,
  input  logic             pix_tuser,

  // BIST hand-over
  input  logic             bist_request,
  output logic             quiet,

  // line buffer writes
  output logic             write_valid,
  output logic             write_buffer,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data,

  // line state per buffer
  input  logic [1:0]       line_taken,
  output logic [1:0]       line_toggle,
  output logic [1:0][15:0] line_number,
  output logic [1:0]       line_frame,
  output logic [1:0][9:0]  line_words,
  output logic [1:0]       line_ended,
  output logic [1:0]       line_error,
  output logic [1:0]       line_crowded,
  output logic [1:0][31:0] group_uniform,
  output logic [1:0][31:0] group_value,

  // status
  output logic             frame_active,
  output logic [31:0]      frame_errors
);

  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_last;
  logic        beat_user;

  logic        source_open;
  logic        line_open;
  logic        line_closes;
  logic        new_line;
  logic [1:0]  waiting_lines;
  logic        lines_full;
  logic        stop;

  logic        storing;
  logic [9:0]  beat_index;
  logic        buffer;
  logic        next_buffer;
  logic [15:0] number;
  logic [15:0] number_next;
  logic [15:0] low_half;
  logic        error_seen;
  logic        run_uniform;
  logic        run_value;

  logic        first_beat;
  logic        starts_frame;
  logic        starts_line;
  logic        store_beat;
  logic        target;
  logic        last_index;
  logic        line_end;
  logic        user_error;
  logic        error_final;
  logic        write_word;
  logic [8:0]  word_address;
  logic [31:0] word;
  logic        word_uniform;
  logic        group_uniform_next;
  logic        group_value_next;
  logic [9:0]  words_next;
  logic        clear_seen;
  logic        clear;

  logic        previous_pixel;
  logic        write_first;
  logic [31:0] word_starts;
  logic        count_valid;
  logic        count_buffer;
  logic        count_first;
  logic [4:0]  count_low;
  logic [4:0]  count_high;
  logic [9:0]  line_starts;
  logic [9:0]  starts_total;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // west pin register
  always_ff @(posedge clk) begin
    beat_valid <= pix_tvalid & pix_tready;
    beat_data <= pix_tdata;
    beat_last <= pix_tlast;
    beat_user <= pix_tuser;
  end

  // stream ready
  // We close the stream at a line boundary for a pending BIST request, and while two lines wait for the extractor,
  // since a third line would overwrite one of them unread. The decision looks at pix_tvalid and pix_tlast ahead of
  // the pin register, through a few gates, because a decision from the register would come a beat late and let the
  // next line's first beat in. The raw rst_n clears the register a cycle before the rest of the clk domain resets.
  assign line_open = beat_valid ? ~beat_last : source_open;
  assign line_closes = pix_tvalid ? pix_tlast : ~line_open;
  assign new_line = pix_tvalid & ~line_open;
  assign waiting_lines = {1'b0, line_toggle[0] ^ line_taken[0]} + {1'b0, line_toggle[1] ^ line_taken[1]}
                       + {1'b0, beat_valid & ~source_open};
  assign lines_full = waiting_lines[1] | (waiting_lines[0] & new_line);
  assign stop = line_closes & (bist_request | lines_full);

  always_ff @(posedge clk) begin
    if (!resetn || !pin_resetn) begin
      pix_tready <= 1'b0;
    end else if (pix_tready) begin
      pix_tready <= ~stop;
    end else begin
      pix_tready <= ~bist_request & ~waiting_lines[1];
    end
  end

  assign quiet = bist_request & ~pix_tready & ~beat_valid;

  // beat position in the line
  assign first_beat = ~source_open;
  assign starts_frame = beat_valid & first_beat & beat_user;
  assign starts_line = beat_valid & first_beat & (beat_user | frame_active);
  assign store_beat = starts_line | (beat_valid & ~first_beat & storing);
  assign target = starts_line ? next_buffer : buffer;
  assign last_index = beat_index == 10'd1023;
  assign line_end = store_beat & (beat_last | last_index);

  // errors
  // An early tlast and a missing one both show as a tlast that does not match beat 1,024.
  assign user_error = beat_user & ~first_beat;
  assign error_final = error_seen | user_error | (beat_last ^ last_index);

  // word assembly
  assign write_word = store_beat & (beat_index[0] | beat_last);
  assign word_address = beat_index[9:1];
  assign word = beat_index[0] ? {beat_data, low_half} : {16'd0, beat_data};
  assign words_next = (starts_line ? 10'd0 : line_words[target]) + {9'd0, write_word};

  // group flags
  assign word_uniform = (&word) | ~(|word);
  assign group_uniform_next = word_address[3:0] == 4'd0 ? word_uniform
                                                        : run_uniform & word_uniform & (word[0] == run_value);
  assign group_value_next = word_address[3:0] == 4'd0 ? word[0] : run_value;

  // The next line's number, formed in 8-bit blocks so that no carry ripples through all 16 bits
  assign number_next[7:0] = number[7:0] + 8'd1;
  assign number_next[15:8] = &number[7:0] ? number[15:8] + 8'd1 : number[15:8];

  // line sequencing
  always_ff @(posedge clk) begin
    if (!resetn) begin
      source_open <= 1'b0;
      storing <= 1'b0;
      beat_index <= 10'd0;
      buffer <= 1'b0;
      next_buffer <= 1'b0;
      number <= 16'd0;
      frame_active <= 1'b0;
      error_seen <= 1'b0;
    end else if (beat_valid) begin
      source_open <= ~beat_last;
      storing <= store_beat & ~line_end;
      beat_index <= store_beat && !line_end ? beat_index + 10'd1 : 10'd0;
      error_seen <= store_beat & ~line_end & (error_seen | user_error);
      if (starts_frame) begin
        frame_active <= 1'b1;
      end
      if (starts_line) begin
        buffer <= next_buffer;
        next_buffer <= ~next_buffer;
        number <= starts_frame ? 16'd0 : number_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_beat && !beat_index[0]) begin
      low_half <= beat_data;
    end
    if (write_word) begin
      run_uniform <= group_uniform_next;
      run_value <= group_value_next;
    end
  end

  // line state per buffer
  always_ff @(posedge clk) begin
    if (!resetn) begin
      line_toggle <= 2'b00;
      line_number <= '0;
      line_frame <= 2'b00;
      line_words <= '0;
      line_ended <= 2'b00;
      line_error <= 2'b00;
    end else begin
      if (starts_line) begin
        line_toggle[target] <= ~line_toggle[target];
        line_number[target] <= starts_frame ? 16'd0 : number_next;
        line_frame[target] <= starts_frame;
      end
      if (store_beat) begin
        line_words[target] <= words_next;
        line_ended[target] <= line_end;
        line_error[target] <= line_end & error_final;
      end
    end
  end

  // The flags of a group are read only once all its words are counted in line_words, so they need no reset.
  for (genvar buffer_index = 0; buffer_index < 2; buffer_index++) begin : g_group_flags
    always_ff @(posedge clk) begin
      if (write_word && word_address[3:0] == 4'd15 && target == buffer_index) begin
        group_uniform[buffer_index][word_address[8:4]] <= group_uniform_next;
        group_value[buffer_index][word_address[8:4]] <= group_value_next;
      end
    end
  end

  // line buffer write port
  always_ff @(posedge clk) begin
    if (!resetn) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= target;
    write_address <= word_address;
    write_first <= word_address == 9'd0;
    write_data <= word;
  end

  // run starts per line
  // We count the run starts of every stored word, so that a line of more than 512 runs is flagged even where the
  // extractor stops before run 512. The count works from the write register in two stages to stay off the pixel
  // path: the first counts each half word's starts, the second adds both to the line's total. A flag settles two
  // cycles after its line's last word is written.
  assign word_starts = write_data & ~{write_data[30:0], previous_pixel & ~write_first};

  always_ff @(posedge clk) begin
    if (!resetn) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      previous_pixel <= write_data[31];
    end
    count_buffer <= write_buffer;
    count_first <= write_first;
    count_low <= count_ones(word_starts[15:0]);
    count_high <= count_ones(word_starts[31:16]);
  end

  // The count stops at 513, which is all that the flag needs.
  assign starts_total = (count_first ? 10'd0 : line_starts) + {5'd0, count_low} + {5'd0, count_high};

  always_ff @(posedge clk) begin
    if (!resetn) begin
      line_starts <= 10'd0;
      line_crowded <= 2'b00;
    end else if (count_valid) begin
      line_starts <= starts_total > 10'(bw_pkg::RUNS) ? 10'(bw_pkg::RUNS + 1) : starts_total;
      line_crowded[count_buffer] <= starts_total > 10'(bw_pkg::RUNS);
    end
  end

  // FRAME_ERRORS
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = clear_toggle ^ clear_seen;

  bw_counter u_frame_errors (
    .clk(clk),
    .resetn(counter_resetn),
    .clear(clear),
    .amount(line_end & error_final),
    .count(frame_errors)
  );

endmodule
