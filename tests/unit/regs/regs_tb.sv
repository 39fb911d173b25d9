// ============================================================================
// regs_tb.sv
// Register port and seed unit testbench
// ============================================================================

`timescale 1ps/1ps

module regs_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  localparam int CLK_PERIOD     = 851;
  localparam int REG_PERIOD     = 10000;
  localparam int ACCESS_TIMEOUT = 100;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // Outputs are sampled on these events, one picosecond before each rising
  // edge, so that the checks never race the design's own updates.
  event core_sample;
  event reg_sample;

  initial begin
    forever begin
      #(CLK_PERIOD / 2 - 1);
      -> core_sample;
      #1 clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  // The register clock starts at an odd phase to the core clock.
  initial begin
    #1234;
    forever begin
      #(REG_PERIOD / 2 - 1);
      -> reg_sample;
      #1 reg_clk = 1'b1;
      #(REG_PERIOD / 2) reg_clk = 1'b0;
    end
  end

  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [13:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        read   = 1'b0;
  logic        root   = 1'b0;
  logic        parity = 1'b0;
  logic [31:0] x_top  = '0;
  logic        valid;
  logic [23:0] c0;
  logic [35:0] x_mod;
  logic        parity_error;
  logic        busy = 1'b0;
  logic        enable;

  regs_harness dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .read         (read),
    .root         (root),
    .parity       (parity),
    .x_top        (x_top),
    .valid        (valid),
    .c0           (c0),
    .x_mod        (x_mod),
    .parity_error (parity_error),
    .busy         (busy),
    .enable       (enable)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int errors    = 0;
  int transfers = 0;
  int reads     = 0;

  logic        enable_model        = 1'b0;
  logic [15:0] parity_errors_model = '0;
  logic [20:0] table_model [logic [13:0]];

  function automatic bit is_table(logic [13:0] address);
    return address[13:8] == 6'h10 || address[13:9] == 5'h10;
  endfunction

  function automatic logic [31:0] model_read(logic [13:0] address);
    if (is_table(address))
      return table_model.exists(address) ? {11'd0, table_model[address]} : 32'hxxxx_xxxx;
    case (address)
      14'h0000: return {31'd0, enable_model};
      14'h0001: return {31'd0, busy};
      14'h0002: return {16'd0, parity_errors_model};
      14'h0003: return 32'hDFD1_0001;
      default:  return 32'd0;
    endcase
  endfunction

  function automatic void model_write(logic [13:0] address, logic [31:0] data);
    if (is_table(address))
      table_model[address] = data[20:0];
    else if (address == 14'h0000)
      enable_model = data[0];
    else if (address == 14'h0002)
      parity_errors_model = data[15:0];
  endfunction

  // Core reset clears these registers at the moment it is asserted. Their
  // values from before are kept for an access that was performed before the
  // reset and is acknowledged after the fall.
  time         core_fall_time      = 0;
  logic        enable_at_fall      = 1'b0;
  logic [15:0] parity_errors_at_fall = '0;

  always @(negedge rst_n) begin
    core_fall_time        = $time;
    enable_at_fall        = enable_model;
    parity_errors_at_fall = parity_errors_model;
    enable_model          = 1'b0;
    parity_errors_model   = '0;
  end

  // An access acknowledged within three reg_clk cycles of a fall of rst_n
  // that came after its request was performed before the core reset, since
  // the register domain sees that reset at the first or second edge.
  function automatic bit before_core_reset(input time request_time, input time ack_time);
    return core_fall_time > request_time && ack_time - core_fall_time < 3 * REG_PERIOD;
  endfunction

  function automatic logic [31:0] model_read_at(input logic [13:0] address, input bit before_reset);
    if (before_reset && address == 14'h0000)
      return {31'd0, enable_at_fall};
    if (before_reset && address == 14'h0002)
      return {16'd0, parity_errors_at_fall};
    return model_read(address);
  endfunction

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  logic ack_last = 1'b0;

  // Edges of reg_clk at which each reset pin has been sampled low in a row.
  // The register domain sees a fall of reg_rst_n when its synchronous reset
  // takes effect, at the third or fourth such edge, and a fall of rst_n at
  // the first or second, and an acknowledge set before then completes at
  // the next edge.
  int reg_low_edges  = 0;
  int core_low_edges = 0;

  always @(reg_sample) begin
    if (reg_ack && !reg_req) begin
      $error("reg_ack without reg_req at %0t", $time);
      errors++;
    end
    if (reg_ack && ack_last) begin
      $error("reg_ack high for two cycles at %0t", $time);
      errors++;
    end
    if (!reg_ack && reg_rdata !== 32'd0) begin
      $error("reg_rdata %h outside reg_ack at %0t", reg_rdata, $time);
      errors++;
    end
    reg_low_edges  = reg_rst_n ? 0 : reg_low_edges + 1;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (reg_ack && reg_low_edges > 4) begin
      $error("reg_ack after the register domain has seen reg_rst_n at %0t", $time);
      errors++;
    end
    if (reg_ack && core_low_edges > 2) begin
      $error("reg_ack after the register domain has seen rst_n at %0t", $time);
      errors++;
    end
    ack_last = reg_ack;
  end

  // A table access waits at most one cycle behind a seed read. Without a
  // read, tbl_ack comes two cycles after tbl_req rises.
  int table_wait = 0;

  always @(core_sample) begin
    if (dut.tbl_req && !dut.tbl_ack)
      table_wait = table_wait + 1;
    else
      table_wait = 0;
    if (table_wait > 3) begin
      $error("table access waited %0d cycles at %0t", table_wait, $time);
      errors++;
    end
  end

  // ==========================================================================
  // Register port requester
  // ==========================================================================

  // Inputs change one picosecond after the edge, for the same reason.
  task automatic reg_edge();
    @(posedge reg_clk);
    #1;
  endtask

  task automatic core_edge();
    @(posedge clk);
    #1;
  endtask

  // Called just after a reg_clk edge. reg_req is left high, so the caller
  // either starts the next transfer at once or calls reg_idle.
  bit last_before_reset;

  task automatic reg_transfer(input bit write, input logic [13:0] address,
                              input logic [31:0] data, output logic [31:0] rdata);
    int  waited       = 0;
    time request_time = $time;
    time ack_time;
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= write ? data : 32'd0;
    forever begin
      logic ack_seen;
      @(reg_sample);
      ack_seen = reg_ack;
      rdata    = reg_rdata;
      ack_time = $time;
      reg_edge();
      if (ack_seen)
        break;
      if (reg_rst_n && rst_n)
        waited++;
      if (waited > ACCESS_TIMEOUT) begin
        $error("no reg_ack for %s %h at %0t", write ? "write" : "read", address, $time);
        errors++;
        break;
      end
    end
    transfers++;
    last_before_reset = before_core_reset(request_time, ack_time);
    if (write && last_before_reset) begin
      if (is_table(address))
        model_write(address, data);
    end else if (write) begin
      model_write(address, data);
    end
  endtask

  task automatic reg_idle();
    reg_req   <= 1'b0;
    reg_write <= 1'b0;
  endtask

  task automatic reg_write_word(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
    if (ignored !== 32'd0) begin
      $error("write to %h returned %h", address, ignored);
      errors++;
    end
    reg_idle();
  endtask

  task automatic reg_check(input logic [13:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    reg_transfer(1'b0, address, 32'd0, data);
    reg_idle();
    expected = model_read_at(address, last_before_reset);
    if (data !== expected) begin
      $error("read %h gave %h, expected %h at %0t", address, data, expected, $time);
      errors++;
    end
  endtask

  // ==========================================================================
  // Seed reads
  // ==========================================================================

  logic [99:0] seed_case [0:3999];
  int          seed_case_count;
  logic [45:0] table_entry [0:767];

  task automatic seed_read(input logic [31:0] x, input bit read_root, input bit read_parity,
                           output logic [23:0] c0_out, output logic [35:0] x_mod_out,
                           output logic parity_error_out);
    core_edge();
    read   <= 1'b1;
    root   <= read_root;
    parity <= read_parity;
    x_top  <= x;
    core_edge();
    read  <= 1'b0;
    x_top <= 32'hxxxx_xxxx;
    repeat (2) begin
      @(core_sample);
      if (valid) begin
        $error("valid early after read at %0t", $time);
        errors++;
      end
    end
    @(core_sample);
    if (!valid) begin
      $error("no valid three cycles after read at %0t", $time);
      errors++;
    end
    c0_out           = c0;
    x_mod_out        = x_mod;
    parity_error_out = parity_error;
    @(core_sample);
    if (valid) begin
      $error("valid longer than one cycle at %0t", $time);
      errors++;
    end
    reads++;
  endtask

  // Expected C0 of the test image, digits kind, index and a tail
  function automatic logic [23:0] image_c0(int kind, int index);
    int tail = (37 * index + 11 * kind) % 100;
    return {4'(kind), 4'(index / 100), 4'((index / 10) % 10), 4'(index % 10),
            4'(tail / 10), 4'(tail % 10)};
  endfunction

  task automatic seed_check(input int number);
    logic [99:0] entry;
    logic [23:0] got_c0;
    logic [35:0] got_x_mod;
    logic        got_error;
    entry = seed_case[number];
    seed_read(entry[99:68], entry[67:64] == 4'd1, entry[63:60] == 4'd1, got_c0, got_x_mod, got_error);
    if (got_c0 !== entry[59:36] || got_x_mod !== entry[35:0] || got_error !== 1'b0) begin
      $error("seed case %0d x %h root %0d parity %0d: c0 %h x_mod %h error %b, expected %h %h 0",
             number, entry[99:68], entry[64], entry[60], got_c0, got_x_mod, got_error,
             entry[59:36], entry[35:0]);
      errors++;
    end
  endtask

  // Load the whole image with reg_req held high between words, changing the
  // address in the cycle after each reg_ack.
  task automatic load_tables();
    logic [31:0] ignored;
    reg_edge();
    for (int k = 0; k < 768; k++)
      reg_transfer(1'b1, table_entry[k][45:32], table_entry[k][31:0], ignored);
    reg_idle();
  endtask

  task automatic check_tables(input int step);
    reg_edge();
    for (int k = 0; k < 768; k += step)
      reg_check(table_entry[k][45:32]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(3 * REG_PERIOD);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) reg_edge();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    reg_edge();
    reg_check(14'h0003);
    reg_check(14'h0000);
    reg_write_word(14'h0000, 32'hFFFF_FFFF);
    reg_check(14'h0000);
    if (enable !== 1'b1) begin
      $error("enable output not set");
      errors++;
    end
    reg_write_word(14'h0000, 32'h0000_0000);
    reg_check(14'h0000);
    busy = 1'b1;
    reg_check(14'h0001);
    busy = 1'b0;
    reg_check(14'h0001);
    reg_write_word(14'h0001, 32'h1);
    reg_write_word(14'h0003, 32'h0);
    reg_check(14'h0003);
    reg_write_word(14'h0002, 32'h1234_ABCD);
    reg_check(14'h0002);
    foreach (data[k]) begin
      reg_write_word(14'h0002, 32'd1 << k);
      reg_check(14'h0002);
    end
    for (int k = 0; k < 7; k++) begin
      logic [13:0] address;
      address = k == 0 ? 14'h0004 : k == 1 ? 14'h00FF : k == 2 ? 14'h0FFF : k == 3 ? 14'h1100
              : k == 4 ? 14'h1FFF : k == 5 ? 14'h2200 : 14'h3FFF;
      reg_write_word(address, 32'hFFFF_FFFF);
      reg_check(address);
    end
    reg_write_word(14'h1000, 32'hFFFF_FFFF);
    reg_check(14'h1000);
    reg_write_word(14'h21FF, 32'h0012_3456);
    reg_check(14'h21FF);
  endtask

  task automatic test_tables();
    load_tables();
    check_tables(1);
  endtask

  task automatic test_seed();
    load_tables();
    for (int k = 0; k < seed_case_count; k++)
      seed_check(k);
  endtask

  // A seed read in the cycle the table request rises, or up to three cycles
  // later, to the word the table access writes and to another word. A read
  // in the first cycle goes ahead of the write and sees the old word.
  task automatic test_collision();
    load_tables();
    for (int offset = 0; offset < 4; offset++) begin
      for (int same = 0; same < 2; same++) begin
        logic [99:0] entry;
        logic [13:0] address;
        int          index;
        int          other;
        logic [20:0] new_word;
        logic [23:0] expected_c0;
        logic [23:0] got_c0;
        logic [35:0] got_x_mod;
        logic        got_error;
        entry    = seed_case[37 + 113 * offset + 41 * same];
        index    = case_index(entry);
        other    = (index + 17) % 256;
        address  = same ? 14'h1000 + 14'(index) : 14'h2000 + 14'(other);
        new_word = table_entry[512 + other][20:0];
        expected_c0 = same && offset > 0 ? dpd_c0(new_word) : image_c0(0, index);
        fork
          begin
            reg_edge();
            reg_write_word(address, {11'd0, new_word});
          end
          begin
            wait (dut.tbl_req === 1'b1);
            if (offset == 0) begin
              read   <= 1'b1;
              root   <= 1'b0;
              parity <= 1'b0;
              x_top  <= entry[99:68];
              core_edge();
              read <= 1'b0;
              repeat (3) @(core_sample);
              got_c0    = c0;
              got_x_mod = x_mod;
              if (!valid) begin
                $error("no valid for the colliding read");
                errors++;
              end
            end else begin
              repeat (offset - 1) core_edge();
              seed_read(entry[99:68], 1'b0, 1'b0, got_c0, got_x_mod, got_error);
            end
            if (got_c0 !== expected_c0 || got_x_mod !== entry[35:0]) begin
              $error("read %0d cycles after the table request, same word %0d: c0 %h x_mod %h, expected %h %h",
                     offset, same, got_c0, got_x_mod, expected_c0, entry[35:0]);
              errors++;
            end
          end
        join
        reg_edge();
        reg_check(address);
        seed_read(entry[99:68], 1'b0, 1'b0, got_c0, got_x_mod, got_error);
        expected_c0 = same ? dpd_c0(new_word) : image_c0(0, index);
        if (got_c0 !== expected_c0) begin
          $error("read after the table write gave c0 %h, expected %h", got_c0, expected_c0);
          errors++;
        end
        reg_edge();
        reg_write_word(address, table_entry[same ? index : 256 + other][31:0]);
      end
    end
  endtask

  function automatic int case_index(logic [99:0] entry);
    return 100 * int'(entry[55:52]) + 10 * int'(entry[51:48]) + int'(entry[47:44]);
  endfunction

  function automatic logic [11:0] dpd_decode(logic [9:0] d);
    logic p, q, r, s, t, u, v, w, x, y;
    {p, q, r, s, t, u, v, w, x, y} = d;
    if (!v)
      return {1'b0, p, q, r, 1'b0, s, t, u, 1'b0, w, x, y};
    if ({w, x} == 2'b00)
      return {1'b0, p, q, r, 1'b0, s, t, u, 3'b100, y};
    if ({w, x} == 2'b01)
      return {1'b0, p, q, r, 3'b100, u, 1'b0, s, t, y};
    if ({w, x} == 2'b10)
      return {3'b100, r, 1'b0, s, t, u, 1'b0, p, q, y};
    if ({s, t} == 2'b00)
      return {3'b100, r, 3'b100, u, 1'b0, p, q, y};
    if ({s, t} == 2'b01)
      return {3'b100, r, 1'b0, p, q, u, 3'b100, y};
    if ({s, t} == 2'b10)
      return {1'b0, p, q, r, 3'b100, u, 3'b100, y};
    return {3'b100, r, 3'b100, u, 3'b100, y};
  endfunction

  function automatic logic [23:0] dpd_c0(logic [20:0] word);
    return {dpd_decode(word[19:10]), dpd_decode(word[9:0])};
  endfunction

  // Plant a bad parity bit, read it from the seed unit, count it
  task automatic test_parity();
    logic [99:0] entry;
    logic [23:0] got_c0;
    logic [35:0] got_x_mod;
    logic        got_error;
    logic [13:0] address;
    int          index;
    load_tables();
    entry   = seed_case[1234];
    index   = case_index(entry);
    address = 14'h2000 + 14'(index);
    reg_edge();
    reg_write_word(address, {11'd0, table_model[address] ^ 21'h100000});
    for (int k = 1; k <= 3; k++) begin
      seed_read(entry[99:68], entry[64], entry[60], got_c0, got_x_mod, got_error);
      if (got_error !== 1'b1 || got_c0 !== entry[59:36]) begin
        $error("planted parity error read %0d gave error %b c0 %h", k, got_error, got_c0);
        errors++;
      end
      parity_errors_model++;
      reg_edge();
      reg_check(14'h0002);
    end

    // Saturation
    reg_edge();
    reg_write_word(14'h0002, 32'h0000_FFFE);
    for (int k = 0; k < 3; k++) begin
      seed_read(entry[99:68], entry[64], entry[60], got_c0, got_x_mod, got_error);
      if (parity_errors_model != 16'hFFFF)
        parity_errors_model++;
    end
    reg_edge();
    reg_check(14'h0002);

    // Single-bit errors in every position of the good word
    reg_write_word(address, {11'd0, table_model[address] ^ 21'h100000});
    seed_check(1234);
    for (int bit_number = 0; bit_number < 21; bit_number++) begin
      reg_edge();
      reg_write_word(address, {11'd0, table_model[address] ^ (21'd1 << bit_number)});
      seed_read(entry[99:68], entry[64], entry[60], got_c0, got_x_mod, got_error);
      if (got_error !== 1'b1) begin
        $error("flipped bit %0d not detected", bit_number);
        errors++;
      end
      reg_edge();
      reg_write_word(address, {11'd0, table_model[address] ^ (21'd1 << bit_number)});
    end
    seed_check(1234);
  endtask

  // Traffic on the register port while a reset is asserted at an offset
  // that moves through both clock periods and through the handshake.
  task automatic reset_traffic(input bit core, input int trial);
    int delay = 1500 + trial * 13731 + (trial % 7) * 113;
    int hold  = trial % 5 == 0 ? 700 : trial % 5 == 1 ? 2300 : trial % 5 == 2 ? 9100
              : trial % 5 == 3 ? 26000 : 61000;
    fork
      begin
        logic [31:0] ignored;
        reg_edge();
        for (int k = 0; k < 12; k++) begin
          int          slot = (trial * 12 + k) % 256;
          logic [13:0] address;
          logic [31:0] data;
          if (core && k % 3 == 0) begin
            address = k % 2 ? 14'h0002 : 14'h0000;
            data    = k % 2 ? 32'(trial * 97 + k) : 32'((trial + k / 3) % 2);
          end else begin
            address = 14'h2100 + 14'(slot);
            data    = 32'(trial * 4099 + k * 77) & 32'h1F_FFFF;
          end
          if (k % 4 == 3) begin
            reg_transfer(1'b0, address, 32'd0, ignored);
            if (ignored !== model_read_at(address, last_before_reset)) begin
              $error("trial %0d read %h gave %h, expected %h", trial, address, ignored,
                     model_read_at(address, last_before_reset));
              errors++;
            end
          end else begin
            reg_transfer(1'b1, address, data, ignored);
          end
          if (k % 2 == 1)
            reg_idle();
        end
        reg_idle();
      end
      begin
        #(delay);
        if (core) rst_n = 1'b0;
        else reg_rst_n = 1'b0;
        #(hold);
        if (core) rst_n = 1'b1;
        else reg_rst_n = 1'b1;
      end
      begin
        // The core keeps serving seed reads while only the register domain is in reset.
        if (!core) begin
          for (int k = 0; k < 40; k++)
            seed_check((trial * 40 + k) % 1800);
        end
      end
    join
    reg_edge();
    reg_check(14'h0000);
    reg_check(14'h0002);
    for (int k = 0; k < 12; k++)
      reg_check(14'h2100 + 14'((trial * 12 + k) % 256));
  endtask

  task automatic test_reg_reset();
    load_tables();
    reg_edge();
    reg_write_word(14'h0000, 32'h1);
    reg_write_word(14'h0002, 32'h55);
    for (int trial = 0; trial < 30; trial++) begin
      reset_traffic(1'b0, trial);
      if (enable !== 1'b1) begin
        $error("register reset disturbed CONTROL.ENABLE in trial %0d", trial);
        errors++;
      end
    end
    check_tables(1);
  endtask

  task automatic test_core_reset();
    load_tables();
    for (int trial = 0; trial < 30; trial++)
      reset_traffic(1'b1, trial);
    check_tables(1);

    // A short core reset after the core has performed a write, while its
    // acknowledge is still crossing to the register clock or is already
    // waiting in the register port's output register
    for (int trial = 0; trial < 32; trial++) begin
      fork
        begin
          reg_edge();
          reg_write_word(trial % 2 ? 14'h0002 : 14'h0000, 32'h1 + 32'(trial));
        end
        begin
          if (trial < 16) begin
            wait (dut.hs_ack === 1'b1);
            #(1 + (trial / 2) * 2100);
          end else begin
            wait (dut.u_regport.ack_reg === 1'b1);
            #(1 + (trial % 8) * 900);
          end
          rst_n = 1'b0;
          #(trial % 4 < 2 ? 700 : 2900);
          rst_n = 1'b1;
        end
      join
      reg_check(14'h0000);
      reg_check(14'h0002);
    end
  endtask

  // A request held across a reset, or one raised in the first cycle after
  // the reset ends
  task automatic test_first_access();
    logic [31:0] data;
    for (int core = 0; core < 2; core++) begin
      for (int phase = 0; phase < 8; phase++) begin
        int hold = 20000 + phase * 1777;
        reg_edge();
        #(phase * 2417 + 300);
        if (core) rst_n = 1'b0;
        else reg_rst_n = 1'b0;
        if (phase % 2) begin
          fork
            begin
              reg_edge();
              reg_transfer(1'b1, 14'h0000, 32'h1, data);
              reg_idle();
            end
            begin
              #(hold);
              if (core) rst_n = 1'b1;
              else reg_rst_n = 1'b1;
            end
          join
        end else begin
          #(hold);
          if (core) rst_n = 1'b1;
          else reg_rst_n = 1'b1;
          reg_edge();
          reg_transfer(1'b1, 14'h0000, 32'h1, data);
          reg_idle();
        end
        reg_check(14'h0000);
        reg_write_word(14'h1000 + 14'(phase), 32'(phase * 1111));
        reg_check(14'h1000 + 14'(phase));
        reg_check(14'h0003);
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test_name;
    string tables_file;
    string cases_file;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("tables=%s", tables_file))
      tables_file = "tables.hex";
    if (!$value$plusargs("cases=%s", cases_file))
      cases_file = "seed_cases.hex";
    // Unread entries are zero or unknown, and no case has x1 = 0.
    for (int k = 0; k < 4000; k++)
      seed_case[k] = '0;
    table_entry[767] = '0;
    $readmemh(tables_file, table_entry);
    $readmemh(cases_file, seed_case);
    seed_case_count = 0;
    while (seed_case_count < 4000 && seed_case[seed_case_count][99:96] != 4'd0)
      seed_case_count++;
    if (seed_case_count < 2700 || table_entry[767][45:32] !== 14'h21FF) begin
      $error("case files %s and %s not read", tables_file, cases_file);
      errors++;
    end

    start_up();
    case (test_name)
      "registers":    test_registers();
      "tables":       test_tables();
      "seed":         test_seed();
      "collision":    test_collision();
      "parity":       test_parity();
      "reg_reset":    test_reg_reset();
      "core_reset":   test_core_reset();
      "first_access": test_first_access();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    $display("%s: %0d transfers, %0d seed reads, %0d errors", test_name, transfers, reads, errors);
    if (errors == 0)
      $display("REGS PASS");
    else
      $display("REGS FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    $error("watchdog expired");
    $display("REGS FAIL");
    $finish;
  end

endmodule
