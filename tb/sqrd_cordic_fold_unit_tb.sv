// Folded vectoring CORDIC unit bench

module sqrd_cordic_fold_unit_tb;

  localparam int COUNT = 4000;
  localparam int TAG_BITS = 5;
  localparam int LANES = 2;
  localparam int SINGLES = 64;
  localparam int BURSTS = 300;
  localparam int RANDOM_STARTS = 4000;
  localparam int RESETS = 48;
  localparam int WATCHDOG = 200000;
  localparam int REPORTED = 5;

  // Lane 0 is phase vectoring, lane 1 real Givens vectoring
  localparam string NAME [LANES] = '{"phase", "real"};
  localparam bit QUADRANT [LANES] = '{1'b1, 1'b0};
  localparam int LEAD [LANES] = '{2, 1};
  localparam int LATENCY [LANES] = '{19, 18};

  localparam int PARTS = 5;
  localparam string PART_NAME [PARTS] = '{"single", "bursts", "random", "reset", "extremes"};

  typedef enum int {LATENCY_MISS, MAGNITUDE_MISS, QUADRANT_MISS, DIRECTION_MISS, TAG_MISS, READY_MISS,
                    DONE_MISSING, DONE_STRAY, COUNT_MISS, BENCH_MISS, KINDS} kind_t;
  localparam string KIND_NAME [KINDS] = '{"latency", "magnitude", "quadrant", "direction", "tag",
                                          "ready", "missing done", "stray done", "count", "bench"};

  typedef struct packed {
    longint              begun;
    int                  index;
    logic [TAG_BITS-1:0] tag;
  } operation_t;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic                       reset [LANES];
  logic                       ready [LANES];
  logic                       start [LANES];
  logic signed [19:0]         x_in [LANES];
  logic signed [19:0]         y_in [LANES];
  logic        [TAG_BITS-1:0] tag_in [LANES];
  logic                       done [LANES];
  logic        [TAG_BITS-1:0] tag_out [LANES];
  logic signed [19:0]         magnitude [LANES];
  logic                       quadrant [LANES];
  logic        [15:0]         direction [LANES];

  sqrd_cordic_vec #(
    .QUADRANT (QUADRANT[0]),
    .TAG_BITS (TAG_BITS),
    .LEAD     (LEAD[0])
  ) phase (
    .clk       (clk),
    .reset     (reset[0]),
    .ready     (ready[0]),
    .start     (start[0]),
    .x_in      (x_in[0]),
    .y_in      (y_in[0]),
    .tag_in    (tag_in[0]),
    .done      (done[0]),
    .tag_out   (tag_out[0]),
    .magnitude (magnitude[0]),
    .quadrant  (quadrant[0]),
    .direction (direction[0])
  );

  sqrd_cordic_vec #(
    .QUADRANT (QUADRANT[1]),
    .TAG_BITS (TAG_BITS),
    .LEAD     (LEAD[1])
  ) real_givens (
    .clk       (clk),
    .reset     (reset[1]),
    .ready     (ready[1]),
    .start     (start[1]),
    .x_in      (x_in[1]),
    .y_in      (y_in[1]),
    .tag_in    (tag_in[1]),
    .done      (done[1]),
    .tag_out   (tag_out[1]),
    .magnitude (magnitude[1]),
    .quadrant  (quadrant[1]),
    .direction (direction[1])
  );

  // Cases from the model
  logic [127:0] phase_case [0:COUNT-1];
  logic [127:0] real_case [0:COUNT-1];
  int           extreme_case [LANES][$];

  // Bench state
  longint      cycle;
  string       part;
  int          part_number;
  int          parts_done [LANES];
  int          errors;
  int          mismatches [KINDS];
  bit          live [LANES];
  logic [15:0] history [LANES];
  operation_t  pending [LANES][$];
  int          next_case [LANES];
  int          start_index [LANES];
  int          started [LANES];
  int          finished [LANES];
  int          dropped [LANES];
  int          seed;

  // Case lookup and selection
  function automatic logic [127:0] case_word(input int lane, input int index);
    return (lane == 0) ? phase_case[index] : real_case[index];
  endfunction

  // Bit k of a history is a start k cycles before its newest entry. A start
  // ahead cycles after that entry collides with one 4, 8 or 12 cycles earlier.
  function automatic bit collides(input logic [15:0] bits, input int ahead);
    return bits[4-ahead] || bits[8-ahead] || bits[12-ahead];
  endfunction

  function automatic bit full_scale(input logic [19:0] value);
    return (value == 20'h80000) || (value == 20'h7ffff);
  endfunction

  function automatic bit near_zero(input logic signed [19:0] value);
    return (value >= -20'sd1) && (value <= 20'sd1);
  endfunction

  function automatic bit extreme(input logic [127:0] word);
    return full_scale(word[19:0]) || full_scale(word[39:20])
        || (near_zero(word[19:0]) && near_zero(word[39:20]));
  endfunction

  // Report the first few mismatches of each kind
  task automatic fail(input kind_t kind, input string message);
    errors++;
    mismatches[kind]++;
    if (mismatches[kind] <= REPORTED) $display("FAIL %s: %s", part, message);
    if (mismatches[kind] == REPORTED) begin
      $display("FAIL %s: further %s mismatches not shown", part, KIND_NAME[kind]);
    end
  endtask

  // Check one lane in the cycle that ends at this edge
  task automatic check_lane(input int lane);
    operation_t   operation;
    logic [127:0] word;
    logic         predicted;
    string        label;

    if (reset[lane]) begin
      live[lane]    = 1'b1;
      history[lane] = '0;
      dropped[lane] += pending[lane].size();
      pending[lane].delete();
      return;
    end
    if (!live[lane]) return;

    // Record a start
    history[lane] = {history[lane][14:0], start[lane]};
    if (start[lane]) begin
      pending[lane].push_back('{begun: cycle, index: start_index[lane], tag: tag_in[lane]});
      started[lane]++;
    end

    // Compare ready with the occupancy model
    predicted = !collides(history[lane], LEAD[lane]);
    if (ready[lane] !== predicted) begin
      fail(READY_MISS, $sformatf("%s ready %b in cycle %0d, model %b (starts in the last 16 cycles %b)",
                                 NAME[lane], ready[lane], cycle, predicted, history[lane]));
    end

    // Match a result with the oldest operation
    if (done[lane] === 1'b1) begin
      if (pending[lane].size() == 0) begin
        fail(DONE_STRAY, $sformatf("%s done in cycle %0d with no operation in flight", NAME[lane], cycle));
      end else begin
        operation = pending[lane].pop_front();
        finished[lane]++;
        word  = case_word(lane, operation.index);
        label = $sformatf("%s case %0d (x %0d, y %0d) started in cycle %0d", NAME[lane],
                          operation.index, $signed(word[19:0]), $signed(word[39:20]), operation.begun);
        if (cycle - operation.begun != longint'(LATENCY[lane])) begin
          fail(LATENCY_MISS, $sformatf("%s: done after %0d cycles, expected %0d", label,
                                       cycle - operation.begun, LATENCY[lane]));
        end
        if (magnitude[lane] !== word[59:40]) begin
          fail(MAGNITUDE_MISS, $sformatf("%s: magnitude %0d, model %0d", label, magnitude[lane],
                                         $signed(word[59:40])));
        end
        if (quadrant[lane] !== word[60]) begin
          fail(QUADRANT_MISS, $sformatf("%s: quadrant %b, model %b", label, quadrant[lane], word[60]));
        end
        if (direction[lane] !== word[76:61]) begin
          fail(DIRECTION_MISS, $sformatf("%s: direction %h, model %h", label, direction[lane], word[76:61]));
        end
        if (tag_out[lane] !== operation.tag) begin
          fail(TAG_MISS, $sformatf("%s: tag %0d, started with %0d", label, tag_out[lane], operation.tag));
        end
      end
    end else if (done[lane] !== 1'b0) begin
      fail(DONE_STRAY, $sformatf("%s done is %b in cycle %0d", NAME[lane], done[lane], cycle));
    end else if ((pending[lane].size() != 0)
                 && (cycle - pending[lane][0].begun > longint'(LATENCY[lane]))) begin
      operation = pending[lane].pop_front();
      fail(DONE_MISSING, $sformatf("%s case %0d started in cycle %0d: no done by cycle %0d", NAME[lane],
                                   operation.index, operation.begun, cycle));
    end
  endtask

  // Check both lanes
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) check_lane(lane);
    cycle++;
  end

  // Drive helpers, called just after a falling edge
  task automatic drive_idle(input int lane);
    reset[lane]  = 1'b0;
    start[lane]  = 1'b0;
    x_in[lane]   = 20'($urandom);
    y_in[lane]   = 20'($urandom);
    tag_in[lane] = TAG_BITS'($urandom);
  endtask

  task automatic drive_start(input int lane, input int index);
    logic [127:0] word;

    if (collides(history[lane], 1)) begin
      fail(BENCH_MISS, $sformatf("bench started %s case %0d in an occupied slot", NAME[lane], index));
    end
    word               = case_word(lane, index);
    reset[lane]        = 1'b0;
    start[lane]        = 1'b1;
    x_in[lane]         = word[19:0];
    y_in[lane]         = word[39:20];
    tag_in[lane]       = TAG_BITS'($urandom);
    start_index[lane]  = index;
  endtask

  task automatic drive_next(input int lane);
    drive_start(lane, next_case[lane]);
    next_case[lane] = (next_case[lane] + 1) % COUNT;
  endtask

  // Hold reset for a number of cycles
  task automatic apply_reset(input int lane, input int length);
    repeat (length) begin
      @(negedge clk);
      drive_idle(lane);
      reset[lane] = 1'b1;
    end
  endtask

  // Idle until every operation is back, then long enough to see a stray done
  task automatic drain(input int lane);
    do begin
      @(negedge clk);
      drive_idle(lane);
    end while (pending[lane].size() != 0);
    repeat (LATENCY[lane] + 4) begin
      @(negedge clk);
      drive_idle(lane);
    end
  endtask

  // Start one operation at a time on an empty ring
  task automatic run_single(input int lane);
    for (int count = 0; count < SINGLES; count++) begin
      @(negedge clk);
      drive_next(lane);
      drain(lane);
      repeat ($urandom_range(6, 0)) begin
        @(negedge clk);
        drive_idle(lane);
      end
    end
  endtask

  // Start four operations back to back once the ring has been free for gap cycles
  task automatic burst(input int lane, input int gap);
    int wait_left;

    wait_left = gap;
    forever begin
      @(negedge clk);
      if (history[lane][11:0] == 0) begin
        if (wait_left == 0) break;
        wait_left--;
      end
      drive_idle(lane);
    end
    drive_next(lane);
    repeat (3) begin
      @(negedge clk);
      drive_next(lane);
    end
  endtask

  task automatic run_bursts(input int lane);
    for (int count = 0; count < BURSTS; count++) begin
      burst(lane, ($urandom_range(3, 0) == 0) ? $urandom_range(20, 1) : 0);
    end
    drain(lane);
  endtask

  // Start at random whenever the model allows it, for a number of cycles or starts
  task automatic random_traffic(input int lane, input int cycles, input int starts);
    int percent;
    int idle;
    int count;

    percent = 50;
    idle    = 0;
    count   = 0;
    for (int step = 0; (step < cycles) && (count < starts); step++) begin
      @(negedge clk);
      if ($urandom_range(63, 0) == 0) begin
        case ($urandom_range(3, 0))
          0: percent = 100;
          1: percent = 60;
          2: percent = 30;
          default: percent = 10;
        endcase
      end
      if ($urandom_range(99, 0) == 0) idle = $urandom_range(40, 1);
      if (idle > 0) begin
        idle--;
        drive_idle(lane);
      end else if (!collides(history[lane], 1) && ($urandom_range(99, 0) < percent)) begin
        drive_next(lane);
        count++;
      end else begin
        drive_idle(lane);
      end
    end
  endtask

  // Random traffic until every case has run
  task automatic run_random(input int lane);
    random_traffic(lane, 1 << 30, RANDOM_STARTS);
    drain(lane);
  endtask

  // Reset with operations in flight, then resume at once or after a few cycles
  task automatic run_reset(input int lane);
    for (int episode = 0; episode < RESETS; episode++) begin

      // Reset after random traffic or a given time after a burst
      if (episode % 2 == 0) begin
        random_traffic(lane, $urandom_range(60, 4), 1 << 30);
      end else begin
        burst(lane, 0);
        repeat ((episode / 2) % (LATENCY[lane] + 1)) begin
          @(negedge clk);
          drive_idle(lane);
        end
      end
      apply_reset(lane, $urandom_range(3, 1));

      // Resume at once or after a few cycles
      repeat ($urandom_range(3, 0)) begin
        @(negedge clk);
        drive_idle(lane);
      end
    end
    random_traffic(lane, 200, 1 << 30);
    drain(lane);
  endtask

  // Full-scale and near-zero inputs from the case files, as tightly as allowed
  task automatic run_extremes(input int lane);
    int position;

    position = 0;
    while (position < extreme_case[lane].size()) begin
      @(negedge clk);
      if (collides(history[lane], 1)) begin
        drive_idle(lane);
      end else begin
        drive_start(lane, extreme_case[lane][position]);
        position++;
      end
    end
    drain(lane);
  endtask

  // Take one lane through every part, in step with the other lane
  task automatic run_lane(input int lane);

    // Seed after the first falling edge, by which time the setup at time zero is over
    @(negedge clk);
    void'($urandom(seed + lane));
    apply_reset(lane, 4);
    for (int number = 0; number < PARTS; number++) begin
      wait (part_number == number);
      case (number)
        0:       run_single(lane);
        1:       run_bursts(lane);
        2:       run_random(lane);
        3:       run_reset(lane);
        default: run_extremes(lane);
      endcase
      parts_done[lane] = number + 1;
    end
  endtask

  initial run_lane(0);
  initial run_lane(1);

  // Release one part to both lanes and report it
  task automatic run_part(input int number);
    int    errors_before;
    int    mismatches_before [KINDS];
    int    started_before [LANES];
    int    dropped_before [LANES];
    string detail;

    errors_before     = errors;
    mismatches_before = mismatches;
    for (int lane = 0; lane < LANES; lane++) begin
      started_before[lane] = started[lane];
      dropped_before[lane] = dropped[lane];
    end
    part = PART_NAME[number];
    $display("cordic_fold: part %s from cycle %0d", part, cycle);
    part_number = number;
    wait ((parts_done[0] > number) && (parts_done[1] > number));

    // Check one done per start
    for (int lane = 0; lane < LANES; lane++) begin
      if (started[lane] != finished[lane] + dropped[lane] + pending[lane].size()) begin
        fail(COUNT_MISS, $sformatf("%s: %0d starts, %0d done, %0d dropped by reset", NAME[lane],
                                   started[lane], finished[lane], dropped[lane]));
      end
    end

    if (errors == errors_before) begin
      $display("PASS %s: phase %0d operations (%0d dropped by reset), real %0d (%0d dropped) by cycle %0d",
               part, started[0] - started_before[0], dropped[0] - dropped_before[0],
               started[1] - started_before[1], dropped[1] - dropped_before[1], cycle);
    end else begin

      // List the mismatches by kind
      detail = "";
      for (int kind = 0; kind < KINDS; kind++) begin
        if (mismatches[kind] != mismatches_before[kind]) begin
          detail = {detail, $sformatf(", %s %0d", KIND_NAME[kind],
                                      mismatches[kind] - mismatches_before[kind])};
        end
      end
      $display("FAIL %s: %0d mismatches%s", part, errors - errors_before, detail);
    end
  endtask

  // Run the parts in order
  initial begin
    cycle       = 0;
    part        = "setup";
    part_number = -1;
    errors      = 0;
    for (int kind = 0; kind < KINDS; kind++) mismatches[kind] = 0;

    // Hold reset from time zero, so that no edge meets the power-up state outside reset
    for (int lane = 0; lane < LANES; lane++) begin
      live[lane]        = 1'b0;
      history[lane]     = '0;
      next_case[lane]   = 0;
      start_index[lane] = 0;
      started[lane]     = 0;
      finished[lane]    = 0;
      dropped[lane]     = 0;
      parts_done[lane]  = 0;
      drive_idle(lane);
      reset[lane] = 1'b1;
    end

    // Load the cases
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh({`VECTOR_DIR, "/cordic_phase.hex"}, phase_case);
    $readmemh({`VECTOR_DIR, "/cordic_real.hex"}, real_case);

    // Collect the extreme cases
    for (int index = 0; index < COUNT; index++) begin
      if (extreme(phase_case[index])) extreme_case[0].push_back(index);
      if (extreme(real_case[index])) extreme_case[1].push_back(index);
    end
    $display("cordic_fold: %0d cases per lane, %0d and %0d extreme, seed %0d", COUNT,
             extreme_case[0].size(), extreme_case[1].size(), seed);

    for (int number = 0; number < PARTS; number++) run_part(number);

    if (errors == 0) begin
      $display("cordic_fold: %0d phase and %0d real operations checked", finished[0], finished[1]);
    end else begin
      $display("cordic_fold: %0d mismatches in all", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("FAIL watchdog: %s still running after %0d cycles", part, WATCHDOG);
    $finish;
  end

endmodule
