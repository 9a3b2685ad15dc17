// Output assembly. Half rows land two edges after their job starts and take
// their weight, row and flags there. The output register is the head of a
// four-slot queue, and every job reserves its slot when it starts, so out_ready
// only moves beats and never reaches the bank read ports. The last beat of a
// row's last tile waits in the queue until the reciprocal is valid.

module out_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         land_valid,
  input  logic [255:0] land_data,
  input  logic [5:0]   land_rank,
  input  logic         land_half,
  input  logic         land_first,
  input  logic         land_last,

  output logic [5:0]   wb_rank,
  input  logic [15:0]  wb_weight,
  input  logic [31:0]  tile_scale,
  input  logic [6:0]   tile_row,
  input  logic         tile_row_last,
  input  logic [31:0]  recip,
  input  logic         recip_valid,

  input  logic         reserve,
  output logic         space_available,
  output logic         next_space,
  output logic         recip_wait,
  output logic         idle,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [15:0]  out_weight,
  output logic         out_half,
  output logic [6:0]   out_row,
  output logic         out_first,
  output logic         out_last,
  output logic         out_row_last,
  output logic [31:0]  out_scale
);

  localparam int SLOTS = 4;
  localparam int WAIT_SLOTS = SLOTS - 1;

  typedef struct packed {
    logic [255:0] data;
    logic [15:0]  weight;
    logic         half;
    logic [6:0]   row;
    logic         first;
    logic         last;
    logic         row_last;
    logic [31:0]  scale;
  } beat_t;

  beat_t                     land_beat;
  beat_t [WAIT_SLOTS-1:0]    wait_beat;
  beat_t                     wait_head;
  beat_t                     next_beat;
  logic  [1:0]               write_pointer;
  logic  [1:0]               read_pointer;
  logic  [1:0]               wait_count;
  logic  [2:0]               free_slots;
  logic  [2:0]               next_free_slots;

  logic                      leave;
  logic                      output_free;
  logic                      land_complete;
  logic                      head_complete;
  logic                      from_wait;
  logic                      from_land;
  logic                      output_load;
  logic                      wait_push;
  logic                      wait_pop;
  logic  [WAIT_SLOTS-1:0]    wait_load;
  logic  [WAIT_SLOTS-1:0]    wait_clk;
  logic                      output_clk;

  // Landing beat
  assign wb_rank = land_rank;

  assign land_beat.data = land_data;
  assign land_beat.weight = wb_weight;
  assign land_beat.half = land_half;
  assign land_beat.row = tile_row;
  assign land_beat.first = land_first;
  assign land_beat.last = land_last;
  assign land_beat.row_last = land_last && tile_row_last;
  assign land_beat.scale = land_first ? tile_scale : 32'h0;

  // Slot reservation
  assign leave = out_valid && out_ready;
  assign next_free_slots = free_slots - 3'(reserve) + 3'(leave);
  assign next_space = next_free_slots != '0;
  assign idle = free_slots == 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 3'(SLOTS);
      space_available <= 1'b1;
    end else begin
      free_slots <= next_free_slots;
      space_available <= next_space;
    end
  end

  // Queue control
  // A beat needing the reciprocal is complete only while recip_valid is high.
  assign wait_head = wait_beat[read_pointer];
  assign output_free = !out_valid || out_ready;
  assign land_complete = !land_beat.row_last || recip_valid;
  assign head_complete = !wait_head.row_last || recip_valid;
  assign from_wait = output_free && wait_count != '0 && head_complete;
  assign from_land = output_free && wait_count == '0 && land_valid && land_complete;
  assign output_load = from_wait || from_land;
  assign wait_push = land_valid && !from_land;
  assign wait_pop = from_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      wait_count <= '0;
      recip_wait <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (wait_push) begin
        write_pointer <= write_pointer == 2'(WAIT_SLOTS - 1) ? '0 : write_pointer + 2'd1;
      end
      if (wait_pop) begin
        read_pointer <= read_pointer == 2'(WAIT_SLOTS - 1) ? '0 : read_pointer + 2'd1;
      end
      wait_count <= wait_count + 2'(wait_push) - 2'(wait_pop);
      if (wait_push && land_beat.row_last) begin
        recip_wait <= 1'b1;
      end else if (wait_pop && wait_head.row_last) begin
        recip_wait <= 1'b0;
      end
      if (output_free) begin
        out_valid <= output_load;
      end
    end
  end

  // Waiting beats
  for (genvar slot = 0; slot < WAIT_SLOTS; slot++) begin : g_wait
    assign wait_load[slot] = wait_push && write_pointer == 2'(slot);

    sau_clock_gate u_gate (
      .clk       (clk),
      .enable    (wait_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (wait_clk[slot])
    );

    beat_t stored;

    always_ff @(posedge wait_clk[slot]) begin
      stored <= land_beat;
    end

    assign wait_beat[slot] = stored;
  end

  // Output register
  always_comb begin
    next_beat = from_wait ? wait_head : land_beat;
    if (next_beat.row_last) begin
      next_beat.scale = recip;
    end
  end

  // The gate also opens in reset, so the flags leave reset known.
  sau_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= next_beat.data;
    out_row <= next_beat.row;
  end

  // Weight and scale leave reset known too. Their top bits are zero by
  // construction (both are at most 1.0), and synthesis keeps them as
  // constants, which an unreset register would contradict before its first load.
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_weight <= '0;
      out_scale <= '0;
      out_half <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_row_last <= 1'b0;
    end else begin
      out_weight <= next_beat.weight;
      out_scale <= next_beat.scale;
      out_half <= next_beat.half;
      out_first <= next_beat.first;
      out_last <= next_beat.last;
      out_row_last <= next_beat.row_last;
    end
  end

endmodule
