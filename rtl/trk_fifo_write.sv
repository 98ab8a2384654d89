// FIFO write side, core_clk domain.
// Records are written one word per cycle and the write pointer is published in
// Gray code at each record's last word. Two flags, write_up and run, hold the reset
// handshake: run is set while the read side is up, and a record that starts
// without it is dropped whole. When the read side goes down we finish the record
// in hand, clear the pointers, and raise write_up again to offer a restart at
// zero.
module trk_fifo_write (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       wr_valid,
  input  logic       wr_first,
  input  logic       wr_last,
  output logic [8:0] wr_free,
  output logic       wr_dropped,
  output logic       wr_settled,

  output logic       ram_write,
  output logic [7:0] ram_addr,

  output logic [8:0] write_gray,
  output logic       write_up,
  input  logic       read_up,
  input  logic       read_held,
  input  logic [8:0] read_gray
);

  logic       run;
  logic       record_open;
  logic [8:0] write_pointer;
  logic [8:0] next_pointer;
  logic [8:0] read_pointer;
  logic [8:0] used;
  logic       word_kept;
  logic [7:0] write_address;
  logic       word_lost;
  logic       clear;

  // Word routing
  assign word_kept = wr_valid & (wr_first ? run : record_open);
  assign word_lost = wr_valid & wr_last & ~(word_kept & run);
  assign next_pointer = write_pointer + 9'd1;
  assign clear = ~write_up & ~record_open;

  assign ram_write = word_kept;
  assign ram_addr = write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
    end else if (word_kept) begin
      record_open <= ~wr_last;
    end
  end

  // Write pointer and publication
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (word_kept) begin
      write_pointer <= next_pointer;
      if (wr_last) begin
        write_gray <= next_pointer ^ (next_pointer >> 1);
      end
    end
  end

  // The RAM's address follows the write pointer, but is cleared only at an edge:
  // an asserting core reset clears the pointer at once, while the chip select
  // can still be on, and must not move the write to another word.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_address <= '0;
    end else if (word_kept) begin
      write_address <= next_pointer[7:0];
    end
  end

  // Restart handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_up <= 1'b0;
      run <= 1'b0;
    end else if (run && !read_up) begin
      write_up <= 1'b0;
      run <= 1'b0;
    end else if (write_up && read_up) begin
      run <= 1'b1;
    end else if (clear && write_pointer == '0) begin
      write_up <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_settled <= 1'b0;
    end else if (run || (write_up && read_held)) begin
      wr_settled <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_dropped <= 1'b0;
    end else begin
      wr_dropped <= word_lost;
    end
  end

  // Free words, forced to 256 by the flag before a cleared read pointer can arrive
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_pointer[i] = ^(read_gray >> i);
    end
  end

  assign used = write_pointer - read_pointer;
  assign wr_free = (run && read_up) ? 9'd256 - used : 9'd256;

endmodule
