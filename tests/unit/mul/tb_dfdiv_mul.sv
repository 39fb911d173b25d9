// ============================================================================
// tb_dfdiv_mul.sv
// Unit testbench for the multiplier array
// ============================================================================

`timescale 1ns / 1ps

module tb_dfdiv_mul #(
  parameter int DIGITS_PER_PASS = 12
);

  localparam int VECTOR_LIMIT = 4096;
  localparam int VECTOR_BITS  = 4 * (1 + 36 + 38 + 74 + 75);
  localparam int TIMEOUT      = 64;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            start = 1'b0;
  logic [4*36-1:0] multiplicand = '0;
  logic [4*38-1:0] multiplier = '0;
  logic [4*74-1:0] addend = '0;
  logic [2:0]      passes = '0;
  logic            done;
  logic [4*74-1:0] product;
  logic            carry;

  dfdiv_mul #(
    .DIGITS_PER_PASS (DIGITS_PER_PASS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start        (start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend       (addend),
    .passes       (passes),
    .done         (done),
    .product      (product),
    .carry        (carry)
  );

  always #5 clk = ~clk;

  logic [VECTOR_BITS-1:0] vectors [VECTOR_LIMIT];
  string                  vector_file;
  int                     errors = 0;
  int                     checked = 0;
  int                     back_to_back = 0;
  int                     done_count = 0;
  int                     done_expected = 0;

  // ==========================================================================
  // Checks in every cycle
  // ==========================================================================

  logic [4*74-1:0] product_seen;
  logic            carry_seen;
  logic            result_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst && done) begin
      done_count <= done_count + 1;
    end
    if (!rst && !done && result_seen && {carry, product} !== {carry_seen, product_seen}) begin
      $display("ERROR: product changed between done pulses");
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive_junk();
    multiplicand = {$urandom, $urandom, $urandom, $urandom, $urandom};
    multiplier = {$urandom, $urandom, $urandom, $urandom, $urandom};
    addend = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    passes = 3'($urandom);
  endtask

  task automatic check_result(int index, logic [4*75-1:0] wanted);
    checked++;
    if ({carry, product} !== {wanted[4*74], wanted[4*74-1:0]} || wanted[4*75-1:4*74+1] != '0) begin
      $display("ERROR: vector %0d: expected %h got %h_%h", index, wanted, carry, product);
      errors++;
    end
    product_seen = product;
    carry_seen = carry;
    result_seen = 1'b1;
  endtask

  initial begin
    logic [VECTOR_BITS-1:0] vector;
    logic [2:0]             count;
    int                     index;
    int                     wait_cycles;
    logic                   chained;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int entry = 0; entry < VECTOR_LIMIT; entry++) begin
      vectors[entry] = '0;
    end
    $readmemh(vector_file, vectors);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    drive_junk();
    repeat (2) @(negedge clk);
    if (done !== 1'b0) begin
      $display("ERROR: done not low after reset");
      errors++;
    end

    index = 0;
    chained = 1'b0;
    while (index < VECTOR_LIMIT && vectors[index][VECTOR_BITS-1 -: 4] != 4'd0) begin
      vector = vectors[index];

      // Start, either in the done cycle of the last multiply or later
      if (!chained) begin
        wait_cycles = $urandom_range(0, 3);
        repeat (wait_cycles) begin
          drive_junk();
          @(negedge clk);
          if (done !== 1'b0) begin
            $display("ERROR: done while idle before vector %0d", index);
            errors++;
          end
        end
      end
      count = 3'(vector[VECTOR_BITS-1 -: 4]);
      passes = count;
      multiplicand = vector[VECTOR_BITS-5 -: 4*36];
      multiplier = vector[VECTOR_BITS-5-4*36 -: 4*38];
      addend = vector[VECTOR_BITS-5-4*36-4*38 -: 4*74];
      start = 1'b1;
      done_expected++;
      @(negedge clk);
      start = 1'b0;
      drive_junk();

      // Done exactly count + 4 cycles after the start cycle
      for (int cycle = 1; cycle < int'(count) + 4; cycle++) begin
        if (done !== 1'b0) begin
          $display("ERROR: vector %0d: done %0d cycles after start, expected %0d", index, cycle, count + 4);
          errors++;
        end
        @(negedge clk);
      end
      if (done !== 1'b1) begin
        $display("ERROR: vector %0d: no done %0d cycles after start", index, count + 4);
        errors++;
      end
      check_result(index, vector[4*75-1:0]);

      index++;
      chained = $urandom_range(0, 1) == 1;
      if (chained && index < VECTOR_LIMIT && vectors[index][VECTOR_BITS-1 -: 4] != 4'd0) begin
        back_to_back++;
      end else begin
        chained = 1'b0;
        @(negedge clk);
      end
    end

    repeat (TIMEOUT) @(negedge clk);
    if (done_count != done_expected) begin
      $display("ERROR: %0d done pulses for %0d multiplies", done_count, done_expected);
      errors++;
    end
    if (checked == 0) begin
      $display("ERROR: no vectors read from %s", vector_file);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL DIGITS_PER_PASS=%0d: %0d errors in %0d vectors", DIGITS_PER_PASS, errors, checked);
    end
    $display("PASS DIGITS_PER_PASS=%0d: %0d vectors, %0d started in the done cycle", DIGITS_PER_PASS, checked, back_to_back);
    $finish;
  end

endmodule
