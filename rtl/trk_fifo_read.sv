// FIFO read side, obs_clk domain.
// Words are fetched from the RAM up to the published write pointer and pass
// through a four-word queue whose head drives the port, so the port runs at one
// word per cycle. Framing comes from each header's word count as the words
// return. When the write side goes down we fetch the rest of every record whose
// header we have fetched, clear the pointers, and raise read_up again to offer a
// restart at zero.
module trk_fifo_read (
  input  logic        clk,
  input  logic        rst_n,

  output logic        obs_valid,
  output logic [31:0] obs_data,
  output logic        obs_last,
  input  logic        obs_ready,

  output logic        ram_read,
  output logic [7:0]  ram_addr,
  input  logic [31:0] ram_data,

  output logic [8:0]  read_gray,
  output logic        read_up,
  output logic        read_held,
  input  logic        write_up,
  input  logic [8:0]  write_gray
);

  logic        run;
  logic [8:0]  fetch_pointer;
  logic [8:0]  return_pointer;
  logic [8:0]  next_return;
  logic [8:0]  fetch_gray;
  logic [8:0]  in_flight;
  logic [4:0]  record_left;
  logic [4:0]  word_count;
  logic        fetch;
  logic        fetch_issued;
  logic        returning;
  logic        header;
  logic        return_last;
  logic        in_record;
  logic        published;
  logic        room;
  logic        drained;
  logic [2:0]  held_words;

  logic [3:0]  entry_valid;
  logic [31:0] entry_data [4];
  logic [3:0]  entry_last;
  logic [3:0]  shifted_valid;
  logic [3:0]  shifted_last;
  logic [3:0]  slot;
  logic        pop;

  // Fetch decision
  assign fetch_gray = fetch_pointer ^ (fetch_pointer >> 1);
  assign in_flight = fetch_pointer - return_pointer;
  assign held_words = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]);
  assign room = ({1'b0, held_words} + in_flight[3:0]) < 4'd4;
  assign in_record = {3'b000, in_flight[1:0]} < record_left;

  // The flag gates the compare in the cycle it falls, one cycle before a write
  // pointer cleared by the core reset can arrive.
  assign published = run & write_up & (fetch_gray != write_gray);
  assign fetch = room & (in_record | published);
  assign drained = (in_flight == '0) & (record_left == '0);

  assign ram_read = fetch;
  assign ram_addr = fetch_pointer[7:0];

  // Read data is in the wrapper register two cycles after the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      returning <= 1'b0;
    end else begin
      fetch_issued <= fetch;
      returning <= fetch_issued;
    end
  end

  // Record framing
  assign header = (record_left == '0);
  assign word_count = ram_data[23:19];
  assign return_last = header ? (word_count == 5'd1) : (record_left == 5'd1);
  assign next_return = return_pointer + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_left <= '0;
    end else if (returning) begin
      record_left <= header ? word_count - 5'd1 : record_left - 5'd1;
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= '0;
      return_pointer <= '0;
      read_gray <= '0;
    end else if (!read_up && drained) begin
      fetch_pointer <= '0;
      return_pointer <= '0;
      read_gray <= '0;
    end else begin
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 9'd1;
      end
      if (returning) begin
        return_pointer <= next_return;
        read_gray <= next_return ^ (next_return >> 1);
      end
    end
  end

  // Restart handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_up <= 1'b0;
      run <= 1'b0;
    end else if (run && !write_up) begin
      read_up <= 1'b0;
      run <= 1'b0;
    end else if (read_up && write_up) begin
      run <= 1'b1;
    end else if (drained && fetch_pointer == '0) begin
      read_up <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_held <= 1'b1;
    end else begin
      read_held <= 1'b0;
    end
  end

  // Output queue, entry 0 at the port
  assign pop = entry_valid[0] & obs_ready;
  assign shifted_valid = pop ? {1'b0, entry_valid[3:1]} : entry_valid;
  assign shifted_last = pop ? {1'b0, entry_last[3:1]} : entry_last;
  assign slot = ~shifted_valid & {shifted_valid[2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last <= '0;
    end else begin
      entry_valid <= shifted_valid | (returning ? slot : 4'b0000);
      entry_last <= (shifted_last & shifted_valid) | ((returning && return_last) ? slot : 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (returning && slot[i]) begin
        entry_data[i] <= ram_data;
      end else if (pop) begin
        entry_data[i] <= entry_data[i + 1];
      end
    end
    if (returning && slot[3]) begin
      entry_data[3] <= ram_data;
    end
  end

  assign obs_valid = entry_valid[0];
  assign obs_data = entry_data[0];
  assign obs_last = entry_last[0];

endmodule
