// The alias table maps a joined label (from) to the label of its component (to). A join rewrites every entry that
// points at its from label and takes the lowest free entry, so a lookup is always one step. An entry is freed when
// line DEPTH + 1 after the one that made it starts, and a frame start clears the table. A join that finds no free
// entry changes nothing and is reported as lost.
module bw_alias
  import bw_pkg::*;
(
  input  logic                     clk,
  input  logic                     resetn,
  input  logic                     test_enable,

  // table upkeep at a line start
  input  logic                     clear,
  input  logic                     advance,

  // join, whose from label is the next above run's or, on an a-step, the carried run's
  input  logic                     join_valid,
  input  logic                     join_carried,
  input  logic [15:0]              above_resolved,
  input  logic [15:0]              carry_resolved,
  input  logic [15:0]              join_to,
  output logic                     join_lost,

  // lookups
  input  logic [15:0]              lookup_label,
  output logic [15:0]              lookup_result,
  input  logic [15:0]              compare_label,
  output logic [ALIASES-1:0]       to_equals,

  // table as the lanes see it
  output logic [ALIASES-1:0]       live,
  output logic [ALIASES-1:0][15:0] from_labels,
  output logic                     allocated_valid,
  output logic [ALIAS_BITS-1:0]    allocated_index,
  output logic [15:0]              allocated_from
);

  logic [ALIASES-1:0][15:0] to_labels;
  logic [ALIASES-1:0][3:0]  age;
  logic [ALIASES-1:0]       free_first;
  logic [ALIASES-1:0]       lookup_match;
  logic [ALIASES-1:0]       to_head;
  logic [ALIASES-1:0]       to_carry;
  logic [ALIASES-1:0]       rewrite;
  logic [ALIASES-1:0]       allocate_entry;
  logic [ALIASES-1:0]       from_clock;
  logic [ALIASES-1:0]       to_clock;
  logic [ALIAS_BITS-1:0]    free_index;
  logic [15:0]              join_from;
  logic                     any_free;
  logic                     allocate;

  // lowest free entry
  assign free_first = ~live & (live + ALIASES'(1));
  assign any_free = ~&live;

  always_comb begin
    free_index = '0;
    for (int e = 0; e < ALIASES; e++) begin
      free_index = free_index | (free_first[e] ? ALIAS_BITS'(e) : '0);
    end
  end

  assign allocate = join_valid & any_free;
  assign join_lost = join_valid & ~any_free;
  assign join_from = join_carried ? carry_resolved : above_resolved;

  // A label is the from label of at most one live entry, so the lookup is an OR of the matching to labels.
  // Both possible from labels are compared with every to label ahead of the step decision, which only selects.
  always_comb begin
    lookup_result = '0;
    for (int e = 0; e < ALIASES; e++) begin
      lookup_match[e] = live[e] & (from_labels[e] == lookup_label);
      lookup_result = lookup_result | (lookup_match[e] ? to_labels[e] : 16'd0);
    end
    if (lookup_match == '0) begin
      lookup_result = lookup_label;
    end
    for (int e = 0; e < ALIASES; e++) begin
      to_equals[e] = live[e] & (to_labels[e] == compare_label);
      to_head[e] = to_labels[e] == above_resolved;
      to_carry[e] = to_labels[e] == carry_resolved;
      rewrite[e] = allocate & live[e] & ((join_carried & to_carry[e]) | (~join_carried & to_head[e]));
      allocate_entry[e] = allocate & free_first[e];
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!resetn) begin
      live <= '0;
    end else if (clear) begin
      live <= '0;
    end else if (advance) begin
      for (int e = 0; e < ALIASES; e++) begin
        if (age[e] == ALIAS_LAST_AGE) begin
          live[e] <= 1'b0;
        end
      end
    end else begin
      live <= live | allocate_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ALIASES; e++) begin
      if (advance) begin
        age[e] <= age[e] + 4'd1;
      end else if (allocate_entry[e]) begin
        age[e] <= 4'd0;
      end
    end
  end

  for (genvar e = 0; e < ALIASES; e++) begin : g_entry
    logic [15:0] from_label;
    logic [15:0] to_label;

    bw_clock_gate u_from_gate (
      .clk(clk),
      .enable(allocate_entry[e]),
      .test_enable(test_enable),
      .gated_clk(from_clock[e])
    );

    bw_clock_gate u_to_gate (
      .clk(clk),
      .enable(allocate_entry[e] | rewrite[e]),
      .test_enable(test_enable),
      .gated_clk(to_clock[e])
    );

    always_ff @(posedge from_clock[e]) begin
      from_label <= join_from;
    end

    always_ff @(posedge to_clock[e]) begin
      to_label <= join_to;
    end

    assign from_labels[e] = from_label;
    assign to_labels[e] = to_label;
  end

  // allocation seen by the lanes one cycle later
  always_ff @(posedge clk) begin
    if (!resetn) begin
      allocated_valid <= 1'b0;
    end else begin
      allocated_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      allocated_index <= free_index;
      allocated_from <= join_from;
    end
  end

endmodule
