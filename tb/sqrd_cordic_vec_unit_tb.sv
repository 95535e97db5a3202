// Shared vectoring CORDIC unit bench

module sqrd_cordic_vec_unit_tb;

  localparam int COUNT = 4000;
  localparam int TAG_BITS = 5;
  localparam int SINGLES = 48;
  localparam int DENSE_CYCLES = 40000;
  localparam int RESETS = 96;
  localparam int WATCHDOG = 200000;
  localparam int PROGRESS = 10000;
  localparam int REPORTED = 5;

  // Entries of the pipeline
  localparam int ENTRIES = 2;
  localparam int TURN = 0;
  localparam int DIRECT = 1;
  localparam string ENTRY_NAME [ENTRIES] = '{"turn", "direct"};
  localparam int LATENCY [ENTRIES] = '{19, 18};

  // Case files, a case referred to as file * COUNT + line
  localparam int FILES = 3;
  localparam int PHASE_FILE = 0;
  localparam int DIRECT_FILE = 2;
  localparam string FILE_NAME [FILES] = '{"cordic_phase", "cordic_real", "cordic_direct"};

  localparam int PARTS = 5;
  localparam string PART_NAME [PARTS] = '{"single", "dense", "offsets", "reset", "extremes"};

  typedef enum int {MAGNITUDE_MISS, QUADRANT_MISS, DIRECTION_MISS, TAG_MISS, ENTRY_MISS, DONE_MISSING,
                    DONE_STRAY, BENCH_MISS, KINDS} kind_t;
  localparam string KIND_NAME [KINDS] = '{"magnitude", "quadrant", "direction", "tag", "done_direct",
                                          "missing done", "stray done", "bench"};

  typedef enum int {MIXED, TURN_RUN, DIRECT_RUN, PAIRS, IDLE} traffic_t;

  typedef struct {
    longint              begun;
    int                  entry;
    int                  reference;
    logic [TAG_BITS-1:0] tag;
  } operation_t;

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic                       reset;
  logic                       turn_start;
  logic signed [19:0]         turn_x;
  logic signed [19:0]         turn_y;
  logic        [TAG_BITS-1:0] turn_tag;
  logic                       direct_start;
  logic signed [19:0]         direct_x;
  logic signed [19:0]         direct_y;
  logic        [TAG_BITS-1:0] direct_tag;
  logic                       done;
  logic                       done_direct;
  logic        [TAG_BITS-1:0] done_tag;
  logic signed [19:0]         magnitude;
  logic                       quadrant;
  logic        [15:0]         direction;

  sqrd_cordic_vec #(
    .TAG_BITS (TAG_BITS)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .turn_start   (turn_start),
    .turn_x       (turn_x),
    .turn_y       (turn_y),
    .turn_tag     (turn_tag),
    .direct_start (direct_start),
    .direct_x     (direct_x),
    .direct_y     (direct_y),
    .direct_tag   (direct_tag),
    .done         (done),
    .done_direct  (done_direct),
    .done_tag     (done_tag),
    .magnitude    (magnitude),
    .quadrant     (quadrant),
    .direction    (direction)
  );

  // Cases from the model
  logic [127:0] case_words [0:FILES*COUNT-1];
  int           pool [ENTRIES][$];
  int           extreme_pool [ENTRIES][$];
  int           cursor [ENTRIES];

  // Checker state
  longint     cycle;
  bit         live;
  operation_t due [longint];
  int         driven_case [ENTRIES];
  int         started [ENTRIES];
  int         finished [ENTRIES];
  int         dropped;
  int         both_cycles;
  int         run_length [ENTRIES];
  int         longest_run [ENTRIES];

  // Driver state
  bit       turn_before;
  traffic_t traffic;
  int       segment_left;
  int       turn_percent;
  int       direct_percent;

  // Report state
  string part;
  string note;
  int    errors;
  int    mismatches [KINDS];
  int    seed;

  // Name a case
  function automatic string case_label(input int reference);
    logic [127:0] word;

    word = case_words[reference];
    return $sformatf("%s case %0d (x %0d, y %0d)", FILE_NAME[reference / COUNT], reference % COUNT,
                     $signed(word[19:0]), $signed(word[39:20]));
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

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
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

  // Record a start and the cycle its done is due
  task automatic record_start(input int entry, input logic [TAG_BITS-1:0] tag);
    longint key;

    key = cycle + longint'(LATENCY[entry]);
    if (due.exists(key)) begin
      fail(BENCH_MISS, $sformatf("%s start in cycle %0d is due with the %s start of cycle %0d", ENTRY_NAME[entry],
                                 cycle, ENTRY_NAME[due[key].entry], due[key].begun));
    end
    due[key] = '{begun: cycle, entry: entry, reference: driven_case[entry], tag: tag};
    started[entry]++;
  endtask

  // Compare a result with the model
  task automatic compare(input operation_t operation);
    logic [127:0] word;
    string        label;

    word  = case_words[operation.reference];
    label = $sformatf("%s %s started in cycle %0d", ENTRY_NAME[operation.entry], case_label(operation.reference),
                      operation.begun);
    if (done_direct !== (operation.entry == DIRECT)) begin
      fail(ENTRY_MISS, $sformatf("%s: done_direct %b", label, done_direct));
    end
    if (magnitude !== word[59:40]) begin
      fail(MAGNITUDE_MISS, $sformatf("%s: magnitude %0d, model %0d", label, magnitude, $signed(word[59:40])));
    end
    if (quadrant !== word[60]) begin
      fail(QUADRANT_MISS, $sformatf("%s: quadrant %b, model %b", label, quadrant, word[60]));
    end
    if (direction !== word[76:61]) begin
      fail(DIRECTION_MISS, $sformatf("%s: direction %h, model %h", label, direction, word[76:61]));
    end
    if (done_tag !== operation.tag) begin
      fail(TAG_MISS, $sformatf("%s: tag %0d, started with %0d", label, done_tag, operation.tag));
    end
  endtask

  // Check the cycle that ends at this edge
  task automatic check_cycle();
    operation_t operation;

    // Skip the power-up state before the first reset edge
    if (!live) begin
      live = reset;
      return;
    end

    // Record starts and back-to-back runs
    if (!reset) begin
      if (turn_start) record_start(TURN, turn_tag);
      if (direct_start) record_start(DIRECT, direct_tag);
      if (turn_start && direct_start) both_cycles++;
      run_length[TURN]   = turn_start ? run_length[TURN] + 1 : 0;
      run_length[DIRECT] = direct_start ? run_length[DIRECT] + 1 : 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (run_length[entry] > longest_run[entry]) longest_run[entry] = run_length[entry];
      end
    end

    // Match done with the operation due in this cycle
    if (done === 1'b1) begin
      if (due.exists(cycle)) begin
        operation = due[cycle];
        due.delete(cycle);
        finished[operation.entry]++;
        compare(operation);
      end else begin
        fail(DONE_STRAY, $sformatf("done in cycle %0d (done_direct %b, tag %0d) with no operation due",
                                   cycle, done_direct, done_tag));
      end
    end else if (done !== 1'b0) begin
      fail(DONE_STRAY, $sformatf("done is %b in cycle %0d", done, cycle));
    end else if (due.exists(cycle)) begin
      operation = due[cycle];
      due.delete(cycle);

      // An operation due in a reset cycle may finish or be dropped
      if (reset) begin
        dropped++;
      end else begin
        fail(DONE_MISSING, $sformatf("%s %s started in cycle %0d: no done in cycle %0d",
                                     ENTRY_NAME[operation.entry], case_label(operation.reference), operation.begun,
                                     cycle));
      end
    end

    // Drop the operations in flight at a reset edge
    if (reset) begin
      dropped += due.num();
      due.delete();
      run_length = '{0, 0};
    end
  endtask

  always @(posedge clk) begin
    check_cycle();
    cycle++;
  end

  // Drive one cycle just after a falling edge, with garbage on every idle input
  task automatic drive_cases(input bit turn, input int turn_case, input bit direct, input int direct_case);
    logic [127:0] word;

    if (direct && turn_before) begin
      fail(BENCH_MISS, $sformatf("direct start right after a turn start in cycle %0d", cycle));
      direct = 1'b0;
    end
    reset        = 1'b0;
    turn_start   = turn;
    direct_start = direct;
    turn_x       = 20'($urandom);
    turn_y       = 20'($urandom);
    turn_tag     = TAG_BITS'($urandom);
    direct_x     = 20'($urandom);
    direct_y     = 20'($urandom);
    direct_tag   = TAG_BITS'($urandom);
    if (turn) begin
      word                = case_words[turn_case];
      turn_x              = word[19:0];
      turn_y              = word[39:20];
      driven_case[TURN]   = turn_case;
    end
    if (direct) begin
      word                = case_words[direct_case];
      direct_x            = word[19:0];
      direct_y            = word[39:20];
      driven_case[DIRECT] = direct_case;
    end
    turn_before = turn;
  endtask

  function automatic int next_case(input int entry);
    int reference;

    reference     = pool[entry][cursor[entry]];
    cursor[entry] = (cursor[entry] + 1) % pool[entry].size();
    return reference;
  endfunction

  task automatic drive(input bit turn, input bit direct);
    drive_cases(turn, turn ? next_case(TURN) : 0, direct, direct ? next_case(DIRECT) : 0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive(1'b0, 1'b0);
    end
  endtask

  task automatic hold_reset(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive(1'b0, 1'b0);
      reset       = 1'b1;
      turn_before = 1'b0;
    end
  endtask

  // Idle until every operation is back, then long enough to see a stray done
  task automatic drain();
    do begin
      @(negedge clk);
      drive(1'b0, 1'b0);
    end while (due.num() != 0);
    idle(LATENCY[TURN] + 4);
  endtask

  // Pick a kind of traffic, its length and its start rates
  task automatic next_segment();
    int roll;

    roll = $urandom_range(99, 0);
    if (roll < 40) begin
      traffic      = MIXED;
      segment_left = $urandom_range(400, 20);
    end else if (roll < 55) begin
      traffic      = TURN_RUN;
      segment_left = $urandom_range(200, 16);
    end else if (roll < 70) begin
      traffic      = DIRECT_RUN;
      segment_left = $urandom_range(200, 16);
    end else if (roll < 85) begin
      traffic      = PAIRS;
      segment_left = $urandom_range(60, 4);
    end else begin
      traffic      = IDLE;
      segment_left = $urandom_range(30, 1);
    end
    case ($urandom_range(5, 0))
      0: turn_percent = 10;
      1: turn_percent = 25;
      2: turn_percent = 50;
      3: turn_percent = 75;
      4: turn_percent = 90;
      default: turn_percent = 100;
    endcase
    direct_percent = (turn_percent >= 75) ? $urandom_range(100, 10) : $urandom_range(100, 40);
  endtask

  // Start at random on both entries whenever the rule allows it
  task automatic random_traffic(input int cycles);
    bit turn;
    bit direct;

    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      if (segment_left == 0) next_segment();
      segment_left--;
      case (traffic)
        MIXED: begin
          turn   = chance(turn_percent);
          direct = chance(direct_percent);
        end
        TURN_RUN: begin
          turn   = 1'b1;
          direct = chance(20);
        end
        DIRECT_RUN: begin
          turn   = 1'b0;
          direct = 1'b1;
        end
        PAIRS: begin
          turn   = !turn_before;
          direct = !turn_before;
        end
        default: begin
          turn   = 1'b0;
          direct = 1'b0;
        end
      endcase
      drive(turn, direct && !turn_before);
      if ((part == "dense") && (cycle % longint'(PROGRESS) == 0)) begin
        $display("cordic_vec: dense at cycle %0d, %0d turn and %0d direct operations back", cycle,
                 finished[TURN], finished[DIRECT]);
      end
    end
  endtask

  // Start one operation at a time on an empty pipeline, entries in turn
  task automatic run_single();
    for (int count = 0; count < SINGLES; count++) begin
      @(negedge clk);
      drive(count % 2 == TURN, count % 2 == DIRECT);
      drain();
    end
    note = $sformatf("%0d operations on an empty pipeline", SINGLES);
  endtask

  task automatic run_dense();
    random_traffic(DENSE_CYCLES);
    note = $sformatf("%0d cycles of mixed traffic", DENSE_CYCLES);
  endtask

  // Follow turn runs of several lengths by a direct run from each legal offset after the last turn
  task automatic run_offsets();
    int lengths [6];
    int sequences;

    lengths   = '{1, 2, 3, 6, 19, 0};
    sequences = 0;
    foreach (lengths[number]) begin
      for (int offset = 0; offset <= LATENCY[TURN] + 2; offset++) begin
        int length;

        length = (lengths[number] == 0) ? $urandom_range(40, 1) : lengths[number];
        if ((offset == 1) || ((offset == 0) && (length > 1))) continue;

        // Start the turn run, the last turn alongside a direct start at offset zero
        for (int step = 0; step < length; step++) begin
          @(negedge clk);
          drive(1'b1, (offset == 0) && (step == length - 1));
        end

        // Start the direct run at the offset
        if (offset > 0) begin
          idle(offset - 1);
          repeat ($urandom_range(5, 1)) begin
            @(negedge clk);
            drive(1'b0, 1'b1);
          end
        end
        sequences++;
      end
    end
    note = $sformatf("%0d turn runs, direct starts at offsets 0 and 2 to %0d", sequences, LATENCY[TURN] + 2);
  endtask

  // Reset with operations in flight, then resume at once
  task automatic run_reset();
    int dropped_before;

    dropped_before = dropped;
    for (int episode = 0; episode < RESETS; episode++) begin
      random_traffic($urandom_range(60, 1));
      hold_reset((episode % 8 == 7) ? $urandom_range(30, 20) : $urandom_range(3, 1));
      if (episode % 2 == 0) begin
        @(negedge clk);
        drive(1'b1, 1'b1);
      end
    end
    random_traffic(400);
    note = $sformatf("%0d resets, %0d operations dropped by them", RESETS, dropped - dropped_before);
  endtask

  // Pack the extreme cases, keeping the first micro-rotation as busy as the rule allows
  task automatic run_extremes();
    int     position [ENTRIES];
    int     turns_left;
    bit     turn;
    bit     direct;
    longint first_cycle;

    position    = '{0, 0};
    turns_left  = 0;
    first_cycle = cycle;
    while ((position[TURN] < extreme_pool[TURN].size()) || (position[DIRECT] < extreme_pool[DIRECT].size())) begin
      @(negedge clk);
      turn = 1'b0;
      if (position[TURN] < extreme_pool[TURN].size()) begin
        if (turn_before) begin
          turn = (turns_left > 0) || (position[DIRECT] >= extreme_pool[DIRECT].size());
        end else begin
          turn = ($urandom_range(2, 0) == 0) || (position[DIRECT] >= extreme_pool[DIRECT].size());
          if (turn) turns_left = $urandom_range(6, 0) + 1;
        end
        if (turn) turns_left--;
      end
      direct = !turn_before && (position[DIRECT] < extreme_pool[DIRECT].size());
      drive_cases(turn, turn ? extreme_pool[TURN][position[TURN]] : 0,
                  direct, direct ? extreme_pool[DIRECT][position[DIRECT]] : 0);
      if (turn) position[TURN]++;
      if (direct) position[DIRECT]++;
    end
    note = $sformatf("%0d turn and %0d direct extreme cases in %0d cycles", extreme_pool[TURN].size(),
                     extreme_pool[DIRECT].size(), cycle - first_cycle);
  endtask

  // Run one part, drain the pipeline and report
  task automatic run_part(input int number);
    int     errors_before;
    int     mismatches_before [KINDS];
    int     started_before [ENTRIES];
    int     dropped_before;
    int     both_before;
    longint first_cycle;
    string  detail;

    errors_before     = errors;
    mismatches_before = mismatches;
    started_before    = started;
    dropped_before    = dropped;
    both_before       = both_cycles;
    longest_run       = '{0, 0};
    first_cycle       = cycle;
    part              = PART_NAME[number];
    $display("cordic_vec: part %s from cycle %0d", part, cycle);

    case (number)
      0:       run_single();
      1:       run_dense();
      2:       run_offsets();
      3:       run_reset();
      default: run_extremes();
    endcase
    drain();

    if (errors == errors_before) begin
      $display("PASS %s: %s; operations %0d turn and %0d direct, cycles with both %0d, longest runs %0d turn and %0d direct, cycles %0d to %0d",
               part, note, started[TURN] - started_before[TURN], started[DIRECT] - started_before[DIRECT],
               both_cycles - both_before, longest_run[TURN], longest_run[DIRECT], first_cycle, cycle);
    end else begin

      // List the mismatches by kind
      detail = "";
      for (int kind = 0; kind < KINDS; kind++) begin
        if (mismatches[kind] != mismatches_before[kind]) begin
          detail = {detail, $sformatf(", %s %0d", KIND_NAME[kind], mismatches[kind] - mismatches_before[kind])};
        end
      end
      $display("FAIL %s: %0d mismatches%s", part, errors - errors_before, detail);
    end
  endtask

  // Load the case files and check that every line arrived
  task automatic load();
    string path;
    int    file;
    int    missing;

    // Mark every word first, since a two-state simulation has no X to show a
    // missing line; bit 127 is never set in a case
    foreach (case_words[reference]) case_words[reference] = '1;
    for (int number = 0; number < FILES; number++) begin
      path = {`VECTOR_DIR, "/", FILE_NAME[number], ".hex"};
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("FAIL setup: cannot open %s", path);
        $finish;
      end
      $fclose(file);
      $readmemh(path, case_words, number * COUNT, number * COUNT + COUNT - 1);
      missing = 0;
      for (int line = 0; line < COUNT; line++) begin
        if (case_words[number * COUNT + line][127]) missing++;
      end
      if (missing != 0) begin
        $display("FAIL setup: %0d of %0d cases missing in %s", missing, COUNT, path);
        $finish;
      end
    end
  endtask

  // Add a case to an entry's pools
  task automatic add_case(input int entry, input int reference);
    pool[entry].push_back(reference);
    if (extreme(case_words[reference])) extreme_pool[entry].push_back(reference);
  endtask

  // Build the case pools of both entries, interleaving the files. A case
  // with x >= 0 serves both entries, since the quadrant stage leaves it alone.
  task automatic build_pools();
    for (int line = 0; line < COUNT; line++) begin
      for (int number = 0; number < FILES; number++) begin
        int reference;

        reference = number * COUNT + line;
        if ((number != DIRECT_FILE) || !case_words[reference][19]) add_case(TURN, reference);
        if ((number != PHASE_FILE) || !case_words[reference][19]) add_case(DIRECT, reference);
      end
    end
  endtask

  // Run the parts in order
  initial begin
    cycle        = 0;
    live         = 1'b0;
    part         = "setup";
    errors       = 0;
    mismatches   = '{default: 0};
    started      = '{0, 0};
    finished     = '{0, 0};
    cursor       = '{0, 0};
    dropped      = 0;
    both_cycles  = 0;
    run_length   = '{0, 0};
    longest_run  = '{0, 0};
    segment_left = 0;
    turn_before  = 1'b0;

    // Hold reset from time zero, so that no edge meets the power-up state outside reset
    drive(1'b0, 1'b0);
    reset = 1'b1;

    // Load the cases
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    load();
    build_pools();
    $display("cordic_vec: %0d turn and %0d direct cases, %0d and %0d extreme, seed %0d", pool[TURN].size(),
             pool[DIRECT].size(), extreme_pool[TURN].size(), extreme_pool[DIRECT].size(), seed);

    // Seed after the first falling edge, by which time the setup at time zero is over
    @(negedge clk);
    void'($urandom(seed));
    hold_reset(4);
    idle(LATENCY[TURN] + 4);

    for (int number = 0; number < PARTS; number++) run_part(number);

    if (errors == 0) begin
      $display("cordic_vec: %0d turn and %0d direct operations checked, %0d dropped by reset", finished[TURN],
               finished[DIRECT], dropped);
    end else begin
      $display("cordic_vec: %0d mismatches in all", errors);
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
