// The reporter queues the walk's records in the 256-record FIFO memories (rf_lo holds bits 31:0, rf_hi bits 63:32) and
// sends them out on the defect stream. FIFO reads run up to four records ahead into a small outbox, so that the output
// register at the east pins can take one record per cycle despite the two-cycle read. The line counters count line
// records as they are sent, and the records still held when a BIST run takes over are counted as discarded.
module bw_report (
  input  logic        clk,
  input  logic        resetn,
  input  logic        pin_resetn,
  input  logic        counter_resetn,
  input  logic        clear_toggle,
  input  logic        test_enable,

  // records from the walk
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_data,

  // FIFO memories
  output logic        fifo_write_enable,
  output logic [7:0]  fifo_write_address,
  output logic [63:0] fifo_write_data,
  output logic        fifo_read_enable,
  output logic [7:0]  fifo_read_address,
  input  logic [63:0] fifo_read_data,

  // defect stream
  output logic [63:0] dfx_tdata,
  output logic        dfx_tvalid,
  output logic        dfx_tlast,
  input  logic        dfx_tready,

  // BIST hand-over
  input  logic        bist_request,
  input  logic        bist_active,
  output logic        idle_output,

  // counters
  output logic [31:0] lines,
  output logic [31:0] overflow_lines,
  output logic [31:0] overrun_lines,
  output logic [31:0] alias_overflow_lines,
  output logic [31:0] discarded_records
);

  localparam int OUTBOX_SLOTS = 4;
  localparam logic [8:0] READY_LIMIT = 9'd254;

  logic        record_accept;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic [8:0]  stored_written;
  logic [8:0]  stored_next;
  logic        write_clock;

  logic        read_issue;
  logic        read_stage1;
  logic        read_stage2;
  logic [2:0]  held;
  logic        room_without_pop;
  logic        room_with_pop;
  logic        read_possible;

  logic [OUTBOX_SLOTS-1:0][63:0] outbox;
  logic [OUTBOX_SLOTS-1:0]       outbox_clock;
  logic [OUTBOX_SLOTS-1:0]       outbox_load;
  logic [1:0]  outbox_write;
  logic [1:0]  outbox_read;
  logic [2:0]  outbox_count;
  logic        outbox_waiting;
  logic        outbox_pop;
  logic [2:0]  outbox_filled;
  logic [63:0] outbox_head;

  logic        output_free;
  logic        skid_valid;
  logic        skid_move;
  logic        skid_clock;
  logic [63:0] skid_data;
  logic [63:0] output_next;

  logic        sent_line;
  logic        sent_overflow;
  logic        sent_overrun;
  logic        sent_alias;
  logic        bist_seen;
  logic        bist_start;
  logic [8:0]  discard_amount;
  logic [8:0]  discard_count;
  logic        clear_seen;
  logic        clear;

  // FIFO write
  assign record_accept = record_valid & record_ready;
  assign stored_written = stored + {8'd0, record_accept};
  assign stored_next = stored_written - {8'd0, read_issue};

  always_ff @(posedge clk) begin
    if (!resetn) begin
      fifo_write_enable <= 1'b0;
      write_pointer <= 8'd0;
      stored <= 9'd0;
      record_ready <= 1'b0;
    end else begin
      fifo_write_enable <= record_accept;
      if (record_accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      stored <= stored_next;
      record_ready <= stored_next <= READY_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    fifo_write_address <= write_pointer;
  end

  bw_clock_gate u_write_gate (
    .clk(clk),
    .enable(record_accept),
    .test_enable(test_enable),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    fifo_write_data <= record_data;
  end

  // FIFO read
  // A record is counted in stored from the cycle its write is at the memory pins, and a read issued on that count
  // reaches the pins a cycle later, after the write. A read may use the slot that the outbox frees in the same cycle,
  // which keeps the outbox at four entries for the full record rate.
  assign held = {2'd0, fifo_read_enable} + {2'd0, read_stage1} + {2'd0, read_stage2} + outbox_count;
  assign room_without_pop = held < 3'(OUTBOX_SLOTS);
  assign room_with_pop = held <= 3'(OUTBOX_SLOTS);
  assign read_possible = (stored != 9'd0) & ~bist_request;
  assign read_issue = read_possible & (room_without_pop | (room_with_pop & outbox_pop));

  always_ff @(posedge clk) begin
    if (!resetn) begin
      fifo_read_enable <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_pointer <= 8'd0;
    end else begin
      fifo_read_enable <= read_issue;
      read_stage1 <= fifo_read_enable;
      read_stage2 <= read_stage1;
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fifo_read_address <= read_pointer;
  end

  // outbox
  assign outbox_waiting = (outbox_count != 3'd0) & ~bist_request;
  assign outbox_pop = outbox_waiting & ~skid_valid;
  assign outbox_filled = outbox_count + {2'd0, read_stage2};
  assign outbox_head = outbox[outbox_read];

  always_ff @(posedge clk) begin
    if (!resetn) begin
      outbox_write <= 2'd0;
      outbox_read <= 2'd0;
      outbox_count <= 3'd0;
    end else begin
      if (read_stage2) begin
        outbox_write <= outbox_write + 2'd1;
      end
      if (outbox_pop) begin
        outbox_read <= outbox_read + 2'd1;
      end
      outbox_count <= outbox_filled - {2'd0, outbox_pop};
    end
  end

  for (genvar slot = 0; slot < OUTBOX_SLOTS; slot++) begin : g_outbox
    assign outbox_load[slot] = read_stage2 & (outbox_write == 2'(slot));

    bw_clock_gate u_gate (
      .clk(clk),
      .enable(outbox_load[slot]),
      .test_enable(test_enable),
      .gated_clk(outbox_clock[slot])
    );

    logic [63:0] entry;

    always_ff @(posedge outbox_clock[slot]) begin
      entry <= fifo_read_data;
    end

    assign outbox[slot] = entry;
  end

  // output register and skid
  // The outbox head goes to the output register when it is free and to the skid register when it is not, so
  // dfx_tready steers only these two registers. A BIST request keeps the skid record back to be counted as discarded.
  assign output_free = ~dfx_tvalid | dfx_tready;
  assign skid_move = skid_valid & ~bist_request;
  assign output_next = skid_valid ? skid_data : outbox_head;

  bw_clock_gate u_skid_gate (
    .clk(clk),
    .enable(outbox_pop),
    .test_enable(test_enable),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= outbox_head;
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= skid_valid & ~skid_move;
    end else if (outbox_pop) begin
      skid_valid <= 1'b1;
    end
  end

  // The raw rst_n clears dfx_tvalid one cycle ahead of the rest of the clk domain. The line record is the only record
  // of kind 3, so dfx_tlast is decoded from the kind as the record enters the register.
  always_ff @(posedge clk) begin
    if (!resetn || !pin_resetn) begin
      dfx_tvalid <= 1'b0;
    end else if (output_free) begin
      dfx_tvalid <= skid_move | outbox_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && (skid_move || outbox_pop)) begin
      dfx_tdata <= output_next;
    end
  end

  // dfx_tlast is cleared with dfx_tvalid so that no output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!resetn || !pin_resetn) begin
      dfx_tlast <= 1'b0;
    end else if (output_free && (skid_move || outbox_pop)) begin
      dfx_tlast <= &output_next[63:62];
    end
  end

  assign idle_output = ~dfx_tvalid;

  // line counters
  always_ff @(posedge clk) begin
    if (!counter_resetn) begin
      sent_line <= 1'b0;
    end else begin
      sent_line <= dfx_tvalid & dfx_tready & dfx_tlast;
    end
  end

  always_ff @(posedge clk) begin
    sent_overflow <= dfx_tdata[21];
    sent_overrun <= dfx_tdata[20];
    sent_alias <= dfx_tdata[19];
  end

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = clear_toggle ^ clear_seen;

  bw_counter u_lines (
    .clk(clk),
    .resetn(counter_resetn),
    .clear(clear),
    .amount(sent_line),
    .count(lines)
  );

  bw_counter u_overflow_lines (
    .clk(clk),
    .resetn(counter_resetn),
    .clear(clear),
    .amount(sent_line & sent_overflow),
    .count(overflow_lines)
  );

  bw_counter u_overrun_lines (
    .clk(clk),
    .resetn(counter_resetn),
    .clear(clear),
    .amount(sent_line & sent_overrun),
    .count(overrun_lines)
  );

  bw_counter u_alias_overflow_lines (
    .clk(clk),
    .resetn(counter_resetn),
    .clear(clear),
    .amount(sent_line & sent_alias),
    .count(alias_overflow_lines)
  );

  // discarded records
  // The datapath reset of a BIST run clears the FIFO at the edge where bist_active is first seen, so the records held
  // at that edge, and one taken from the walk at that edge, are added once. The amount is registered on the way to
  // the counter to keep the 9-bit sum and the 32-bit add in separate cycles.
  always_ff @(posedge clk) begin
    if (!counter_resetn) begin
      bist_seen <= 1'b0;
      discard_count <= 9'd0;
    end else begin
      bist_seen <= bist_active;
      discard_count <= discard_amount;
    end
  end

  assign bist_start = bist_active & ~bist_seen;
  assign discard_amount = bist_start ? stored + {6'd0, held} + {8'd0, skid_valid} + {8'd0, record_accept} : 9'd0;

  bw_counter #(
    .AMOUNT_BITS(9)
  ) u_discarded_records (
    .clk(clk),
    .resetn(counter_resetn),
    .clear(clear),
    .amount(discard_count),
    .count(discarded_records)
  );

endmodule
