module dmx_lane_elastic_buffer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           lane_rst_n,
  input  logic           core_restart,
  input  logic [1023:0]  entry_data,
  input  logic [3:0]     entry_valid,
  input  logic [3:0]     entry_lap,
  input  logic [2:0]     write_pointer_gray,
  output logic [255:0]   raw_data,
  output logic           raw_valid,
  output logic           locked,
  output logic [7:0]     slip_count
);

  logic [2:0] gray_sync;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [3:0] read_select;
  logic [255:0] read_data;
  logic [2:0] distance;
  logic [3:0] lock_count;
  logic [4:0] miss_count;
  logic       seen_zero;
  logic       seen_two;
  logic       distance_one;
  logic       distance_ok;
  logic       word_good;
  logic       word_ok;
  logic       realign;
  logic       restart_settle;
  logic       restart;

  // write pointer into core_clk
  dmx_sync #(
    .WIDTH(3)
  ) u_pointer_sync (
    .clk(clk),
    .d  (write_pointer_gray),
    .q  (gray_sync)
  );

  assign write_pointer[2] = gray_sync[2];
  assign write_pointer[1] = gray_sync[2] ^ gray_sync[1];
  assign write_pointer[0] = gray_sync[2] ^ gray_sync[1] ^ gray_sync[0];

  // a core_clk pause forces a slip at the first edge after it. the synchronizer shows the pointer
  // from before the pause for one more edge, so that edge is held out of the search as well. a
  // core reset sets the flag, because a pause that comes while it is held leaves the same stale
  // pointer for the first edge out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_settle <= 1'b1;
    end else begin
      restart_settle <= core_restart;
    end
  end

  assign restart = core_restart | restart_settle;

  // lock checks. any distance in {0, 1, 2} passes, so that a synchronizer sample one cycle early or
  // late at a coincident phase neither stops a search nor slips a lane. distances of both 0 and 2
  // since one load mean that the writer's timing moved (lane clocks that follow a rate switch late),
  // and they load the pointer again
  assign distance = write_pointer - read_pointer;
  assign distance_one = distance == 3'd1;
  assign distance_ok = distance <= 3'd2 && !(distance == 3'd0 && seen_two) && !(distance == 3'd2 && seen_zero);
  assign word_good = entry_lap[read_pointer[1:0]] == read_pointer[2];
  assign word_ok = distance_ok & word_good;

  // a search locks in a cycle with distance 1 once 16 good cycles have passed. a search that sees
  // no distance 1 for 17 good cycles has held one other distance, 0 or 2, for all of them: it
  // started from a stale pointer, or jitter holds the synchronizer on the other sample. that cycle
  // loads the pointer with its own sample, which puts the pointer where a distance 1 in that cycle
  // would have found it, and locks. the lock therefore never waits for a sample that a run of
  // jitter can keep away
  localparam logic [4:0] MISS_LIMIT = 5'd17;
  assign realign = !locked && word_ok && !distance_one && miss_count == MISS_LIMIT - 5'd1;

  // the pointer is loaded with the synchronized write pointer itself, because it is used one
  // cycle later, when it stands one entry behind the synchronized pointer (distance 1)
  always_comb begin
    if (!lane_rst_n || restart || !word_ok || realign) begin
      read_pointer_next = write_pointer;
    end else begin
      read_pointer_next = read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      read_select <= 4'b0001;
    end else begin
      read_pointer <= read_pointer_next;
      read_select <= 4'b0001 << read_pointer_next[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_count <= 4'd0;
      slip_count <= 8'd0;
    end else if (!lane_rst_n) begin
      locked <= 1'b0;
      lock_count <= 4'd0;
    end else if (restart || !word_ok) begin
      locked <= 1'b0;
      lock_count <= 4'd0;
      if (locked && slip_count != 8'd255) begin
        slip_count <= slip_count + 8'd1;
      end
    end else if (!locked) begin
      if (lock_count != 4'd15) begin
        lock_count <= lock_count + 4'd1;
      end
      locked <= lock_count == 4'd15 && (distance_one || realign);
    end
  end

  // distances seen since the last load
  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n || restart || !word_ok || realign) begin
      seen_zero <= 1'b0;
      seen_two <= 1'b0;
    end else begin
      seen_zero <= seen_zero | (distance == 3'd0);
      seen_two <= seen_two | (distance == 3'd2);
    end
  end

  // search cycles since the last distance 1
  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n || restart || !word_ok || realign) begin
      miss_count <= 5'd0;
    end else if (locked || distance_one) begin
      miss_count <= 5'd0;
    end else begin
      miss_count <= miss_count + 5'd1;
    end
  end

  // R0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= locked & word_ok & !restart & lane_rst_n & entry_valid[read_pointer[1:0]];
    end
  end

  // the data mux has its own one-hot select to keep the lap check off its buffer tree
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (read_select[entry]) begin
        read_data = read_data | entry_data[256*entry +: 256];
      end
    end
  end

  always_ff @(posedge clk) begin
    raw_data <= read_data;
  end

endmodule
