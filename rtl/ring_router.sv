module ring_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [6:0]  word_slot,
  input  logic [5:0]  word_index,
  output logic        write_done,
  output logic [6:0]  write_done_slot,
  output logic        write_idle,
  input  logic        test_write_valid,
  input  logic [2:0]  test_bank,
  input  logic [9:0]  test_row,
  input  logic [63:0] test_write_data,
  output logic        test_write_done,
  input  logic        read0_valid,
  input  logic [6:0]  read0_slot,
  input  logic [5:0]  read0_word,
  output logic [63:0] read0_data,
  output logic        read0_data_valid,
  input  logic        read1_valid,
  input  logic [2:0]  read1_bank,
  input  logic [9:0]  read1_row,
  output logic [63:0] read1_data,
  output logic        read1_data_valid
);

  localparam int BANKS = 6;
  localparam int FIFO_DEPTH = 4;

  function automatic logic [2:0] bank_of(input logic [6:0] slot, input logic [5:0] word);
    logic [3:0] sum;
    sum = {1'b0, 3'(slot % 7'd6)} + {1'b0, 3'(word % 6'd6)};
    if (sum >= 4'd6)
      sum = sum - 4'd6;
    return sum[2:0];
  endfunction

  function automatic logic [9:0] row_of(input logic [6:0] slot, input logic [5:0] word);
    logic [3:0] block;
    block = 4'(slot / 7'd6);
    return {block, word};
  endfunction

  // write fifo
  logic [2:0]  fifo_bank [FIFO_DEPTH];
  logic [9:0]  fifo_row [FIFO_DEPTH];
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [6:0]  fifo_slot [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic        fifo_test [FIFO_DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [2:0]  push_bank;
  logic [9:0]  push_row;
  logic [63:0] push_data;
  logic        push_last;
  logic        head_valid;
  logic [2:0]  head_bank;
  logic [9:0]  head_row;
  logic [63:0] head_data;
  logic        write_issued;

  assign fifo_push = word_valid | test_write_valid;

  always_comb begin
    if (word_valid) begin
      push_bank = bank_of(word_slot, word_index);
      push_row = row_of(word_slot, word_index);
      push_data = word_data;
      push_last = word_index == 6'd63;
    end else begin
      push_bank = test_bank;
      push_row = test_row;
      push_data = test_write_data;
      push_last = 1'b0;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    logic        entry_load;
    logic        entry_clk;
    logic [2:0]  entry_bank;
    logic [9:0]  entry_row;
    logic [63:0] entry_data;
    logic [6:0]  entry_slot;
    logic        entry_last;
    logic        entry_test;

    assign entry_load = fifo_push & (fifo_tail == 2'(i));

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bank <= push_bank;
      entry_row <= push_row;
      entry_data <= push_data;
      entry_slot <= word_slot;
      entry_last <= push_last;
      entry_test <= !word_valid;
    end

    assign fifo_bank[i] = entry_bank;
    assign fifo_row[i] = entry_row;
    assign fifo_data[i] = entry_data;
    assign fifo_slot[i] = entry_slot;
    assign fifo_last[i] = entry_last;
    assign fifo_test[i] = entry_test;
  end

  assign head_valid = fifo_count != 3'd0;
  assign head_bank = fifo_bank[fifo_head];
  assign head_row = fifo_row[fifo_head];
  assign head_data = fifo_data[fifo_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push)
        fifo_tail <= fifo_tail + 2'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  // bank requests
  logic [2:0]       read0_bank;
  logic [9:0]       read0_row;
  logic [BANKS-1:0] read0_hit;
  logic [BANKS-1:0] read1_hit;
  logic [BANKS-1:0] write_hit;
  logic [63:0]      slice_data [BANKS];

  assign read0_bank = bank_of(read0_slot, read0_word);
  assign read0_row = row_of(read0_slot, read0_word);

  // reads always win, the fifo head goes to a bank that neither port reads
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [9:0] slice_address;

    assign read0_hit[b] = read0_valid & (read0_bank == 3'(b));
    assign read1_hit[b] = read1_valid & (read1_bank == 3'(b));
    assign write_hit[b] = head_valid & (head_bank == 3'(b)) & !read0_hit[b] & !read1_hit[b];

    always_comb begin
      if (read0_hit[b])
        slice_address = read0_row;
      else if (read1_hit[b])
        slice_address = read1_row;
      else
        slice_address = head_row;
    end

    bank_slice u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_enable(read0_hit[b] | read1_hit[b]),
      .write_enable(write_hit[b]),
      .address(slice_address),
      .write_data(head_data),
      .read_data(slice_data[b])
    );
  end

  assign fifo_pop = |write_hit;

  // write status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done <= 1'b0;
      write_done_slot <= 7'd0;
      write_issued <= 1'b0;
    end else begin
      write_done <= fifo_pop & fifo_last[fifo_head] & !fifo_test[fifo_head];
      write_issued <= fifo_pop;
      if (fifo_pop)
        write_done_slot <= fifo_slot[fifo_head];
    end
  end

  assign write_idle = !head_valid & !write_issued;

  // port 1 serves csr_core, whose response registers csr reads, so its
  // tracking clears from clear_n and changes only on an edge
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      test_write_done <= 1'b0;
    end else begin
      test_write_done <= fifo_pop & fifo_test[fifo_head];
    end
  end

  // read port tracking through slice registers and sram
  logic [2:0] port0_valid;
  logic [2:0] port1_valid;
  logic [2:0][2:0] port0_bank;
  logic [2:0][2:0] port1_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_valid <= 3'd0;
      port0_bank[0] <= 3'd0;
      port0_bank[1] <= 3'd0;
      port0_bank[2] <= 3'd0;
    end else begin
      port0_valid <= {port0_valid[1:0], read0_valid};
      port0_bank[0] <= read0_bank;
      port0_bank[1] <= port0_bank[0];
      port0_bank[2] <= port0_bank[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      port1_valid <= 3'd0;
      port1_bank[0] <= 3'd0;
      port1_bank[1] <= 3'd0;
      port1_bank[2] <= 3'd0;
    end else begin
      port1_valid <= {port1_valid[1:0], read1_valid};
      port1_bank[0] <= read1_bank;
      port1_bank[1] <= port1_bank[0];
      port1_bank[2] <= port1_bank[1];
    end
  end

  // 6:1 select into the output registers
  logic [63:0] port0_select;
  logic [63:0] port1_select;
  logic        port0_clk;
  logic        port1_clk;

  always_comb begin
    port0_select = slice_data[0];
    port1_select = slice_data[0];
    for (int b = 1; b < BANKS; b++) begin
      if (port0_bank[2] == 3'(b))
        port0_select = slice_data[b];
      if (port1_bank[2] == 3'(b))
        port1_select = slice_data[b];
    end
  end

  clock_gate u_gate_port0 (
    .clk(clk),
    .enable(port0_valid[2]),
    .test_enable(scan_en),
    .gated_clk(port0_clk)
  );

  always_ff @(posedge port0_clk) begin
    read0_data <= port0_select;
  end

  clock_gate u_gate_port1 (
    .clk(clk),
    .enable(port1_valid[2]),
    .test_enable(scan_en),
    .gated_clk(port1_clk)
  );

  always_ff @(posedge port1_clk) begin
    read1_data <= port1_select;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_data_valid <= 1'b0;
    end else begin
      read0_data_valid <= port0_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      read1_data_valid <= 1'b0;
    end else begin
      read1_data_valid <= port1_valid[2];
    end
  end

endmodule
