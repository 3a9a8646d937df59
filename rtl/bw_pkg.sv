// Sizes, record kinds and the run buffer word of the walk
package bw_pkg;

  // Window and line sizes
  localparam int DEPTH = 6;
  localparam int BUFFERS = DEPTH + 1;
  localparam int MEMORIES = BUFFERS + 6;
  localparam int RUNS = 512;
  localparam int ALIASES = 32;
  localparam int ALIAS_BITS = $clog2(ALIASES);
  localparam int REACH = 31;
  localparam int TAIL = 8;
  localparam int CANDIDATES = 4;

  // Lifetimes and saturation
  localparam logic [3:0] ALIAS_LAST_AGE = 4'(DEPTH);
  localparam logic [3:0] STACK_MAX = 4'd15;
  localparam logic [3:0] SUPPRESS_LINES = 4'(DEPTH + 1);

  // Record kinds
  localparam logic [1:0] KIND_GAP = 2'd0;
  localparam logic [1:0] KIND_WIDTH = 2'd1;
  localparam logic [1:0] KIND_VERTICAL = 2'd2;
  localparam logic [1:0] KIND_LINE = 2'd3;

  // Squared distance that makes no record under any limit
  localparam logic [9:0] FAR = 10'd1023;

  // Steps of the walk as they travel to the record stage
  localparam logic [2:0] STEP_NONE = 3'd0;
  localparam logic [2:0] STEP_RUN = 3'd1;
  localparam logic [2:0] STEP_VERTICAL = 3'd2;
  localparam logic [2:0] STEP_OPEN = 3'd3;
  localparam logic [2:0] STEP_CLOSE = 3'd4;

  // Run buffer word
  typedef struct packed {
    logic [9:0]  spare;
    logic [4:0]  length;
    logic        clear;
    logic [3:0]  height;
    logic [15:0] label;
    logic [13:0] run_end;
    logic [13:0] run_start;
  } run_word_t;

endpackage
