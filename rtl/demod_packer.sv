// Output packer. Words from the tracker wait in a four-word FIFO in front of the output
// register, or pass straight into it when the FIFO is empty and the register can load.
// When the FIFO is full and the link holds the register, the newest word is dropped and
// counted by its kind.

module demod_packer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [47:0] word_data,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        count_fifo_drop_sync,
  output logic        count_fifo_drop_symbol
);

  localparam int DEPTH = 4;

  logic [47:0] queue_word [0:DEPTH - 1];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  fill;
  logic        queue_empty;
  logic        queue_full;

  assign queue_empty = fill == 3'd0;
  assign queue_full = fill == 3'(DEPTH);

  // Output register

  // out_ready is the one input without a port register. It reaches the output register
  // through the single OR gate of its clock-gate enable, and the reset term in the same
  // gate makes out_valid fall on reset even while the link holds the word.
  logic output_enable;
  logic output_clock;

  assign output_enable = ~out_valid | out_ready | reset;

  demod_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= ~queue_empty | word_valid;
    out_data <= queue_empty ? word_data : queue_word[head];
  end

  // FIFO control

  // The next FIFO state is formed for both values of out_ready, so that the pin only
  // drives the final select. A non-empty FIFO implies a held output register, so a full
  // FIFO takes a new word only in a cycle where out_ready empties the register.
  logic       push_ready;
  logic       push_held;
  logic       pop_ready;
  logic       pop_held;
  logic       push;
  logic [1:0] head_ready;
  logic [1:0] head_held;
  logic [1:0] tail_ready;
  logic [1:0] tail_held;
  logic [2:0] fill_ready;
  logic [2:0] fill_held;
  logic       drop_held;
  logic       control_enable;
  logic       control_clock;

  assign push_ready = word_valid & ~queue_empty;
  assign pop_ready = ~queue_empty;
  assign push_held = word_valid & ~(queue_empty & ~out_valid) & ~queue_full;
  assign pop_held = ~out_valid & ~queue_empty;
  assign drop_held = word_valid & queue_full;

  assign head_ready = head + 2'(pop_ready);
  assign head_held = head + 2'(pop_held);
  assign tail_ready = tail + 2'(push_ready);
  assign tail_held = tail + 2'(push_held);
  assign fill_ready = fill + 3'(push_ready) - 3'(pop_ready);
  assign fill_held = fill + 3'(push_held) - 3'(pop_held);
  assign push = out_ready ? push_ready : push_held;

  assign control_enable = word_valid | ~queue_empty | count_fifo_drop_sync | count_fifo_drop_symbol | reset;

  demod_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
      count_fifo_drop_sync <= 1'b0;
      count_fifo_drop_symbol <= 1'b0;
    end
    else begin
      head <= out_ready ? head_ready : head_held;
      tail <= out_ready ? tail_ready : tail_held;
      fill <= out_ready ? fill_ready : fill_held;
      count_fifo_drop_sync <= ~out_ready & drop_held & word_data[47];
      count_fifo_drop_symbol <= ~out_ready & drop_held & ~word_data[47];
    end
  end

  // FIFO words
  for (genvar s = 0; s < DEPTH; s++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [47:0] entry_word;

    assign entry_enable = push & (tail == 2'(s));

    demod_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= word_data;
    end

    assign queue_word[s] = entry_word;
  end

endmodule
