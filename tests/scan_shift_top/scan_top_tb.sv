// Scan shift of the sau_top netlist through its 36 chains

`timescale 1ns / 1ps

module scan_top_tb;

  localparam int CHAINS = 36;
  localparam int FABRIC_CHAIN = 35;
  localparam int PATTERN_BITS = 256;
  localparam int MAXIMUM_LENGTH = 4096;
  localparam int RESET_CYCLES = 16;
  localparam real CORE_PERIOD_NS = 5.0;
  // hclk shifts at another period than clk, so that a flop clocked from the
  // wrong port slips against its chain's bits.
  localparam real FABRIC_PERIOD_NS = 7.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(CORE_PERIOD_NS / 2.0) clk = !clk;
  always #(FABRIC_PERIOD_NS / 2.0) hclk = !hclk;

  // Shift mode, every other input at 0
  sau_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .score_valid  (1'b0),
    .score_ready  (),
    .score_data   (512'd0),
    .fill_valid   (1'b0),
    .fill_ready   (),
    .fill_addr    (11'd0),
    .fill_data    (128'd0),
    .out_valid    (),
    .out_ready    (8'd0),
    .out_data     (),
    .out_weight   (),
    .out_half     (),
    .out_first    (),
    .out_last     (),
    .out_row_last (),
    .out_row      (),
    .out_scale    (),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (1'b0),
    .hwrite       (1'b0),
    .hready       (1'b1),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hsize        (3'd0),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (32'd0),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  logic observed [CHAINS][MAXIMUM_LENGTH + PATTERN_BITS];
  int core_shifts;
  int fabric_shifts;

  // Drive after the falling edge, sample just before the rising edge. The
  // pattern is followed by zeros, which keeps the rest of each chain quiet and
  // the simulation short.
  task automatic shift_core();
    for (int shift = 0; shift < core_shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != FABRIC_CHAIN) begin
          scan_in[chain] = shift < PATTERN_BITS ? pattern[chain][shift] : 1'b0;
        end
      end
      #(CORE_PERIOD_NS / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != FABRIC_CHAIN) begin
          observed[chain][shift] = scan_out[chain];
        end
      end
    end
  endtask

  task automatic shift_fabric();
    for (int shift = 0; shift < fabric_shifts; shift++) begin
      @(negedge hclk);
      scan_in[FABRIC_CHAIN] = shift < PATTERN_BITS ? pattern[FABRIC_CHAIN][shift] : 1'b0;
      #(FABRIC_PERIOD_NS / 2.0 - 0.1);
      observed[FABRIC_CHAIN][shift] = scan_out[FABRIC_CHAIN];
    end
  endtask

  initial begin
    int errors;
    int checked;
    logic [31:0] state;
    int value;
    string name;

    // Chain lengths and inversion as traced from the netlist
    core_shifts = 0;
    fabric_shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1 || value > MAXIMUM_LENGTH) begin
        $display("SCAN FAIL: no valid +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (chain == FABRIC_CHAIN) begin
        fabric_shifts = length[chain] + PATTERN_BITS;
      end else if (length[chain] + PATTERN_BITS > core_shifts) begin
        core_shifts = length[chain] + PATTERN_BITS;
      end
    end

    // Pseudo-random bits, a different sequence on each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 + 32'h9E37_79B9 * chain;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end

    // Both resets for their minimum lengths, with the synchronizer bypassed
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    fork
      shift_core();
      shift_fabric();
    join

    // A bit reaches scan_out after exactly length shifts, so on a random pattern
    // a chain one stage longer or shorter fails about half of the bits
    errors = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_errors;
      chain_errors = 0;
      for (int shift = length[chain]; shift < length[chain] + PATTERN_BITS; shift++) begin
        if (observed[chain][shift] !== (pattern[chain][shift - length[chain]] ^ invert[chain])) begin
          chain_errors++;
          if (chain_errors <= 3) begin
            $display("SCAN ERROR chain %0d: shift %0d reads %b, expected %b", chain, shift, observed[chain][shift],
                     pattern[chain][shift - length[chain]] ^ invert[chain]);
          end
        end
      end
      $display("scan chain %0d: %0d flops, inverted %0d, %0d of %0d bits wrong", chain, length[chain], invert[chain],
               chain_errors, PATTERN_BITS);
      errors += chain_errors;
      checked++;
    end
    if (errors == 0 && checked == CHAINS) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
