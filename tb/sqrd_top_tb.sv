// Roselite-SQRD top-level testbench

`timescale 1ns/1ps

module sqrd_top_tb;

  localparam int MAX_CASES = 512;
  localparam int MAX_TONES = 64;
  localparam int TONE_WORDS = 16;
  localparam int RESULT_WORDS = 15;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TONES_IN_ADDRESS = 12'h00C;
  localparam logic [11:0] TONES_OUT_ADDRESS = 12'h010;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h018;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h5351_5244;
  localparam logic [31:0] CTRL_RESET = 32'h003F_FF00;
  localparam logic [31:0] CTRL_BITS = 32'h003F_FF01;

  localparam real HCLK_PERIOD = 4.06901;
  localparam int COMPUTE_RESET_CYCLES = 32;
  localparam real CYCLES_PER_TONE_LIMIT = 40.0;
  localparam int FABRIC_RESET_CYCLES = 4;

  // A snapshot is at most 12 HCLK cycles old, so counters are read after 20.
  localparam int SNAPSHOT_CYCLES = 20;

  // The synchronized reset acts 3 clk cycles after rst_n falls. Counting
  // falling edges adds one more, since rst_n can fall anywhere in a cycle.
  localparam int RESET_GRACE = 4;

  // Inputs change away from the clock edges. Verilator lets a design's
  // flip-flops see a value that the bench assigns on the same edge.
  localparam real AHB_SKEW = 0.5;

  // clocks and resets
  real clk_period = 0.90422;
  real clk_half = 0.45211;
  logic clk = 1'b0;
  logic HCLK = 1'b0;
  logic rst_n = 1'b0;
  logic HRESETn = 1'b0;

  // estimator stream
  logic est_valid = 1'b0;
  logic est_last = 1'b0;
  logic [127:0] est_data = '0;
  wire est_ready;

  // detector stream
  wire det_valid;
  wire det_last;
  wire [127:0] det_data;
  logic det_ready = 1'b0;

  // AHB-Lite
  logic HSEL = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = 2'b00;
  logic HWRITE = 1'b0;
  logic [2:0] HSIZE = 3'b010;
  logic [2:0] HBURST = 3'b000;
  logic [3:0] HPROT = 4'b0011;
  logic [31:0] HWDATA = '0;
  wire HREADY;
  wire [31:0] HRDATA;
  wire HREADYOUT;
  wire HRESP;
  wire irq;
  logic other_slave_wait = 1'b0;

  // scan, held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  assign HREADY = HREADYOUT && !other_slave_wait;

  sqrd_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .HCLK (HCLK),
    .HRESETn (HRESETn),
    .est_valid (est_valid),
    .est_last (est_last),
    .est_data (est_data),
    .est_ready (est_ready),
    .det_valid (det_valid),
    .det_last (det_last),
    .det_data (det_data),
    .det_ready (det_ready),
    .HSEL (HSEL),
    .HADDR (HADDR),
    .HTRANS (HTRANS),
    .HWRITE (HWRITE),
    .HSIZE (HSIZE),
    .HBURST (HBURST),
    .HPROT (HPROT),
    .HWDATA (HWDATA),
    .HREADY (HREADY),
    .HRDATA (HRDATA),
    .HREADYOUT (HREADYOUT),
    .HRESP (HRESP),
    .irq (irq),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run state
  string test_name = "workload";
  string phase = "start";
  int seed = 1;
  bit bench_started = 1'b0;
  realtime watchdog_ns = 20000.0;

  // test cases
  logic [127:0] tone_memory [0:MAX_CASES*TONE_WORDS-1];
  logic [127:0] result_memory [0:MAX_CASES*RESULT_WORDS-1];
  logic [31:0] count_memory [0:0];
  string case_name [MAX_CASES];
  int case_count = 0;
  int case_pointer = 0;
  int directed_cases [$];
  bit random_cases = 1'b0;
  bit announce_cases = 1'b0;

  // register and configuration shadow
  logic [31:0] ctrl_shadow = CTRL_RESET;
  int compute_tones = 64;
  bit enable_expected = 1'b1;
  bit config_pending = 1'b0;

  // scoreboard, counted since rst_n
  int expected_case [int];
  bit expected_last [int];
  int next_batch = 0;
  int batches_accepted = 0;
  int tones_accepted = 0;
  int packets_received = 0;
  int framing_errors = 0;
  longint unsigned packet_cycle [$];

  // estimator driver state
  int compute_resets = 0;
  int batches_begun = 0;
  int batches_finished = 0;
  realtime first_word_time = 0.0;
  int driver_word = 0;
  bit driver_busy = 1'b0;
  bit last_batch_aborted = 1'b0;
  int est_gap_percent = 0;
  int est_timeout = 15000;
  int est_transfers = 0;
  realtime driver_time = -1.0;

  // detector ready pattern
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_longest = 1;
  int stall_left = 0;
  bit ready_held_low = 1'b0;
  int drain_timeout = 10000;

  // detector monitor state
  longint unsigned cycle = 0;
  logic [127:0] packet [0:RESULT_WORDS-1];
  int packet_length = 0;
  bit hold_pending = 1'b0;
  logic held_last = 1'b0;
  logic [127:0] held_data = '0;
  bit sampled = 1'b0;
  logic sampled_valid = 1'b0;
  logic sampled_last = 1'b0;
  logic [127:0] sampled_data = '0;

  // reset monitor state
  int reset_low_cycles = 0;
  realtime reset_rise_time = 0.0;
  bit fresh_after_reset = 1'b0;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string reason);
    $display("[%10.1f ns] %s, %s: %s", $realtime, test_name, phase, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic start_phase(input string name);
    phase = name;
    note(name);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and watchdog

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period) == 0) clk_period = 0.90422;
    clk_half = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(1.7);
    forever #(HCLK_PERIOD / 2.0) HCLK = ~HCLK;
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #1.0;
    while ($realtime < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
  end

  // ---------------------------------------------------------------------------
  // Test cases

  function automatic bit file_exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_cases();
    int file;
    int number;
    int lines;
    string line;
    string name;
    string order;
    string flags;
    logic [127:0] header;
    string required [11];

    // check the files
    if (!file_exists("tests/cases/tones.hex")) fail("tests/cases/tones.hex is missing");
    if (!file_exists("tests/cases/results.hex")) fail("tests/cases/results.hex is missing");
    if (!file_exists("tests/cases/count.hex")) fail("tests/cases/count.hex is missing");

    // load the words
    $readmemh("tests/cases/tones.hex", tone_memory);
    $readmemh("tests/cases/results.hex", result_memory);
    $readmemh("tests/cases/count.hex", count_memory);
    case_count = count_memory[0];
    if (case_count < 1 || case_count > MAX_CASES) fail($sformatf("count.hex holds %0d tones", case_count));

    // read the names and cross-check order and flags
    file = $fopen("tests/cases/index.txt", "r");
    if (file == 0) fail("tests/cases/index.txt is missing");
    lines = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#") continue;
      if ($sscanf(line, "%d %s %s %s", number, name, order, flags) != 4 || number != lines
          || order.len() != 4 || flags.len() != 14)
        fail($sformatf("unreadable line in index.txt: %s", line));
      header = result_memory[number * RESULT_WORDS];
      for (int j = 0; j < 4; j++)
        if (int'(header[24 + 2 * j +: 2]) != order.getc(j) - "0")
          fail($sformatf("index.txt order of %s disagrees with results.hex", name));
      for (int k = 0; k < 14; k++)
        if (header[32 + k] != (flags.getc(k) == "1"))
          fail($sformatf("index.txt flags of %s disagree with results.hex", name));
      case_name[number] = name;
      if (name.len() < 7 || name.substr(0, 6) != "random_") directed_cases.push_back(number);
      lines++;
    end
    $fclose(file);
    if (lines != case_count) fail($sformatf("index.txt names %0d tones, count.hex %0d", lines, case_count));

    // check the directed set
    required = '{"quadrants", "all_minus_one_minus_j", "h1_equals_h0", "h1_minus_h0", "zero_column",
                 "full_scale_column", "all_zero", "column3_least", "equal_norms", "saturated_r",
                 "saturated_last_z"};
    foreach (required[r]) begin
      bit found = 1'b0;
      foreach (directed_cases[d])
        if (case_name[directed_cases[d]].len() >= required[r].len()
            && case_name[directed_cases[d]].substr(0, required[r].len() - 1) == required[r])
          found = 1'b1;
      if (!found) fail($sformatf("directed case %s is missing from index.txt", required[r]));
    end
    note($sformatf("loaded %0d tones, %0d of them directed", case_count, directed_cases.size()));
  endtask

  function automatic int take_case();
    int picked;
    if (random_cases) return $urandom_range(case_count - 1);
    picked = case_pointer;
    case_pointer = (case_pointer + 1) % case_count;
    return picked;
  endfunction

  // ---------------------------------------------------------------------------
  // Detector ready pattern

  // Change det_ready a quarter cycle after the edge, so that a det_ output
  // that follows it combinationally shows up as a change in mid-cycle.
  always @(posedge clk) begin
    #(clk_half / 2.0);
    sampled_valid = det_valid;
    sampled_last = det_last;
    sampled_data = det_data;
    sampled = 1'b1;
    if (ready_held_low) begin
      det_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      det_ready = 1'b0;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_longest - 1);
      det_ready = 1'b0;
    end else begin
      det_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Stream monitors

  always @(negedge clk) begin
    if (bench_started) begin
      check_reset_quiet();
      check_estimator();
      check_detector();
    end
  end

  task automatic check_reset_quiet();
    if (!rst_n) reset_low_cycles++;
    else reset_low_cycles = 0;

    // check outputs held in reset
    if (reset_low_cycles > RESET_GRACE) begin
      if (est_ready) fail("est_ready high while rst_n is low");
      if (det_valid) fail("det_valid high while rst_n is low");
    end

    // check the wait for the register set
    if (rst_n && est_ready && $realtime - reset_rise_time < 3.0 * clk_period + HCLK_PERIOD)
      fail("est_ready high before the register set can have arrived after rst_n");
    if (fresh_after_reset && det_valid) fail("det_valid after rst_n before any new input");
  endtask

  task automatic check_estimator();
    if (est_valid && est_ready) begin
      est_transfers++;
      fresh_after_reset = 1'b0;
    end
  endtask

  task automatic check_detector();
    // check ready independence
    if (sampled && rst_n && (det_valid !== sampled_valid
        || (det_valid && (det_last !== sampled_last || det_data !== sampled_data))))
      fail("det_ outputs changed in mid-cycle when det_ready changed");

    // check hold until transfer
    if (hold_pending && reset_low_cycles == 0) begin
      if (!det_valid) fail("det_valid dropped before its word was transferred");
      if (det_last !== held_last || det_data !== held_data) fail("det_ word changed before its transfer");
    end
    hold_pending = det_valid && !det_ready;
    held_last = det_last;
    held_data = det_data;

    // collect words
    if (det_valid && det_ready) begin
      if (det_last && packet_length != RESULT_WORDS - 1)
        fail($sformatf("det_last on word %0d of a packet", packet_length));
      if (!det_last && packet_length == RESULT_WORDS - 1) fail("no det_last on word 14 of a packet");
      packet[packet_length] = det_data;
      packet_length++;
      if (det_last) begin
        check_packet();
        packet_length = 0;
      end
    end
  endtask

  function automatic logic [127:0] expected_header(input int case_index, input int batch, input int tone,
                                                   input bit last);
    logic [127:0] header;
    header = result_memory[case_index * RESULT_WORDS];
    header[7:0] = batch[7:0];
    header[13:8] = tone[5:0];
    header[16] = last;
    return header;
  endfunction

  task automatic check_packet();
    int batch;
    int tone;
    int key;
    int case_index;
    logic [127:0] expected;

    // find the tone
    batch = int'(packet[0][7:0]);
    tone = int'(packet[0][13:8]);
    key = batch * MAX_TONES + tone;
    if (!expected_case.exists(key))
      fail($sformatf("unexpected or repeated packet, batch %0d tone %0d, header 0x%032x", batch, tone, packet[0]));
    case_index = expected_case[key];

    // compare every word
    for (int w = 0; w < RESULT_WORDS; w++) begin
      expected = (w == 0) ? expected_header(case_index, batch, tone, expected_last[key])
                          : result_memory[case_index * RESULT_WORDS + w];
      if (packet[w] !== expected)
        fail($sformatf("batch %0d tone %0d (%s) word %0d is 0x%032x, expected 0x%032x",
                       batch, tone, case_name[case_index], w, packet[w], expected));
    end
    expected_case.delete(key);
    expected_last.delete(key);
    packets_received++;
    packet_cycle.push_back(cycle);
    if (announce_cases)
      note($sformatf("%s matches: order %0d%0d%0d%0d, saturation flags 0x%04x", case_name[case_index],
                     packet[0][25:24], packet[0][27:26], packet[0][29:28], packet[0][31:30], packet[0][45:32]));
  endtask

  // AHB slave rules
  always @(negedge HCLK) begin
    if (bench_started && HREADYOUT !== 1'b1) fail("HREADYOUT low");
    if (bench_started && HRESP !== 1'b0) fail("HRESP not OKAY");
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size = 3'b010,
                             input logic [2:0] burst = 3'b000, input logic [3:0] protection = 4'b0011);
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = 2'b10;
    HWRITE = write;
    HSIZE = size;
    HBURST = burst;
    HPROT = protection;
  endtask

  task automatic ahb_edge();
    @(posedge HCLK);
    #(AHB_SKEW);
  endtask

  task automatic ahb_idle();
    HSEL = 1'b0;
    HTRANS = 2'b00;
    HWRITE = 1'b0;
  endtask

  // Each phase ends on the rising edge after a falling edge that saw HREADY.
  task automatic ahb_wait_ready(output logic [31:0] read_data);
    do begin
      @(negedge HCLK);
      read_data = HRDATA;
    end while (!HREADY);
    ahb_edge();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'b010,
                           input logic [2:0] burst = 3'b000, input logic [3:0] protection = 4'b0011);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b1, address, size, burst, protection);
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = data;
    ahb_wait_ready(unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'b010);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b0, address, size);
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = 32'hDEAD_BEEF;
    ahb_wait_ready(data);
  endtask

  // write, then read in the next cycle
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, input logic [11:0] read_address,
                                output logic [31:0] readback);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b1, address);
    ahb_wait_ready(unused);
    ahb_address(1'b0, read_address);
    HWDATA = data;
    ahb_wait_ready(unused);
    ahb_idle();
    ahb_wait_ready(readback);
  endtask

  // back-to-back writes to one register
  task automatic ahb_write_series(input logic [11:0] address, input logic [31:0] first, input logic [31:0] second,
                                  input logic [31:0] third);
    logic [31:0] unused;
    ahb_edge();
    ahb_address(1'b1, address);
    ahb_wait_ready(unused);
    HWDATA = first;
    ahb_wait_ready(unused);
    HWDATA = second;
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = third;
    ahb_wait_ready(unused);
  endtask

  // an address phase the slave must not take
  task automatic ahb_ignored_write(input logic select, input logic [1:0] transfer, input logic [11:0] address,
                                   input logic [31:0] data);
    ahb_edge();
    HSEL = select;
    HADDR = address;
    HTRANS = transfer;
    HWRITE = 1'b1;
    ahb_edge();
    ahb_idle();
    HWDATA = data;
    ahb_edge();
  endtask

  // The master cancels a transfer during the first cycle of another slave's
  // error response, where HREADY is low, so the slave must not take it.
  task automatic ahb_cancelled_write(input logic [11:0] address, input logic [31:0] data);
    ahb_edge();
    other_slave_wait = 1'b1;
    ahb_address(1'b1, address);
    ahb_edge();
    other_slave_wait = 1'b0;
    ahb_idle();
    HWDATA = data;
    ahb_edge();
    ahb_edge();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, address, value & mask, expected & mask));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  function automatic logic [31:0] ctrl_word(input bit enable, input logic [7:0] mask, input int tones);
    logic [31:0] value;
    value = '0;
    value[0] = enable;
    value[15:8] = mask;
    value[21:16] = 6'(tones - 1);
    return value;
  endfunction

  // Let the register set reach the compute domain, then check STATUS.
  task automatic wait_config();
    logic [31:0] status;
    repeat (24) @(posedge HCLK);
    for (int poll = 0; poll < 64; poll++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (status[1:0] == 2'b00) return;
    end
    fail($sformatf("STATUS stays 0x%08x after a CTRL write", status));
  endtask

  task automatic configure(input bit enable, input logic [7:0] mask, input int tones);
    config_pending = 1'b1;
    ctrl_shadow = ctrl_word(enable, mask, tones);
    compute_tones = tones;
    enable_expected = enable;
    ahb_write(CTRL_ADDRESS, ctrl_shadow);
    wait_config();
    config_pending = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  function automatic void clear_compute_state();
    expected_case.delete();
    expected_last.delete();
    packet_length = 0;
    hold_pending = 1'b0;
    next_batch = 0;
    batches_accepted = 0;
    tones_accepted = 0;
    packets_received = 0;
    framing_errors = 0;
    compute_tones = int'(ctrl_shadow[21:16]) + 1;
  endfunction

  // Assert rst_n away from a clk edge and hold it for exactly its minimum.
  task automatic pulse_compute_reset(input real offset = 0.5);
    realtime low_time;
    low_time = COMPUTE_RESET_CYCLES * 2.0 * clk_half;
    if (low_time < FABRIC_RESET_CYCLES * HCLK_PERIOD) low_time = FABRIC_RESET_CYCLES * HCLK_PERIOD;
    @(posedge clk);
    #(2.0 * clk_half * offset);
    compute_resets++;
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
    clear_compute_state();
    reset_rise_time = $realtime;
    fresh_after_reset = 1'b1;
  endtask

  // Call just after a rising HCLK edge. HRESETn is then seen low on exactly four edges.
  task automatic pulse_fabric_reset();
    ahb_idle();
    HRESETn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge HCLK);
    #(AHB_SKEW);
    HRESETn = 1'b1;
    ctrl_shadow = CTRL_RESET;
    compute_tones = 64;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    HRESETn = 1'b0;
    repeat (2 * COMPUTE_RESET_CYCLES) @(posedge clk);
    ahb_edge();
    HRESETn = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    clear_compute_state();
    reset_rise_time = $realtime;
    bench_started = 1'b1;
    fresh_after_reset = 1'b1;
    ctrl_shadow = CTRL_RESET;
  endtask

  // ---------------------------------------------------------------------------
  // Estimator driver

  function automatic logic [127:0] batch_word(input int tones, input int tone_case [MAX_TONES], input int w);
    int k;
    if (w < 4 * tones) return tone_memory[tone_case[w / 4] * TONE_WORDS + w % 4];
    k = w - 4 * tones;
    return tone_memory[tone_case[k % tones] * TONE_WORDS + 4 + k / tones];
  endfunction

  // Reports no transfer when rst_n cuts the batch short.
  task automatic wait_transfer(input int reset_mark, output bit transferred);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (compute_resets != reset_mark) begin
        transferred = 1'b0;
        @(posedge clk);
        #(clk_half / 2.0);
        return;
      end
      if (est_ready) begin
        transferred = 1'b1;
        @(posedge clk);
        #(clk_half / 2.0);
        driver_time = $realtime;
        return;
      end
      waited++;
      if (waited > est_timeout) fail($sformatf("est_ready low for %0d cycles", waited));
    end
  endtask

  task automatic record_batch(input int tones, input int tone_case [MAX_TONES]);
    int key;
    if (!enable_expected) fail("a batch was accepted while the compute domain holds ENABLE = 0");
    if (tones != compute_tones)
      fail($sformatf("bench sent a batch of %0d tones while CTRL gives %0d", tones, compute_tones));
    for (int t = 0; t < tones; t++) begin
      key = next_batch * MAX_TONES + t;
      if (expected_case.exists(key)) fail($sformatf("batch %0d tone %0d still outstanding", next_batch, t));
      expected_case[key] = tone_case[t];
      expected_last[key] = (t == tones - 1);
    end
    next_batch = (next_batch + 1) % 256;
    batches_accepted++;
    tones_accepted += tones;
  endtask

  // Offer nothing more until the synchronized reset has surely acted, because
  // a word taken in the grace cycles would be lost with the batch.
  task automatic abort_batch();
    est_valid = 1'b0;
    est_last = 1'b0;
    last_batch_aborted = 1'b1;
    while (!rst_n && reset_low_cycles <= RESET_GRACE) @(posedge clk);
    driver_time = -1.0;
    driver_busy = 1'b0;
  endtask

  // Send one batch. A word number in early_last ends it there, and drop_last
  // leaves est_last low on its last word.
  task automatic send_batch(input int tones, input int tone_case [MAX_TONES], input int early_last = -1,
                            input bit drop_last = 1'b0);
    int final_word;
    int reset_mark;
    bit transferred;
    final_word = (early_last >= 0) ? early_last : TONE_WORDS * tones - 1;
    reset_mark = compute_resets;
    last_batch_aborted = 1'b0;
    driver_busy = 1'b1;
    driver_word = 0;
    if ($realtime != driver_time) begin
      @(posedge clk);
      #(clk_half / 2.0);
    end
    for (int w = 0; w <= final_word; w++) begin
      // insert estimator gaps
      while (est_gap_percent > 0 && $urandom_range(99) < est_gap_percent) begin
        est_valid = 1'b0;
        @(posedge clk);
        #(clk_half / 2.0);
      end

      // offer the word
      est_valid = 1'b1;
      est_data = batch_word(tones, tone_case, w);
      est_last = (w == final_word) && !drop_last;
      wait_transfer(reset_mark, transferred);
      if (!transferred) begin
        abort_batch();
        return;
      end

      // count the word
      driver_word = w;
      if (w == 0) begin
        batches_begun++;
        first_word_time = $realtime;
        if (early_last < 0) record_batch(tones, tone_case);
      end
    end
    if (early_last >= 0 || drop_last) framing_errors++;
    est_valid = 1'b0;
    est_last = 1'b0;
    batches_finished++;
    driver_busy = 1'b0;
  endtask

  task automatic send(input int tones, input int early_last = -1, input bit drop_last = 1'b0);
    int tone_case [MAX_TONES];
    for (int t = 0; t < MAX_TONES; t++) tone_case[t] = (t < tones) ? take_case() : 0;
    send_batch(tones, tone_case, early_last, drop_last);
  endtask

  // ---------------------------------------------------------------------------
  // Checks at the end of a phase

  task automatic wait_drain();
    int idle;
    int seen;
    idle = 0;
    seen = packets_received;
    while (expected_case.num() > 0) begin
      @(posedge clk);
      if (packets_received != seen) begin
        seen = packets_received;
        idle = 0;
      end else if (++idle > drain_timeout) begin
        foreach (expected_case[key])
          note($sformatf("missing batch %0d tone %0d (%s)", key / MAX_TONES, key % MAX_TONES,
                         case_name[expected_case[key]]));
        fail($sformatf("%0d result packets missing", expected_case.num()));
      end
    end

    // watch for extra packets
    repeat (400) @(posedge clk);
    if (packet_length != 0) fail($sformatf("%0d words of a packet with no end", packet_length));

    // check the idle handshake
    @(negedge clk);
    if (det_valid) fail("det_valid high with no packet left");
    if (rst_n && enable_expected && ctrl_shadow[0] && !est_ready)
      fail("est_ready low while the block is idle and enabled");
  endtask

  function automatic logic [31:0] events_value();
    return {8'h00, framing_errors[7:0], batches_accepted[15:0]};
  endfunction

  task automatic check_counters();
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(TONES_IN_ADDRESS, tones_accepted, "TONES_IN");
    check_register(TONES_OUT_ADDRESS, packets_received, "TONES_OUT");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS when idle");
    check_register(CTRL_ADDRESS, ctrl_shadow, "CTRL");
    note($sformatf("counters agree: %0d tones in, %0d packets out, %0d batches, %0d framing errors",
                   tones_accepted, packets_received, batches_accepted, framing_errors));
  endtask

  function automatic real packet_interval(input int skip);
    int first;
    int last;
    first = skip;
    last = packet_cycle.size() - 1 - skip;
    if (last <= first) return 0.0;
    return real'(packet_cycle[last] - packet_cycle[first]) / real'(last - first);
  endfunction

  // The irq output follows IRQ_STATUS AND IRQ_ENABLE one HCLK cycle later.
  task automatic write_and_check_irq(input logic [11:0] address, input logic [31:0] data, input bit first_level,
                                     input bit second_level, input string what);
    ahb_write(address, data);
    @(negedge HCLK);
    if (irq !== first_level) fail($sformatf("%s: irq is %0b in the cycle after the write", what, irq));
    @(negedge HCLK);
    if (irq !== second_level) fail($sformatf("%s: irq is %0b two cycles after the write", what, irq));
  endtask

  task automatic wait_irq(input bit level, input string what);
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    @(negedge HCLK);
    if (irq !== level) fail($sformatf("%s: irq is %0b", what, irq));
  endtask

  // ---------------------------------------------------------------------------
  // Workload run

  task automatic test_workload();
    real interval;
    watchdog_ns = 40000.0;
    configure(1'b1, 8'hFF, 64);

    start_phase("six batches of 64 tones back to back, det_ready high");
    packet_cycle.delete();
    for (int b = 0; b < 6; b++) send(64);
    wait_drain();

    // report throughput
    interval = packet_interval(64);
    note($sformatf("steady state over %0d packets", packet_cycle.size() - 128));
    $display("FIGURE cycles_per_tone %0.2f", interval);
    $display("FIGURE tile_cycles_per_tone %0.2f", 8.0 * interval);
    if (interval <= 0.0) fail("too few packets to measure the throughput");
    if (interval > CYCLES_PER_TONE_LIMIT)
      fail($sformatf("%0.2f cycles per tone, the limit is %0.0f", interval, CYCLES_PER_TONE_LIMIT));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Detector stall run

  task automatic test_stalls();
    watchdog_ns = 60000.0;
    random_cases = 1'b1;
    configure(1'b1, 8'hFF, 48);

    start_phase("det_ready random at 50%");
    ready_percent = 50;
    send(48);
    send(48);
    wait_drain();

    start_phase("det_ready low for 4000 cycles, every tile finished");
    ready_percent = 100;
    fork
      begin
        send(48);
        send(48);
      end
      begin
        wait (batches_begun > 0 && driver_word > 400);
        repeat ($urandom_range(200, 400)) @(posedge clk);
        ready_held_low = 1'b1;
        repeat (4000) @(posedge clk);
        ready_held_low = 1'b0;
        note("det_ready released");
        repeat ($urandom_range(30, 90)) @(posedge clk);
        ready_held_low = 1'b1;
        repeat ($urandom_range(1500, 2500)) @(posedge clk);
        ready_held_low = 1'b0;
        note("det_ready released again");
      end
    join
    wait_drain();

    start_phase("stalls of 1 to 8 cycles with estimator gaps");
    stall_percent = 20;
    stall_longest = 8;
    est_gap_percent = 10;
    send(48);
    send(48);
    wait_drain();

    start_phase("det_ready random at 10%");
    stall_percent = 0;
    est_gap_percent = 0;
    ready_percent = 10;
    configure(1'b1, 8'hFF, 8);
    send(8);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Small batch run

  task automatic test_small_batches();
    watchdog_ns = 50000.0;
    random_cases = 1'b1;
    ready_percent = 60;
    configure(1'b1, 8'hFF, 1);

    start_phase("300 batches of one tone, batch number wraps");
    for (int b = 0; b < 300; b++) send(1);

    start_phase("batches of 12 tones");
    configure(1'b1, 8'hFF, 12);
    for (int b = 0; b < 8; b++) send(12);

    start_phase("batches of 1 and 12 tones alternating, estimator gaps");
    est_gap_percent = 20;
    for (int b = 0; b < 6; b++) begin
      configure(1'b1, 8'hFF, 1);
      send(1);
      configure(1'b1, 8'hFF, 12);
      send(12);
    end
    wait_drain();
    est_gap_percent = 0;
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Arithmetic run

  task automatic test_arithmetic();
    int tone_case [MAX_TONES];
    int count;
    watchdog_ns = 20000.0;
    count = directed_cases.size();
    configure(1'b1, 8'hFF, count);

    start_phase($sformatf("%0d directed cases in index order", count));
    for (int t = 0; t < MAX_TONES; t++) tone_case[t] = (t < count) ? directed_cases[t] : 0;
    announce_cases = 1'b1;
    send_batch(count, tone_case);
    wait_drain();
    announce_cases = 1'b0;

    start_phase("directed cases reversed, det_ready random");
    ready_percent = 70;
    for (int t = 0; t < count; t++) tone_case[t] = directed_cases[count - 1 - t];
    send_batch(count, tone_case);
    wait_drain();

    start_phase("directed cases spread over a batch of 64 tones");
    configure(1'b1, 8'hFF, 64);
    for (int t = 0; t < MAX_TONES; t++) tone_case[t] = (t % 5 == 0) ? directed_cases[(t / 5) % count] : take_case();
    send_batch(64, tone_case);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Compute reset run

  task automatic test_reset_compute();
    logic [31:0] status;
    int words;
    int begun;
    watchdog_ns = 20000.0;
    random_cases = 1'b1;
    ready_percent = 80;
    configure(1'b1, 8'hFF, 16);

    start_phase("rst_n for its minimum length in mid-traffic, no AHB access after it");
    begun = batches_begun;
    fork
      begin
        for (int b = 0; b < 6 && !last_batch_aborted; b++) send(16);
        if (!last_batch_aborted) fail("the reset missed the traffic");

        // offer the next batch while rst_n is still low
        send(16);
        send(16);
      end
      begin
        words = $urandom_range(20, 250);
        wait (batches_begun >= begun + 2 && driver_word >= words);
        words = est_transfers;
        pulse_compute_reset($urandom_range(10, 90) / 100.0);
        note($sformatf("rst_n released after %0d words", words));
      end
    join
    wait_drain();

    start_phase("rst_n again, STATUS.RESET read during it");
    begun = batches_begun;
    words = $urandom_range(20, 250);
    fork
      begin
        for (int b = 0; b < 6 && !last_batch_aborted; b++) send(16);
        if (!last_batch_aborted) fail("the reset missed the traffic");
      end
      begin
        wait (batches_begun >= begun + 2 && driver_word >= words);
        fork
          pulse_compute_reset($urandom_range(10, 90) / 100.0);
          begin
            repeat (3) @(posedge HCLK);
            check_register(STATUS_ADDRESS, 32'h1, "STATUS.RESET during rst_n", 32'h1);
          end
        join
      end
    join

    // wait for the register set
    for (int poll = 0; poll < 64; poll++) begin
      ahb_read(STATUS_ADDRESS, status);
      if (!status[0]) break;
    end
    if (status[0]) fail("STATUS.RESET stays 1 after rst_n");
    send(16);
    send(16);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset run

  // Hold the next batch's first word for a while and check it is not taken.
  task automatic check_held(input int begun, input string what);
    repeat (1000) @(posedge clk);
    if (batches_begun != begun) fail($sformatf("%s: a batch was accepted", what));
    if (!driver_busy) fail("the estimator driver is not offering a batch");
  endtask

  task automatic test_reset_fabric();
    int begun;
    watchdog_ns = 30000.0;
    random_cases = 1'b1;
    ready_percent = 80;
    configure(1'b1, 8'hFF, 32);

    start_phase("ENABLE cleared during a batch");
    fork
      begin
        send(32);
        send(32);
      end
      begin
        wait (batches_begun == 1 && driver_word >= 100);
        ahb_write(CTRL_ADDRESS, ctrl_word(1'b0, 8'hFF, 32));
        ctrl_shadow = ctrl_word(1'b0, 8'hFF, 32);
        wait (batches_finished == 1);
        enable_expected = 1'b0;
        begun = batches_begun;
        check_held(begun, "ENABLE = 0");
        note("next batch held while ENABLE = 0");
        configure(1'b1, 8'hFF, 32);
      end
    join
    wait_drain();

    start_phase("HRESETn for its minimum length during a batch");
    fork
      begin
        send(32);
        send(32);
      end
      begin
        wait (batches_begun == 3 && driver_word >= 150);
        ahb_edge();
        pulse_fabric_reset();
        check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after HRESETn");
        check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after HRESETn");
        check_register(ID_ADDRESS, ID_VALUE, "ID after HRESETn");
        @(negedge HCLK);
        if (irq !== 1'b0) fail("irq high after HRESETn");
        wait (batches_finished == 3);
        enable_expected = 1'b0;
        begun = batches_begun;
        check_held(begun, "ENABLE = 0 after HRESETn");
        note("next batch held after HRESETn, earlier batches still delivered");
        while (expected_case.num() > 0) @(posedge clk);
        configure(1'b1, 8'hFF, 32);
      end
    join
    send(32);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register and first cycle run

  task automatic test_registers();
    logic [31:0] value;
    start_phase("register reset values and access rules");
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL reset value");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE reset value");
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS reset value");
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    check_register(TONES_IN_ADDRESS, 32'h0, "TONES_IN reset value");
    check_register(TONES_OUT_ADDRESS, 32'h0, "TONES_OUT reset value");
    check_register(EVENTS_ADDRESS, 32'h0, "EVENTS reset value");

    // write every bit, with byte size and low address bits set
    ahb_write(CTRL_ADDRESS | 12'h1, 32'hFFFF_FFFF, 3'b000, 3'b011, 4'b1111);
    check_register(CTRL_ADDRESS | 12'h3, CTRL_BITS, "CTRL after a byte write of all ones");
    ahb_write(IRQ_ENABLE_ADDRESS | 12'h2, 32'hFFFF_FFFF, 3'b001);
    check_register(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE after a write of all ones");
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h0);
    ahb_write(CTRL_ADDRESS, ctrl_word(1'b0, 8'hA5, 17));
    ctrl_shadow = ctrl_word(1'b0, 8'hA5, 17);

    // write read-only and unmapped addresses
    ahb_write(ID_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(TONES_IN_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(TONES_OUT_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(EVENTS_ADDRESS, 32'hFFFF_FFFF);
    ahb_write(12'h020, 32'hFFFF_FFFF);
    ahb_write(12'h804, 32'hFFFF_FFFF);
    ahb_write(12'h818, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    check_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    check_register(TONES_IN_ADDRESS, 32'h0, "TONES_IN after a write");
    check_register(EVENTS_ADDRESS, 32'h0, "EVENTS after a write");
    check_register(12'h020, 32'h0, "unmapped 0x020");
    check_register(12'h804, 32'h0, "unmapped 0x804");
    check_register(12'h818, 32'h0, "unmapped 0x818");
    check_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    check_register(CTRL_ADDRESS, ctrl_shadow, "CTRL after unmapped writes");
    check_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after unmapped writes");

    // offer transfers that must not be taken
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h1);
    ahb_ignored_write(1'b0, 2'b10, IRQ_ENABLE_ADDRESS, 32'h2);
    ahb_ignored_write(1'b1, 2'b00, IRQ_ENABLE_ADDRESS, 32'h2);
    ahb_ignored_write(1'b1, 2'b01, IRQ_ENABLE_ADDRESS, 32'h2);
    ahb_cancelled_write(IRQ_ENABLE_ADDRESS, 32'h2);
    check_register(IRQ_ENABLE_ADDRESS, 32'h1, "IRQ_ENABLE after transfers that are not taken");

    // read in the cycle after a write
    ahb_write_read(IRQ_ENABLE_ADDRESS, 32'h2, IRQ_ENABLE_ADDRESS, value);
    if (value !== 32'h2) fail($sformatf("IRQ_ENABLE reads 0x%08x in the cycle after a write of 2", value));
    ahb_write_read(CTRL_ADDRESS, ctrl_word(1'b0, 8'h3C, 40), CTRL_ADDRESS, value);
    if (value !== ctrl_word(1'b0, 8'h3C, 40)) fail($sformatf("CTRL reads 0x%08x in the cycle after a write", value));
    ahb_write_read(CTRL_ADDRESS, ctrl_word(1'b0, 8'hC3, 41), STATUS_ADDRESS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS reads 0x%08x in the cycle after a CTRL write, no CFG_BUSY", value));
    ctrl_shadow = ctrl_word(1'b0, 8'hC3, 41);
    wait_config();
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h0);

    start_phase("three CTRL writes back to back, the last one wins");
    config_pending = 1'b1;
    ahb_write_series(CTRL_ADDRESS, ctrl_word(1'b1, 8'hFF, 5), ctrl_word(1'b1, 8'h0F, 9), ctrl_word(1'b1, 8'hF0, 6));
    ctrl_shadow = ctrl_word(1'b1, 8'hF0, 6);
    compute_tones = 6;
    wait_config();
    config_pending = 1'b0;
    send(6);
    wait_drain();

    // clear IRQ_STATUS.BATCH
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after a batch");
    ahb_write(IRQ_STATUS_ADDRESS, 32'h2);
    check_register(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after writing 1 to the other bit");
    ahb_write(IRQ_STATUS_ADDRESS, 32'h1);
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after writing 1 to BATCH");
  endtask

  task automatic test_first_cycle();
    logic [31:0] value;
    logic [31:0] unused;
    realtime rise;
    int begun;
    watchdog_ns = 15000.0;
    random_cases = 1'b1;
    test_registers();

    start_phase("AHB write in the first HCLK cycle after HRESETn");
    ahb_edge();
    pulse_fabric_reset();
    ahb_address(1'b1, CTRL_ADDRESS);
    ahb_wait_ready(unused);
    ahb_idle();
    HWDATA = ctrl_word(1'b1, 8'hFF, 5);
    ahb_wait_ready(unused);
    ctrl_shadow = ctrl_word(1'b1, 8'hFF, 5);
    compute_tones = 5;
    check_register(CTRL_ADDRESS, ctrl_shadow, "CTRL written in the first cycle after HRESETn");
    wait_config();
    send(5);
    wait_drain();

    start_phase("AHB read in the first HCLK cycle after HRESETn");
    ahb_edge();
    pulse_fabric_reset();
    ahb_address(1'b0, ID_ADDRESS);
    ahb_wait_ready(unused);
    ahb_idle();
    ahb_wait_ready(value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08x in the first cycle after HRESETn", value));
    check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after HRESETn");

    // check that the counters outlive HRESETn
    repeat (SNAPSHOT_CYCLES) @(posedge HCLK);
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after HRESETn with no new batch");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after HRESETn");
    check_register(TONES_OUT_ADDRESS, packets_received, "TONES_OUT after HRESETn");

    start_phase("estimator word offered from the first clk cycle after rst_n");
    configure(1'b1, 8'hFF, 3);
    pulse_compute_reset(0.7);
    rise = $realtime;
    begun = batches_begun;
    send(3);
    if (batches_begun != begun + 1) fail("the batch offered after rst_n was not accepted");
    note($sformatf("first word taken %0d clk cycles after rst_n rose", $rtoi((first_word_time - rise) / clk_period)));
    send(3);
    wait_drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Reset sweep run

  task automatic test_reset_sweep();
    string kind_name [3];
    logic [31:0] value;
    int steps;
    int tones;
    int begun;
    watchdog_ns = 150000.0;
    random_cases = 1'b1;
    ready_percent = 70;
    kind_name = '{"rst_n", "HRESETn", "both resets"};
    configure(1'b1, 8'hFF, 2);

    for (int kind = 0; kind < 3; kind++) begin
      start_phase($sformatf("%s swept over the transfer of a CTRL write", kind_name[kind]));
      steps = (kind == 1) ? 8 : 24;
      for (int k = 0; k < steps; k++) begin
        tones = $urandom_range(1, 4);
        value = ctrl_word(1'b1, 8'(1 << $urandom_range(7)) | 8'($urandom_range(255)), tones);
        begun = batches_begun;
        fork
          send(compute_tones);
          begin
            // write CTRL during or after a batch, then reset k cycles later
            wait (batches_begun != begun);
            repeat ($urandom_range(0, 40)) @(posedge clk);
            ahb_write(CTRL_ADDRESS, value);
            ctrl_shadow = value;
            case (kind)
              0: begin
                repeat (k) @(posedge clk);
                pulse_compute_reset($urandom_range(5, 95) / 100.0);
              end
              1: begin
                repeat (k) ahb_edge();
                pulse_fabric_reset();
              end
              default: begin
                repeat (k) @(posedge clk);
                fork
                  pulse_compute_reset($urandom_range(5, 95) / 100.0);
                  begin
                    ahb_edge();
                    repeat ($urandom_range(0, 3)) ahb_edge();
                    pulse_fabric_reset();
                  end
                join
              end
            endcase
          end
        join

        // check that both domains agree
        if (kind == 0) begin
          check_register(CTRL_ADDRESS, value, "CTRL after rst_n alone");
        end else begin
          check_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after HRESETn");
          configure(1'b1, 8'(1 << $urandom_range(7)) | 8'($urandom_range(255)), $urandom_range(1, 4));
        end
        send(compute_tones);
        wait_drain();
        note($sformatf("%s %0d %s after the CTRL write: results exact", kind_name[kind], k,
                       (kind == 1) ? "HCLK cycles" : "clk cycles"));
      end
    end
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Framing run

  task automatic test_framing();
    watchdog_ns = 25000.0;
    random_cases = 1'b1;
    configure(1'b1, 8'hFF, 4);
    ahb_write(IRQ_STATUS_ADDRESS, 32'h3);
    ahb_write(IRQ_ENABLE_ADDRESS, 32'h2);

    start_phase("good batch, FRAME interrupt enabled");
    send(4);
    wait_drain();
    wait_irq(1'b0, "after a good batch");
    check_register(IRQ_STATUS_ADDRESS, 32'h1, "IRQ_STATUS after a good batch");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after a good batch");

    start_phase("est_last on word 20 of 64, batch discarded");
    send(4, 20);
    send(4);
    wait_drain();
    wait_irq(1'b1, "after a framing error");
    check_register(IRQ_STATUS_ADDRESS, 32'h3, "IRQ_STATUS after a framing error");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after a discarded batch");

    start_phase("IRQ_ENABLE and IRQ_STATUS writes");
    write_and_check_irq(IRQ_ENABLE_ADDRESS, 32'h0, 1'b1, 1'b0, "IRQ_ENABLE cleared");
    write_and_check_irq(IRQ_ENABLE_ADDRESS, 32'h2, 1'b0, 1'b1, "IRQ_ENABLE set");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h1, 1'b1, 1'b1, "BATCH cleared");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h2, 1'b1, 1'b0, "FRAME cleared");
    check_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after W1C");

    start_phase("est_last missing on the last word, batch computed");
    send(4, -1, 1'b1);
    send(4);
    wait_drain();
    wait_irq(1'b1, "after a missing est_last");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after a missing est_last");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h3, 1'b1, 1'b0, "both bits cleared");

    start_phase("est_last on the first word and one word early");
    send(4, 0);
    send(4, 62);
    send(4);
    configure(1'b1, 8'hFF, 1);
    send(1, 7);
    send(1, -1, 1'b1);
    send(1);
    wait_drain();
    wait_irq(1'b1, "after three more framing errors");
    check_register(EVENTS_ADDRESS, events_value(), "EVENTS after six framing errors");

    start_phase("BATCH interrupt");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h3, 1'b1, 1'b0, "both bits cleared");
    write_and_check_irq(IRQ_ENABLE_ADDRESS, 32'h1, 1'b0, 1'b0, "BATCH enabled");
    wait_irq(1'b0, "with BATCH enabled and no batch");
    send(1);
    wait_drain();
    wait_irq(1'b1, "after a batch with BATCH enabled");
    write_and_check_irq(IRQ_STATUS_ADDRESS, 32'h1, 1'b1, 1'b0, "BATCH cleared");

    start_phase("good batches after the errors");
    configure(1'b1, 8'hFF, 16);
    ready_percent = 70;
    send(16);
    send(16);
    wait_drain();
    ready_percent = 100;
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Tile mask run

  task automatic timed_batch(input logic [7:0] mask, input int tones, output real interval);
    configure(1'b1, mask, tones);
    packet_cycle.delete();
    send(tones);
    wait_drain();
    interval = packet_interval(0);
  endtask

  task automatic test_mask();
    real all_tiles;
    real one_tile;
    real interval;
    int begun;
    watchdog_ns = 60000.0;
    random_cases = 1'b1;

    start_phase("all tiles");
    timed_batch(8'hFF, 64, all_tiles);
    note($sformatf("%0.1f cycles per tone", all_tiles));

    start_phase("tile 0 alone");
    timed_batch(8'h01, 12, one_tile);
    note($sformatf("%0.1f cycles per tone", one_tile));
    if (one_tile < 3.0 * all_tiles) fail("TILE_MASK = 0x01 is as fast as all tiles");

    start_phase("mask 0 taken as all tiles");
    timed_batch(8'h00, 64, interval);
    note($sformatf("%0.1f cycles per tone", interval));
    if (interval > 1.5 * all_tiles) fail("TILE_MASK = 0 is slower than all tiles");

    start_phase("tiles 0 and 7");
    timed_batch(8'h81, 16, interval);
    note($sformatf("%0.1f cycles per tone", interval));
    if (interval < 2.0 * all_tiles) fail("TILE_MASK = 0x81 is as fast as all tiles");

    start_phase("tile 4 disabled, det_ready random");
    ready_percent = 70;
    configure(1'b1, 8'hEF, 64);
    send(64);
    wait_drain();
    ready_percent = 100;

    start_phase("CTRL written while earlier batches wait in the SRAMs");
    configure(1'b1, 8'h03, 20);
    begun = batches_begun;
    fork
      begin
        send(20);
        send(20);
        wait (!config_pending);
        send(compute_tones);
      end
      begin
        wait (batches_begun == begun + 2 && driver_word >= 100);
        check_register(STATUS_ADDRESS, 32'h4, "STATUS.BUSY with batches queued", 32'h4);
        configure(1'b1, 8'hFF, 7);
        note("CTRL changed to 7 tones and all tiles");
      end
    join
    wait_drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
    void'($urandom(seed));
    note($sformatf("seed %0d, clk period %0.5f ns, HCLK period %0.5f ns", seed, 2.0 * clk_half, HCLK_PERIOD));

    load_cases();
    initial_reset();
    wait_config();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "small_batches": test_small_batches();
      "arithmetic": test_arithmetic();
      "reset_compute": test_reset_compute();
      "reset_fabric": test_reset_fabric();
      "first_cycle": test_first_cycle();
      "reset_sweep": test_reset_sweep();
      "framing": test_framing();
      "mask": test_mask();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("done after %0d clk cycles", cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
