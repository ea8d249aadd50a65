`timescale 1ns/1ps

module tb_ring_router;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic [6:0]  word_slot = '0;
  logic [5:0]  word_index = '0;
  logic        write_done;
  logic [6:0]  write_done_slot;
  logic        write_idle;
  logic        test_write_valid = 1'b0;
  logic [2:0]  test_bank = '0;
  logic [9:0]  test_row = '0;
  logic [63:0] test_write_data = '0;
  logic        test_write_done;
  logic        read0_valid = 1'b0;
  logic [6:0]  read0_slot = '0;
  logic [5:0]  read0_word = '0;
  logic [63:0] read0_data;
  logic        read0_data_valid;
  logic        read1_valid = 1'b0;
  logic [2:0]  read1_bank = '0;
  logic [9:0]  read1_row = '0;
  logic [63:0] read1_data;
  logic        read1_data_valid;

  always #5 clk = !clk;

  ring_router u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .clear_n(rst_n),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_slot(word_slot),
    .word_index(word_index),
    .write_done(write_done),
    .write_done_slot(write_done_slot),
    .write_idle(write_idle),
    .test_write_valid(test_write_valid),
    .test_bank(test_bank),
    .test_row(test_row),
    .test_write_data(test_write_data),
    .test_write_done(test_write_done),
    .read0_valid(read0_valid),
    .read0_slot(read0_slot),
    .read0_word(read0_word),
    .read0_data(read0_data),
    .read0_data_valid(read0_data_valid),
    .read1_valid(read1_valid),
    .read1_bank(read1_bank),
    .read1_row(read1_row),
    .read1_data(read1_data),
    .read1_data_valid(read1_data_valid)
  );

  int errors = 0;
  int reads_checked = 0;
  int writes_seen = 0;
  int longest_wait = 0;
  int head_wait = 0;
  int done_count = 0;
  int test_done_count = 0;
  bit test_phase = 1'b0;

  function automatic logic [63:0] pattern(input int pass, input int slot, input int word);
    logic [31:0] mix;
    mix = 32'(slot * 7919 + word * 104729 + pass * 31337);
    return {8'(8'hA0 + pass), 8'(slot), 8'(word), 8'h5C, mix};
  endfunction

  // shadow of the ring by slot and word, loaded from the SRAM pins
  logic [63:0] last_written [96][64];
  bit          written [96][64];
  int          row_writes [6][1024];

  logic [63:0] bank_shadow [6][1024];
  bit          bank_written [6][1024];
  int          reads1_checked = 0;

  // read port 1 bookkeeping
  bit          issued1_valid [5];
  logic [2:0]  issued1_bank [5];
  logic [9:0]  issued1_row [5];
  logic [63:0] expected1 [5];
  bit          expected1_known [5];

  // read port 0 bookkeeping
  logic [6:0]  issued_slot [5];
  logic [5:0]  issued_word [5];
  bit          issued_valid [5];
  logic [63:0] expected0 [5];
  bit          expected0_known [5];

  task automatic check_bank_writes(input int bank, input logic men, input logic wen, input logic [9:0] address, input logic [63:0] data);
    int block;
    int word;
    int slot;
    if (men && wen) begin
      bank_shadow[bank][int'(address)] = data;
      bank_written[bank][int'(address)] = 1'b1;
    end
    if (men && wen && !test_phase) begin
      block = int'(address[9:6]);
      word = int'(address[5:0]);
      slot = 6 * block + ((bank - word % 6 + 6) % 6);
      if (int'(data[55:48]) != slot || int'(data[47:40]) != word) begin
        $display("ERROR: bank %0d row %0d holds slot %0d word %0d, expected slot %0d word %0d", bank, address, data[55:48], data[47:40], slot, word);
        errors++;
      end
      last_written[slot][word] = data;
      written[slot][word] = 1'b1;
      row_writes[bank][int'(address)]++;
      writes_seen++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // port 0 data exactly four edges after its request
      if (read0_data_valid !== issued_valid[3]) begin
        $display("ERROR: read0_data_valid %b, expected %b at %0t", read0_data_valid, issued_valid[3], $time);
        errors++;
      end
      if (issued_valid[3] && expected0_known[3]) begin
        if (read0_data !== expected0[3]) begin
          $display("ERROR: read0 slot %0d word %0d returned %h, expected %h", issued_slot[3], issued_word[3], read0_data, expected0[3]);
          errors++;
        end
        reads_checked++;
      end

      // the sram samples the read one edge after the request is seen
      for (int i = 4; i > 0; i--) begin
        issued_valid[i] = issued_valid[i - 1];
        issued_slot[i] = issued_slot[i - 1];
        issued_word[i] = issued_word[i - 1];
        expected0[i] = expected0[i - 1];
        expected0_known[i] = expected0_known[i - 1];
      end
      issued_valid[0] = read0_valid;
      issued_slot[0] = read0_slot;
      issued_word[0] = read0_word;
      if (issued_valid[1]) begin
        expected0[1] = last_written[issued_slot[1]][issued_word[1]];
        expected0_known[1] = written[issued_slot[1]][issued_word[1]];
      end

      // port 1 likewise, against the bank shadow
      if (read1_data_valid !== issued1_valid[3]) begin
        $display("ERROR: read1_data_valid %b, expected %b at %0t", read1_data_valid, issued1_valid[3], $time);
        errors++;
      end
      if (issued1_valid[3] && expected1_known[3]) begin
        if (read1_data !== expected1[3]) begin
          $display("ERROR: read1 bank %0d row %0d returned %h, expected %h", issued1_bank[3], issued1_row[3], read1_data, expected1[3]);
          errors++;
        end
        reads1_checked++;
      end
      for (int i = 4; i > 0; i--) begin
        issued1_valid[i] = issued1_valid[i - 1];
        issued1_bank[i] = issued1_bank[i - 1];
        issued1_row[i] = issued1_row[i - 1];
        expected1[i] = expected1[i - 1];
        expected1_known[i] = expected1_known[i - 1];
      end
      issued1_valid[0] = read1_valid;
      issued1_bank[0] = read1_bank;
      issued1_row[0] = read1_row;
      if (issued1_valid[1]) begin
        expected1[1] = bank_shadow[issued1_bank[1]][int'(issued1_row[1])];
        expected1_known[1] = bank_written[issued1_bank[1]][int'(issued1_row[1])];
      end

      check_bank_writes(0, u_dut.gen_bank[0].u_slice.u_sram.A_MEN, u_dut.gen_bank[0].u_slice.u_sram.A_WEN, u_dut.gen_bank[0].u_slice.u_sram.A_ADDR, u_dut.gen_bank[0].u_slice.u_sram.A_DIN);
      check_bank_writes(1, u_dut.gen_bank[1].u_slice.u_sram.A_MEN, u_dut.gen_bank[1].u_slice.u_sram.A_WEN, u_dut.gen_bank[1].u_slice.u_sram.A_ADDR, u_dut.gen_bank[1].u_slice.u_sram.A_DIN);
      check_bank_writes(2, u_dut.gen_bank[2].u_slice.u_sram.A_MEN, u_dut.gen_bank[2].u_slice.u_sram.A_WEN, u_dut.gen_bank[2].u_slice.u_sram.A_ADDR, u_dut.gen_bank[2].u_slice.u_sram.A_DIN);
      check_bank_writes(3, u_dut.gen_bank[3].u_slice.u_sram.A_MEN, u_dut.gen_bank[3].u_slice.u_sram.A_WEN, u_dut.gen_bank[3].u_slice.u_sram.A_ADDR, u_dut.gen_bank[3].u_slice.u_sram.A_DIN);
      check_bank_writes(4, u_dut.gen_bank[4].u_slice.u_sram.A_MEN, u_dut.gen_bank[4].u_slice.u_sram.A_WEN, u_dut.gen_bank[4].u_slice.u_sram.A_ADDR, u_dut.gen_bank[4].u_slice.u_sram.A_DIN);
      check_bank_writes(5, u_dut.gen_bank[5].u_slice.u_sram.A_MEN, u_dut.gen_bank[5].u_slice.u_sram.A_WEN, u_dut.gen_bank[5].u_slice.u_sram.A_ADDR, u_dut.gen_bank[5].u_slice.u_sram.A_DIN);

      // time the fifo head spends waiting for its bank
      if (u_dut.head_valid && !u_dut.fifo_pop)
        head_wait++;
      else
        head_wait = 0;
      if (head_wait > longest_wait)
        longest_wait = head_wait;

      if (write_done)
        done_count++;
      if (test_write_done)
        test_done_count++;
    end
  end

  // stimulus changes 1 ns after the edge, gated flops in verilator would otherwise see it on the same edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // write one pass of every slot, one word every two cycles as the alignment does
  task automatic write_pass(input int pass);
    for (int slot = 0; slot < 96; slot++) begin
      for (int word = 0; word < 64; word++) begin
        tick();
        word_valid = 1'b1;
        word_slot = 7'(slot);
        word_index = 6'(word);
        word_data = pattern(pass, slot, word);
        tick();
        word_valid = 1'b0;
      end
    end
  endtask

  // transform order, range bin by range bin over one window
  task automatic read_window(input int first_slot, input int range_bins);
    for (int r = 0; r < range_bins; r++) begin
      for (int k = 0; k < 64; k++) begin
        tick();
        read0_valid = 1'b1;
        read0_slot = 7'((first_slot + k) % 96);
        read0_word = 6'(r / 2);
      end
    end
    tick();
    read0_valid = 1'b0;
  endtask

  // a second stream on port 1, 32 reads behind port 0, as a second lane would run
  task automatic read_two_lanes(input int first_slot, input int range_bins);
    int lane1_slot;
    int lane1_word;
    for (int step = 0; step < range_bins * 64 + 32; step++) begin
      tick();
      read0_valid = step < range_bins * 64;
      read0_slot = 7'((first_slot + step % 64) % 96);
      read0_word = 6'((step / 64) / 2);
      read1_valid = step >= 32;
      lane1_slot = (first_slot + (step - 32) % 64) % 96;
      lane1_word = ((step - 32) / 64) / 2;
      read1_bank = 3'((lane1_slot + lane1_word) % 6);
      read1_row = 10'(64 * (lane1_slot / 6) + lane1_word);
    end
    tick();
    read0_valid = 1'b0;
    read1_valid = 1'b0;
  endtask

  task automatic read_all();
    for (int word = 0; word < 64; word++) begin
      for (int slot = 0; slot < 96; slot++) begin
        tick();
        read0_valid = 1'b1;
        read0_slot = 7'(slot);
        read0_word = 6'(word);
      end
    end
    tick();
    read0_valid = 1'b0;
  endtask

  // independent check of the final contents, without the shadow
  task automatic read_all_expect(input int pass);
    logic [63:0] expected [$];
    fork
      begin
        for (int word = 0; word < 64; word++) begin
          for (int slot = 0; slot < 96; slot++) begin
            tick();
            read0_valid = 1'b1;
            read0_slot = 7'(slot);
            read0_word = 6'(word);
            expected.push_back(pattern(pass, slot, word));
          end
        end
        tick();
        read0_valid = 1'b0;
      end
      begin
        int received = 0;
        while (received < 96 * 64) begin
          @(posedge clk);
          if (read0_data_valid) begin
            logic [63:0] value;
            value = expected.pop_front();
            if (read0_data !== value) begin
              $display("ERROR: final read %0d returned %h, expected %h", received, read0_data, value);
              errors++;
            end
            received++;
          end
        end
      end
    join
  endtask

  int row_errors;

  initial begin
    for (int s = 0; s < 96; s++)
      for (int w = 0; w < 64; w++)
        written[s][w] = 1'b0;
    for (int b = 0; b < 6; b++)
      for (int r = 0; r < 1024; r++)
        row_writes[b][r] = 0;
    for (int i = 0; i < 5; i++) begin
      issued_valid[i] = 1'b0;
      issued1_valid[i] = 1'b0;
    end
    for (int b = 0; b < 6; b++)
      for (int r = 0; r < 1024; r++)
        bank_written[b][r] = 1'b0;

    repeat (3) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    // first pass with a window read running throughout
    fork
      write_pass(0);
      read_window(37, 192);
    join

    repeat (8) tick();
    row_errors = 0;
    for (int b = 0; b < 6; b++)
      for (int r = 0; r < 1024; r++)
        if (row_writes[b][r] != 1)
          row_errors++;
    if (row_errors != 0) begin
      $display("ERROR: %0d bank rows not written exactly once in the first pass", row_errors);
      errors++;
    end
    if (done_count != 96) begin
      $display("ERROR: %0d write_done pulses in the first pass, expected 96", done_count);
      errors++;
    end

    // second pass while every pair is read back and a window follows
    fork
      write_pass(1);
      begin
        read_all();
        read_window(90, 64);
      end
    join
    repeat (8) tick();
    if (!write_idle) begin
      $display("ERROR: write_idle low after the writes drained");
      errors++;
    end

    read_all_expect(1);

    // third pass against two read streams
    fork
      write_pass(2);
      begin
        read_two_lanes(11, 128);
        read_two_lanes(70, 64);
      end
    join
    repeat (8) tick();
    read_all_expect(2);

    // test port: write through the fifo, read back through port 1
    test_phase = 1'b1;
    for (int i = 0; i < 64; i++) begin
      logic [2:0]  bank;
      logic [9:0]  row;
      logic [63:0] value;
      int          wait_cycles;
      bank = 3'(i % 6);
      row = 10'((i * 97) % 1024);
      value = {32'hC0DE0000 + 32'(i), 22'd0, row};
      tick();
      test_write_valid = 1'b1;
      test_bank = bank;
      test_row = row;
      test_write_data = value;
      tick();
      test_write_valid = 1'b0;
      repeat (3) tick();
      read1_valid = 1'b1;
      read1_bank = bank;
      read1_row = row;
      tick();
      read1_valid = 1'b0;
      wait_cycles = 1;
      do begin
        tick();
        wait_cycles++;
      end while (!read1_data_valid && wait_cycles < 10);
      if (wait_cycles != 4 || read1_data !== value) begin
        $display("ERROR: read1 bank %0d row %0d returned %h after %0d cycles, expected %h after 4", bank, row, read1_data, wait_cycles, value);
        errors++;
      end
    end
    repeat (4) tick();
    if (test_done_count != 64) begin
      $display("ERROR: %0d test_write_done pulses, expected 64", test_done_count);
      errors++;
    end

    if (longest_wait > 2) begin
      $display("ERROR: a write waited %0d cycles for its bank", longest_wait);
      errors++;
    end

    $display("ring_router: %0d sram writes, %0d checked reads on port 0 and %0d on port 1, longest write wait %0d cycles, %0d write_done", writes_seen, reads_checked, reads1_checked, longest_wait, done_count);
    if (errors == 0)
      $display("PASS tb_ring_router");
    else
      $fatal(1, "FAIL tb_ring_router: %0d errors", errors);
    $finish;
  end

endmodule
