// We scan each stored line while the input stage writes it, reading a word of lb0 or lb1 in a cycle that the writer
// leaves free and never past the words written. Each word becomes a mask of run starts and a mask of run ends, and
// the scanner pairs the lowest start with the lowest end into one run per cycle, carrying a run that is still open
// into the next word. The first 512 runs go into a short token FIFO toward the walk, followed by an end token with
// the cut column and the line's flags.
module bw_extract (
  input  logic             clk,
  input  logic             resetn,

  // line state from the input stage
  output logic [1:0]       line_taken,
  input  logic [1:0]       line_toggle,
  input  logic [1:0][15:0] line_number,
  input  logic [1:0]       line_frame,
  input  logic [1:0][9:0]  line_words,
  input  logic [1:0]       line_ended,
  input  logic [1:0]       line_error,
  input  logic [1:0]       line_crowded,
  input  logic [1:0][31:0] group_uniform,
  input  logic [1:0][31:0] group_value,

  // line buffer reads
  output logic             read_valid,
  output logic             read_buffer,
  output logic [8:0]       read_address,
  input  logic             read_granted,
  input  logic [31:0]      lb0_read_data,
  input  logic [31:0]      lb1_read_data,

  // tokens toward the walk
  output logic             token_valid,
  input  logic             token_ready,
  output logic             token_eol,
  output logic             token_frame,
  output logic [13:0]      token_start,
  output logic [13:0]      token_end,
  output logic [15:0]      token_line,
  output logic [14:0]      token_cut,
  output logic             token_overflow,
  output logic             token_overrun,
  output logic             token_error
);

  localparam int ITEM_SLOTS = 4;
  localparam int TOKEN_SLOTS = 4;
  localparam logic [14:0] NOT_CUT = 15'd16384;

  function automatic logic [4:0] lowest_set(input logic [31:0] mask);
    logic [31:0] rest;
    logic [4:0]  position;
    rest = mask;
    position[4] = ~|rest[15:0];
    rest = position[4] ? {16'd0, rest[31:16]} : rest;
    position[3] = ~|rest[7:0];
    rest = position[3] ? {8'd0, rest[31:8]} : rest;
    position[2] = ~|rest[3:0];
    rest = position[2] ? {4'd0, rest[31:4]} : rest;
    position[1] = ~|rest[1:0];
    rest = position[1] ? {2'd0, rest[31:2]} : rest;
    position[0] = ~rest[0];
    return position;
  endfunction

  // line control
  logic        active;
  logic        current;
  logic [1:0]  seen;
  logic [15:0] number;
  logic        frame;
  logic        tag;
  logic        ended_seen;
  logic        error_seen;
  logic        first_token;
  logic        closing;
  logic        close_overflow;
  logic        crowded;
  logic        close_overrun;
  logic [14:0] close_cut;
  logic        take;
  logic        overwritten;
  logic        overwritten_seen;
  logic        emit_eol;

  // fetch
  logic [9:0]  fetch_word;
  logic        reading_done;
  logic        fetching;
  logic [9:0]  words;
  logic        credit;
  logic        at_tail;
  logic        group_ready;
  logic [31:0] uniform_flags;
  logic [31:0] value_flags;
  logic        skip;
  logic        issue_tail;
  logic        issue_group;
  logic        issue_read;
  logic        issue;

  // read pipeline
  logic        stage1_valid;
  logic        stage1_read;
  logic        stage1_value;
  logic        stage1_group;
  logic        stage1_tail;
  logic        stage1_buffer;
  logic        stage1_tag;
  logic [9:0]  stage1_word;
  logic        stage2_valid;
  logic        stage2_read;
  logic        stage2_value;
  logic        stage2_group;
  logic        stage2_tail;
  logic        stage2_buffer;
  logic        stage2_tag;
  logic [9:0]  stage2_word;
  logic [31:0] stage2_data;
  logic        item_arrives;

  // item FIFO
  logic [ITEM_SLOTS-1:0][31:0] item_data;
  logic [ITEM_SLOTS-1:0][9:0]  item_word;
  logic [ITEM_SLOTS-1:0]       item_group;
  logic [ITEM_SLOTS-1:0]       item_tail;
  logic [1:0]  item_write;
  logic [1:0]  item_read;
  logic [2:0]  item_count;
  logic [2:0]  in_flight;
  logic        item_pop;

  // scanner
  logic        scanning;
  logic        current_valid;
  logic [31:0] current_rise;
  logic [31:0] current_fall;
  logic [8:0]  current_word;
  logic [8:0]  current_before;
  logic [9:0]  current_next;
  logic        current_tail;
  logic        carry_valid;
  logic [31:0] carry_mask;
  logic [8:0]  carry_word;
  logic        last_pixel;
  logic [9:0]  run_count;
  logic [9:0]  scan_next;
  logic        full;
  logic        have_rise;
  logic        have_fall;
  logic        open_run;
  logic [13:0] start_column;
  logic [13:0] end_column;
  logic [31:0] rise_next;
  logic [31:0] fall_next;
  logic        emit_run;
  logic        item_done;
  logic        overflow_stop;
  logic        overrun_stop;
  logic        tail_stop;
  logic        load;
  logic [31:0] head_data;
  logic [9:0]  head_word;
  logic        head_previous;
  logic [14:0] overrun_cut;

  // token FIFO
  logic [TOKEN_SLOTS-1:0]       slot_eol;
  logic [TOKEN_SLOTS-1:0]       slot_frame;
  logic [TOKEN_SLOTS-1:0][14:0] slot_first;
  logic [TOKEN_SLOTS-1:0][13:0] slot_second;
  logic [TOKEN_SLOTS-1:0][15:0] slot_line;
  logic [1:0]  token_write;
  logic [1:0]  token_read;
  logic [2:0]  token_count;
  logic        token_space;
  logic        token_push;
  logic        token_pop;
  logic        push_eol;
  logic [14:0] push_first;
  logic [13:0] push_second;
  logic [14:0] head_first;
  logic [13:0] head_second;

  // line control
  // The input stage flips line_toggle of a buffer when a line starts in it. A flip of the buffer that we still read
  // means that the line two lines later has started there, which is an overrun unless every word has been fetched.
  // The scanner sees the flip a cycle late to keep it off the scanner loop, which is safe because the new line's
  // first word is written two cycles after the flip at the earliest.
  assign overwritten = line_toggle[current] != seen[current];
  assign line_taken = seen;
  assign take = ~active & overwritten;
  assign emit_eol = closing & (ended_seen | close_overrun) & token_space;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      active <= 1'b0;
      current <= 1'b0;
      seen <= 2'b00;
      tag <= 1'b0;
      closing <= 1'b0;
      first_token <= 1'b0;
      ended_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
        seen[current] <= line_toggle[current];
        tag <= ~tag;
        first_token <= 1'b1;
        ended_seen <= 1'b0;
      end else if (emit_eol) begin
        active <= 1'b0;
        current <= ~current;
        closing <= 1'b0;
      end else begin
        if (overflow_stop || overrun_stop || tail_stop) begin
          closing <= 1'b1;
        end
        if (token_push) begin
          first_token <= 1'b0;
        end
        if (active && !overwritten && line_ended[current]) begin
          ended_seen <= 1'b1;
          error_seen <= line_error[current];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      overwritten_seen <= 1'b0;
    end else begin
      overwritten_seen <= active & ~take & overwritten;
    end
  end

  // The input stage's flag of a line settles two cycles after the line's last word is written. The buffer's next line
  // starts two cycles after that word at the earliest and changes the flag two cycles after its start, so we follow
  // the flag until overwritten_seen and keep the line's own final value. An end token without an overwrite comes
  // several cycles after the flag settles, except after an overflow stop, which already carries close_overflow.
  always_ff @(posedge clk) begin
    if (take) begin
      number <= line_number[current];
      frame <= line_frame[current];
    end
    if (active && !overwritten_seen) begin
      crowded <= line_crowded[current];
    end
    if (!closing) begin
      close_overflow <= overflow_stop;
      close_overrun <= overrun_stop;
      close_cut <= overflow_stop ? {1'b0, start_column} : overrun_stop ? overrun_cut : NOT_CUT;
    end
  end

  // fetch
  // A uniform group of 16 words, and the background after an early line end, pass as single items without a read.
  assign fetching = active & ~closing & ~reading_done & ~overwritten & ~overwritten_seen;
  assign words = line_words[current];
  assign in_flight = {2'd0, stage1_valid} + {2'd0, stage2_valid} + item_count;
  assign credit = in_flight < 3'(ITEM_SLOTS);
  assign at_tail = fetch_word[9] | (line_ended[current] & fetch_word >= words);
  assign group_ready = words[9:4] > fetch_word[9:4];
  assign uniform_flags = group_uniform[current];
  assign value_flags = group_value[current];
  assign skip = fetch_word[3:0] == 4'd0 & group_ready & uniform_flags[fetch_word[8:4]];

  assign read_valid = fetching & credit & ~at_tail & ~skip & (fetch_word < words);
  assign read_buffer = current;
  assign read_address = fetch_word[8:0];

  assign issue_tail = fetching & credit & at_tail;
  assign issue_group = fetching & credit & ~at_tail & skip;
  assign issue_read = read_valid & read_granted;
  assign issue = issue_tail | issue_group | issue_read;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      fetch_word <= 10'd0;
      reading_done <= 1'b0;
    end else if (take) begin
      fetch_word <= 10'd0;
      reading_done <= 1'b0;
    end else begin
      if (issue_tail) begin
        reading_done <= 1'b1;
      end
      if (issue_group) begin
        fetch_word <= fetch_word + 10'd16;
      end else if (issue_read) begin
        fetch_word <= fetch_word + 10'd1;
      end
    end
  end

  // read pipeline
  // Items without a read travel beside the reads, so every item reaches the FIFO in order, two cycles after it was
  // issued, when the wrapper's read register holds the word.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_read <= issue_read;
    stage1_value <= issue_group & value_flags[fetch_word[8:4]];
    stage1_group <= issue_group;
    stage1_tail <= issue_tail;
    stage1_buffer <= current;
    stage1_tag <= tag;
    stage1_word <= fetch_word;
    stage2_read <= stage1_read;
    stage2_value <= stage1_value;
    stage2_group <= stage1_group;
    stage2_tail <= stage1_tail;
    stage2_buffer <= stage1_buffer;
    stage2_tag <= stage1_tag;
    stage2_word <= stage1_word;
  end

  assign stage2_data = !stage2_read ? {32{stage2_value}} : stage2_buffer ? lb1_read_data : lb0_read_data;
  assign item_arrives = stage2_valid & (stage2_tag == tag) & active & ~closing;

  // item FIFO
  assign item_pop = load;

  always_ff @(posedge clk) begin
    if (!resetn || take) begin
      item_write <= 2'd0;
      item_read <= 2'd0;
      item_count <= 3'd0;
    end else begin
      if (item_arrives) begin
        item_write <= item_write + 2'd1;
      end
      if (item_pop) begin
        item_read <= item_read + 2'd1;
      end
      item_count <= item_count + {2'd0, item_arrives} - {2'd0, item_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (item_arrives) begin
      item_data[item_write] <= stage2_data;
      item_word[item_write] <= stage2_word;
      item_group[item_write] <= stage2_group;
      item_tail[item_write] <= stage2_tail;
    end
  end

  // scanner
  // Rises and falls alternate along the line. Without a carried run the lowest rise of an item comes before its lowest
  // fall, so the two make a run, and with a carried run the lowest fall closes it. A fall at bit 0 closes a run at the
  // last pixel of the previous word.
  assign scanning = active & ~closing & ~overrun_stop;
  assign full = run_count[9];
  assign have_rise = |current_rise;
  assign have_fall = |current_fall;
  assign open_run = carry_valid | (current_valid & have_rise);

  assign start_column = carry_valid ? {carry_word, lowest_set(carry_mask)} : {current_word, lowest_set(current_rise)};
  assign end_column = current_fall[0] ? {current_before, 5'd31}
                                      : {current_word, lowest_set({1'b0, current_fall[31:1]})};

  assign fall_next = current_fall & (current_fall - 32'd1);
  assign rise_next = carry_valid ? current_rise : current_rise & (current_rise - 32'd1);

  assign overflow_stop = scanning & full & open_run;
  assign emit_run = scanning & ~full & current_valid & have_fall & token_space;
  assign item_done = scanning & ~overflow_stop & current_valid & (~have_fall | (emit_run & ~|fall_next));
  assign tail_stop = item_done & current_tail;
  assign overrun_stop = active & ~closing & ~reading_done & overwritten_seen;
  assign load = scanning & (~current_valid | item_done) & (item_count != 3'd0) & ~tail_stop;

  assign overrun_cut = carry_valid ? {1'b0, start_column}
                     : !current_valid ? {scan_next, 5'd0}
                     : have_rise ? {1'b0, start_column}
                     : {current_next, 5'd0};

  assign head_data = item_data[item_read];
  assign head_word = item_word[item_read];
  assign head_previous = last_pixel;

  always_ff @(posedge clk) begin
    if (!resetn || take) begin
      current_valid <= 1'b0;
      carry_valid <= 1'b0;
      last_pixel <= 1'b0;
      run_count <= 10'd0;
      scan_next <= 10'd0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
        last_pixel <= head_data[31];
      end else if (item_done) begin
        current_valid <= 1'b0;
      end
      if (item_done) begin
        scan_next <= current_next;
      end
      if (emit_run) begin
        run_count <= run_count + 10'd1;
      end

      // carried run
      if (emit_run) begin
        carry_valid <= item_done & |rise_next;
      end else if (item_done && !carry_valid) begin
        carry_valid <= have_rise;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_rise <= head_data & ~{head_data[30:0], head_previous};
      current_fall <= ~head_data & {head_data[30:0], head_previous};
      current_word <= head_word[8:0];
      current_before <= head_word[8:0] - 9'd1;
      current_next <= head_word + (item_group[item_read] ? 10'd16 : 10'd1);
      current_tail <= item_tail[item_read];
    end else if (emit_run) begin
      current_rise <= rise_next;
      current_fall <= fall_next;
    end
    if (item_done && (emit_run ? |rise_next : !carry_valid)) begin
      carry_mask <= emit_run ? rise_next : current_rise;
      carry_word <= current_word;
    end
  end

  // token FIFO
  assign token_space = token_count < 3'(TOKEN_SLOTS);
  assign token_push = emit_run | emit_eol;
  assign token_pop = token_valid & token_ready;
  assign push_eol = emit_eol;
  assign push_first = emit_eol ? close_cut : {1'b0, start_column};
  assign push_second = emit_eol ? {11'd0, close_overflow | crowded, close_overrun, error_seen} : end_column;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      token_write <= 2'd0;
      token_read <= 2'd0;
      token_count <= 3'd0;
    end else begin
      if (token_push) begin
        token_write <= token_write + 2'd1;
      end
      if (token_pop) begin
        token_read <= token_read + 2'd1;
      end
      token_count <= token_count + {2'd0, token_push} - {2'd0, token_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (token_push) begin
      slot_eol[token_write] <= push_eol;
      slot_frame[token_write] <= frame & first_token;
      slot_first[token_write] <= push_first;
      slot_second[token_write] <= push_second;
      slot_line[token_write] <= number;
    end
  end

  assign head_first = slot_first[token_read];
  assign head_second = slot_second[token_read];

  assign token_valid = token_count != 3'd0;
  assign token_eol = slot_eol[token_read];
  assign token_frame = slot_frame[token_read];
  assign token_start = head_first[13:0];
  assign token_end = head_second;
  assign token_line = slot_line[token_read];
  assign token_cut = head_first;
  assign token_overflow = head_second[2];
  assign token_overrun = head_second[1];
  assign token_error = head_second[0];

endmodule
