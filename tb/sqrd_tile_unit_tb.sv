// Tile unit bench

module sqrd_tile_unit_tb;

  parameter int TONES = 2;

  localparam int MAXIMUM_TONES = 256;
  localparam int WARMUP = 16;

  logic         clk;
  logic         rst_n;
  logic         chain_in_valid;
  logic         chain_in_sop;
  logic [2:0]   chain_in_hop;
  logic [127:0] chain_in_data;
  logic         chain_out_valid;
  logic         chain_out_sop;
  logic [2:0]   chain_out_hop;
  logic [127:0] chain_out_data;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         res_ready;
  logic [3:0]   scan_out;

  sqrd_tile #(
    .TONES (TONES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_in_valid  (chain_in_valid),
    .chain_in_sop    (chain_in_sop),
    .chain_in_hop    (chain_in_hop),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_sop   (chain_out_sop),
    .chain_out_hop   (chain_out_hop),
    .chain_out_data  (chain_out_data),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Test cases from the model
  logic [127:0] tone_word [0:16*MAXIMUM_TONES-1];
  logic [127:0] result_word [0:15*MAXIMUM_TONES-1];
  logic [31:0]  count_word [0:0];
  int           tone_count;

  // Run settings
  bit  stalls;
  int  ready_percent;
  int  gap_percent;
  int  forward_percent;
  int  seed;

  // Bench state
  longint cycle;
  int     credits;
  int     next_tone;
  int     word_index;
  bit     sending;
  bit     feeder_enable;
  bit     forwarding;
  int     packets_done;
  int     errors;
  int     forwarded_sent;
  int     forwarded_seen;
  bit     received [0:MAXIMUM_TONES-1];
  longint done_cycle [0:MAXIMUM_TONES-1];
  logic [127:0] packet [0:14];
  int     packet_words;
  logic [131:0] forward_queue [$];
  logic [2:0]   forward_hop;
  logic [127:0] forward_data [0:16];

  function automatic logic [16:0] chain_header(input int number);
    logic [7:0] batch;
    logic [5:0] tone;
    logic       last;

    batch = 8'(number / 64);
    tone  = 6'(number % 64);
    last  = (tone == 6'd63) || (number == tone_count - 1);
    return {last, 2'b00, tone, batch};
  endfunction

  function automatic int random_percent();
    return $urandom_range(99, 0);
  endfunction

  // Drive the chain on the falling edge
  always @(negedge clk) begin
    if (!rst_n || !feeder_enable) begin
      chain_in_valid <= 1'b0;
      sending        = 1'b0;
      forwarding     = 1'b0;
    end else if (sending) begin
      chain_in_valid <= 1'b1;
      chain_in_sop   <= (word_index == 0);
      if (forwarding) begin
        chain_in_hop  <= forward_hop;
        chain_in_data <= forward_data[word_index];
        forward_queue.push_back({forward_hop - 3'd1, word_index == 0, forward_data[word_index]});
      end else begin
        chain_in_hop  <= 3'd0;
        chain_in_data <= (word_index == 0) ? 128'(chain_header(next_tone))
                                           : tone_word[16*next_tone + word_index - 1];
      end
      word_index++;
      if (word_index == 17) begin
        sending = 1'b0;
        if (!forwarding) begin
          next_tone++;
        end
      end
    end else begin
      chain_in_valid <= 1'b0;
      chain_in_sop   <= 1'bx;
      chain_in_hop   <= 3'bx;
      chain_in_data  <= 'x;
      if (stalls && (next_tone < tone_count) && (random_percent() < forward_percent)) begin
        // Send a packet addressed to a later tile
        sending     = 1'b1;
        forwarding  = 1'b1;
        word_index  = 0;
        forward_hop = 3'($urandom_range(7, 1));
        for (int w = 0; w < 17; w++) begin
          forward_data[w] = {$urandom, $urandom, $urandom, $urandom};
        end
      end else if ((credits > 0) && (next_tone < tone_count)
                   && !(stalls && (random_percent() < gap_percent))) begin
        sending    = 1'b1;
        forwarding = 1'b0;
        word_index = 0;
        credits--;
      end
    end
    res_ready <= !stalls || (random_percent() < ready_percent);
  end

  // Check forwarded words on the east side
  always @(posedge clk) begin
    if (rst_n && chain_out_valid) begin
      logic [131:0] expected;

      if (forward_queue.size() == 0) begin
        errors++;
        $display("FAIL chain: unexpected word forwarded at cycle %0d", cycle);
      end else begin
        expected = forward_queue.pop_front();
        forwarded_seen++;
        if ({chain_out_hop, chain_out_sop, chain_out_data} !== expected) begin
          errors++;
          $display("FAIL chain: forwarded word %0d differs at cycle %0d", forwarded_seen, cycle);
        end
      end
    end
  end

  // Collect result packets and compare every word
  always @(posedge clk) begin
    cycle++;
    if (rst_n && res_valid && res_ready) begin
      packet[packet_words] = res_data;
      if (res_last !== (packet_words == 14)) begin
        errors++;
        $display("FAIL result: res_last %b on word %0d", res_last, packet_words);
      end
      packet_words++;
      if (res_last || (packet_words == 15)) begin
        check_packet();
        packet_words = 0;
        credits++;
      end
    end
  end

  task automatic check_packet();
    int           number;
    logic [127:0] expected;

    number = 64 * int'(packet[0][7:0]) + int'(packet[0][13:8]);
    if ((number >= tone_count) || received[number]) begin
      errors++;
      $display("FAIL result: unexpected header %h", packet[0]);
      return;
    end
    received[number]   = 1'b1;
    done_cycle[packets_done] = cycle;
    packets_done++;
    for (int w = 0; w < 15; w++) begin
      expected = result_word[15*number + w];
      if (w == 0) begin
        expected[16:0] = chain_header(number);
      end
      if (packet[w] !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL result: tone %0d word %0d", number, w);
          $display("  got   %h", packet[w]);
          $display("  model %h", expected);
        end
      end
    end
  endtask

  // Run every tone once through the tile
  task automatic run(input string name, input bit with_stalls);
    longint start;
    longint limit;
    int     previous;

    stalls         = with_stalls;
    feeder_enable  = 1'b0;
    rst_n          = 1'b0;
    repeat (4 + $urandom_range(5, 0)) @(posedge clk);
    credits        = TONES;
    next_tone      = 0;
    packets_done   = 0;
    packet_words   = 0;
    errors         = 0;
    forwarded_sent = 0;
    forwarded_seen = 0;
    forward_queue.delete();
    for (int n = 0; n < MAXIMUM_TONES; n++) begin
      received[n] = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;

    // The tile leaves reset two clock edges after it samples rst_n high
    repeat (2) @(posedge clk);
    feeder_enable = 1'b1;
    start = cycle;
    limit = cycle + 2000 * tone_count + 10000;
    $display("%s: %0d tones, TONES=%0d", name, tone_count, TONES);

    while (((packets_done < tone_count) || sending) && (cycle < limit)) begin
      previous = packets_done;
      @(posedge clk);
      if ((packets_done != previous) && (packets_done % 50 == 0)) begin
        $display("%s: %0d packets checked at cycle %0d", name, packets_done, cycle - start);
      end
    end
    repeat (20) @(posedge clk);

    if (packets_done < tone_count) begin
      errors++;
      $display("FAIL %s: only %0d of %0d packets after %0d cycles", name, packets_done, tone_count, cycle - start);
    end
    if (forward_queue.size() != 0) begin
      errors++;
      $display("FAIL %s: %0d forwarded words missing", name, forward_queue.size());
    end
    if (!with_stalls && (packets_done == tone_count)) begin
      $display("%s: tile cycles per tone %0.1f (steady state, tones %0d to %0d)", name,
               real'(done_cycle[tone_count - 1] - done_cycle[WARMUP]) / real'(tone_count - 1 - WARMUP),
               WARMUP, tone_count - 1);
    end
    if (with_stalls) begin
      $display("%s: %0d forwarded words checked", name, forwarded_seen);
    end
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
    end
  endtask

  initial begin
    string directory;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ready_percent   = 60;
    gap_percent     = 30;
    forward_percent = 3;
    cycle           = 0;
    count_word[0]   = 'x;
    $readmemh({directory, "/count.hex"}, count_word);
    $readmemh({directory, "/tones.hex"}, tone_word);
    $readmemh({directory, "/results.hex"}, result_word);
    if ($isunknown(count_word[0]) || (count_word[0] == 0) || (count_word[0] > MAXIMUM_TONES)) begin
      $display("FAIL setup: no tone count in %s", directory);
      $finish;
    end
    tone_count = int'(count_word[0]);

    run("sustained", 1'b0);
    run("stalls", 1'b1);
    $finish;
  end

endmodule
