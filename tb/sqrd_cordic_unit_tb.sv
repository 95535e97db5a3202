// CORDIC pipeline unit bench

module sqrd_cordic_unit_tb;

  localparam int COUNT = 4000;
  localparam int DEPTH = 19;  // registers in a phase or rotation pipeline

  logic clk;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [127:0] phase_case [0:COUNT-1];
  logic [127:0] real_case [0:COUNT-1];
  logic [127:0] rotate_case [0:COUNT-1];

  logic signed [19:0] phase_x;
  logic signed [19:0] phase_y;
  logic signed [19:0] real_x;
  logic signed [19:0] real_y;
  logic signed [19:0] rotate_x;
  logic signed [19:0] rotate_y;
  logic               rotate_quadrant;
  logic        [15:0] rotate_direction;

  logic signed [19:0] phase_magnitude;
  logic               phase_quadrant;
  logic        [15:0] phase_direction;
  logic signed [19:0] real_magnitude;
  logic               real_quadrant;
  logic        [15:0] real_direction;
  logic signed [19:0] rotate_x_out;
  logic signed [19:0] rotate_y_out;

  sqrd_cordic_vec #(.QUADRANT(1'b1)) phase (
    .clk       (clk),
    .x_in      (phase_x),
    .y_in      (phase_y),
    .magnitude (phase_magnitude),
    .quadrant  (phase_quadrant),
    .direction (phase_direction)
  );

  sqrd_cordic_vec #(.QUADRANT(1'b0)) real_pipe (
    .clk       (clk),
    .x_in      (real_x),
    .y_in      (real_y),
    .magnitude (real_magnitude),
    .quadrant  (real_quadrant),
    .direction (real_direction)
  );

  sqrd_cordic_rot rotate (
    .clk       (clk),
    .x_in      (rotate_x),
    .y_in      (rotate_y),
    .quadrant  (rotate_quadrant),
    .direction (rotate_direction),
    .x_out     (rotate_x_out),
    .y_out     (rotate_y_out)
  );

  int failures = 0;
  int checked = 0;
  int index;

  task automatic expect_equal(input string name, input int number, input logic [31:0] seen,
                              input logic [31:0] wanted);
    if (seen !== wanted) begin
      failures++;
      if (failures < 20) $display("FAIL %s case %0d: got %h, model %h", name, number, seen, wanted);
    end
  endtask

  initial begin
    $readmemh({`VECTOR_DIR, "/cordic_phase.hex"}, phase_case);
    $readmemh({`VECTOR_DIR, "/cordic_real.hex"}, real_case);
    $readmemh({`VECTOR_DIR, "/cordic_rotate.hex"}, rotate_case);
    $display("cordic: %0d cases per pipeline", COUNT);

    // Drive one case per cycle and check each output at its latency
    for (int cycle = 0; cycle < COUNT + DEPTH + 1; cycle++) begin
      if (cycle < COUNT) begin
        phase_x          = phase_case[cycle][19:0];
        phase_y          = phase_case[cycle][39:20];
        real_x           = real_case[cycle][19:0];
        real_y           = real_case[cycle][39:20];
        rotate_x         = rotate_case[cycle][19:0];
        rotate_y         = rotate_case[cycle][39:20];
        rotate_quadrant  = rotate_case[cycle][40];
        rotate_direction = rotate_case[cycle][56:41];
      end
      @(posedge clk);
      #1;
      if (cycle >= DEPTH - 2 && cycle - (DEPTH - 2) < COUNT) begin
        index = cycle - (DEPTH - 2);
        expect_equal("real magnitude", index, 32'(unsigned'(real_magnitude)), 32'(real_case[index][59:40]));
        expect_equal("real direction", index, 32'(real_direction), 32'(real_case[index][76:61]));
        expect_equal("real quadrant", index, 32'(real_quadrant), 32'(real_case[index][60]));
      end
      if (cycle >= DEPTH - 1 && cycle - (DEPTH - 1) < COUNT) begin
        index = cycle - (DEPTH - 1);
        expect_equal("phase magnitude", index, 32'(unsigned'(phase_magnitude)), 32'(phase_case[index][59:40]));
        expect_equal("phase direction", index, 32'(phase_direction), 32'(phase_case[index][76:61]));
        expect_equal("phase quadrant", index, 32'(phase_quadrant), 32'(phase_case[index][60]));
        expect_equal("rotate x", index, 32'(unsigned'(rotate_x_out)), 32'(rotate_case[index][76:57]));
        expect_equal("rotate y", index, 32'(unsigned'(rotate_y_out)), 32'(rotate_case[index][96:77]));
        checked++;
      end
    end

    if (failures == 0) $display("PASS cordic: %0d cases checked in each pipeline", checked);
    else $display("FAIL cordic: %0d mismatches", failures);
    $finish;
  end

endmodule
