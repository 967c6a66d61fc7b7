module dmx_top (
  // converter, west
  input  logic         lane_clk0,
  input  logic         lane_rst_n0,
  input  logic [255:0] cvt_data0,
  input  logic         cvt_valid0,
  input  logic         lane_clk1,
  input  logic         lane_rst_n1,
  input  logic [255:0] cvt_data1,
  input  logic         cvt_valid1,
  input  logic         lane_clk2,
  input  logic         lane_rst_n2,
  input  logic [255:0] cvt_data2,
  input  logic         cvt_valid2,
  input  logic         lane_clk3,
  input  logic         lane_rst_n3,
  input  logic [255:0] cvt_data3,
  input  logic         cvt_valid3,
  input  logic         lane_clk4,
  input  logic         lane_rst_n4,
  input  logic [255:0] cvt_data4,
  input  logic         cvt_valid4,
  input  logic         lane_clk5,
  input  logic         lane_rst_n5,
  input  logic [255:0] cvt_data5,
  input  logic         cvt_valid5,
  input  logic         lane_clk6,
  input  logic         lane_rst_n6,
  input  logic [255:0] cvt_data6,
  input  logic         cvt_valid6,
  input  logic         lane_clk7,
  input  logic         lane_rst_n7,
  input  logic [255:0] cvt_data7,
  input  logic         cvt_valid7,
  // compensator, north
  output logic [255:0] cmp_blk_data0,
  output logic         cmp_blk_valid0,
  output logic         cmp_blk_sob0,
  output logic [255:0] cmp_blk_data1,
  output logic         cmp_blk_valid1,
  output logic         cmp_blk_sob1,
  output logic [255:0] cmp_blk_data2,
  output logic         cmp_blk_valid2,
  output logic         cmp_blk_sob2,
  output logic [255:0] cmp_blk_data3,
  output logic         cmp_blk_valid3,
  output logic         cmp_blk_sob3,
  output logic [255:0] cmp_blk_data4,
  output logic         cmp_blk_valid4,
  output logic         cmp_blk_sob4,
  output logic [255:0] cmp_blk_data5,
  output logic         cmp_blk_valid5,
  output logic         cmp_blk_sob5,
  output logic [255:0] cmp_blk_data6,
  output logic         cmp_blk_valid6,
  output logic         cmp_blk_sob6,
  output logic [255:0] cmp_blk_data7,
  output logic         cmp_blk_valid7,
  output logic         cmp_blk_sob7,
  input  logic [255:0] cmp_ret_data0,
  input  logic         cmp_ret_valid0,
  input  logic         cmp_ret_sob0,
  input  logic [255:0] cmp_ret_data1,
  input  logic         cmp_ret_valid1,
  input  logic         cmp_ret_sob1,
  input  logic [255:0] cmp_ret_data2,
  input  logic         cmp_ret_valid2,
  input  logic         cmp_ret_sob2,
  input  logic [255:0] cmp_ret_data3,
  input  logic         cmp_ret_valid3,
  input  logic         cmp_ret_sob3,
  input  logic [255:0] cmp_ret_data4,
  input  logic         cmp_ret_valid4,
  input  logic         cmp_ret_sob4,
  input  logic [255:0] cmp_ret_data5,
  input  logic         cmp_ret_valid5,
  input  logic         cmp_ret_sob5,
  input  logic [255:0] cmp_ret_data6,
  input  logic         cmp_ret_valid6,
  input  logic         cmp_ret_sob6,
  input  logic [255:0] cmp_ret_data7,
  input  logic         cmp_ret_valid7,
  input  logic         cmp_ret_sob7,
  output logic         north_clk,
  // lane outputs, east
  output logic [255:0] out_data0,
  output logic         out_valid0,
  output logic         out_sob0,
  output logic [255:0] out_data1,
  output logic         out_valid1,
  output logic         out_sob1,
  output logic [255:0] out_data2,
  output logic         out_valid2,
  output logic         out_sob2,
  output logic [255:0] out_data3,
  output logic         out_valid3,
  output logic         out_sob3,
  output logic [255:0] out_data4,
  output logic         out_valid4,
  output logic         out_sob4,
  output logic [255:0] out_data5,
  output logic         out_valid5,
  output logic         out_sob5,
  output logic [255:0] out_data6,
  output logic         out_valid6,
  output logic         out_sob6,
  output logic [255:0] out_data7,
  output logic         out_valid7,
  output logic         out_sob7,
  output logic         east_clk,
  // clocks, resets and test, south
  input  logic         pll_a,
  input  logic         pll_b,
  input  logic         scan_clk,
  input  logic         ring_clk,
  input  logic         clk_rst_n,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out,
  // ring host, south
  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [15:0]  ring_req_addr,
  input  logic [15:0]  ring_req_wdata,
  output logic         ring_rsp_valid,
  output logic [15:0]  ring_rsp_data,
  output logic         ring_rsp_error
);

  logic               core_clk;
  logic               core_restart;
  logic [2:0]         branch_enable;
  logic               rate_select;
  logic               core_reset_n;
  logic               ring_reset_n;
  logic               forward_enable;

  logic               configured;
  logic [7:0][1:0]    path_config;
  logic [7:0][8:0]    delay_config;
  logic [7:0][15:0]   path_status;

  logic [255:0]       raw_data [8];
  logic [7:0]         raw_valid;
  logic [7:0]         raw_sob;
  logic [255:0]       dly_data [8];
  logic [7:0]         dly_valid;
  logic [7:0]         dly_sob;
  logic [255:0]       ret_data [8];
  logic [7:0]         ret_valid;
  logic [7:0]         ret_sob;
  logic [7:0]         sw_req;
  logic [7:0][1:0]    sw_path;
  logic [7:0][1:0]    sw_state;
  logic [7:0]         sw_done;
  logic [7:0]         sw_refused;
  logic [7:0][8:0]    delay;
  logic [7:0]         delay_update;

  logic [9:0]         ring_valid;
  logic [9:0][15:0]   ring_data;

  // clocks
  dmx_clock_mux u_clock_mux (
    .pll_a        (pll_a),
    .pll_b        (pll_b),
    .scan_clk     (scan_clk),
    .ring_clk     (ring_clk),
    .clk_rst_n    (clk_rst_n),
    .test_mode    (test_mode),
    .rate_select  (rate_select),
    .core_clk     (core_clk),
    .core_restart (core_restart),
    .branch_enable(branch_enable)
  );

  // resets
  dmx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_n_sync(core_reset_n)
  );

  dmx_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_n_sync(ring_reset_n)
  );

  // the forwarded clocks are gated leaves of the core_clk tree, so they carry its insertion
  // delay. the enable is a register rather than a tie so that the gates are timed, and it is
  // never cleared again so that a core reset does not stop the neighbors' clocks. its next value
  // reads the register itself because synthesis folds a constant loaded under an enable into a
  // tie, and the timer passes no rising edge through a gate whose enable is tied high
  always_ff @(posedge core_clk) begin
    forward_enable <= forward_enable | core_reset_n;
  end

  dmx_clock_gate u_north_clock_gate (
    .clk        (core_clk),
    .enable     (forward_enable),
    .test_enable(test_mode),
    .gated_clk  (north_clk)
  );

  dmx_clock_gate u_east_clock_gate (
    .clk        (core_clk),
    .enable     (forward_enable),
    .test_enable(test_mode),
    .gated_clk  (east_clk)
  );

  // register ring and configuration
  dmx_ring_master u_ring_master (
    .clk           (ring_clk),
    .rst_n         (ring_reset_n),
    .req_valid     (ring_req_valid),
    .req_ready     (ring_req_ready),
    .req_write     (ring_req_write),
    .req_addr      (ring_req_addr),
    .req_wdata     (ring_req_wdata),
    .rsp_valid     (ring_rsp_valid),
    .rsp_data      (ring_rsp_data),
    .rsp_error     (ring_rsp_error),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data (ring_data[0]),
    .ring_in_valid (ring_valid[9]),
    .ring_in_data  (ring_data[9])
  );

  dmx_top_node u_top_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .ring_in_valid (ring_valid[8]),
    .ring_in_data  (ring_data[8]),
    .ring_out_valid(ring_valid[9]),
    .ring_out_data (ring_data[9]),
    .branch_enable (branch_enable),
    .rate_select   (rate_select),
    .configured    (configured),
    .path_config   (path_config),
    .delay_config  (delay_config),
    .path_status   (path_status)
  );

  for (genvar n = 0; n < 8; n++) begin : g_lane
    dmx_switch_control u_switch (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .configured  (configured),
      .path_config (path_config[n]),
      .delay_config(delay_config[n]),
      .sw_state    (sw_state[n]),
      .sw_done     (sw_done[n]),
      .sw_refused  (sw_refused[n]),
      .sw_req      (sw_req[n]),
      .sw_path     (sw_path[n]),
      .delay       (delay[n]),
      .delay_update(delay_update[n]),
      .status      (path_status[n])
    );
  end

  // the flow stitches the top's own chains
  assign scan_out[79:64] = 16'h0000;

  // lane partitions. each partition's test clock is core_clk, which is scan_clk in test mode, so
  // that its lane registers shift on the same tree as every other core register. A static gate in
  // front of each partition's scan_clk pin keeps the pin still outside test mode.
  logic [7:0] lane_test_clk;

  dmx_test_clock_gate u_lane_test_gate0 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[0])
  );

  dmx_test_clock_gate u_lane_test_gate1 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[1])
  );

  dmx_test_clock_gate u_lane_test_gate2 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[2])
  );

  dmx_test_clock_gate u_lane_test_gate3 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[3])
  );

  dmx_test_clock_gate u_lane_test_gate4 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[4])
  );

  dmx_test_clock_gate u_lane_test_gate5 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[5])
  );

  dmx_test_clock_gate u_lane_test_gate6 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[6])
  );

  dmx_test_clock_gate u_lane_test_gate7 (
    .clk      (core_clk),
    .test_mode(test_mode),
    .test_clk (lane_test_clk[7])
  );

  dmx_lane u_lane0 (
    .lane_clk      (lane_clk0),
    .lane_rst_n    (lane_rst_n0),
    .cvt_data      (cvt_data0),
    .cvt_valid     (cvt_valid0),
    .raw_data      (raw_data[0]),
    .raw_valid     (raw_valid[0]),
    .raw_sob       (raw_sob[0]),
    .dly_data      (dly_data[0]),
    .dly_valid     (dly_valid[0]),
    .dly_sob       (dly_sob[0]),
    .ret_data      (ret_data[0]),
    .ret_valid     (ret_valid[0]),
    .ret_sob       (ret_sob[0]),
    .sw_req        (sw_req[0]),
    .sw_path       (sw_path[0]),
    .sw_state      (sw_state[0]),
    .sw_done       (sw_done[0]),
    .sw_refused    (sw_refused[0]),
    .out_data      (out_data0),
    .out_valid     (out_valid0),
    .out_sob       (out_sob0),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1]),
    .scan_clk      (lane_test_clk[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  dmx_lane u_lane1 (
    .lane_clk      (lane_clk1),
    .lane_rst_n    (lane_rst_n1),
    .cvt_data      (cvt_data1),
    .cvt_valid     (cvt_valid1),
    .raw_data      (raw_data[1]),
    .raw_valid     (raw_valid[1]),
    .raw_sob       (raw_sob[1]),
    .dly_data      (dly_data[1]),
    .dly_valid     (dly_valid[1]),
    .dly_sob       (dly_sob[1]),
    .ret_data      (ret_data[1]),
    .ret_valid     (ret_valid[1]),
    .ret_sob       (ret_sob[1]),
    .sw_req        (sw_req[1]),
    .sw_path       (sw_path[1]),
    .sw_state      (sw_state[1]),
    .sw_done       (sw_done[1]),
    .sw_refused    (sw_refused[1]),
    .out_data      (out_data1),
    .out_valid     (out_valid1),
    .out_sob       (out_sob1),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2]),
    .scan_clk      (lane_test_clk[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  dmx_lane u_lane2 (
    .lane_clk      (lane_clk2),
    .lane_rst_n    (lane_rst_n2),
    .cvt_data      (cvt_data2),
    .cvt_valid     (cvt_valid2),
    .raw_data      (raw_data[2]),
    .raw_valid     (raw_valid[2]),
    .raw_sob       (raw_sob[2]),
    .dly_data      (dly_data[2]),
    .dly_valid     (dly_valid[2]),
    .dly_sob       (dly_sob[2]),
    .ret_data      (ret_data[2]),
    .ret_valid     (ret_valid[2]),
    .ret_sob       (ret_sob[2]),
    .sw_req        (sw_req[2]),
    .sw_path       (sw_path[2]),
    .sw_state      (sw_state[2]),
    .sw_done       (sw_done[2]),
    .sw_refused    (sw_refused[2]),
    .out_data      (out_data2),
    .out_valid     (out_valid2),
    .out_sob       (out_sob2),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3]),
    .scan_clk      (lane_test_clk[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  dmx_lane u_lane3 (
    .lane_clk      (lane_clk3),
    .lane_rst_n    (lane_rst_n3),
    .cvt_data      (cvt_data3),
    .cvt_valid     (cvt_valid3),
    .raw_data      (raw_data[3]),
    .raw_valid     (raw_valid[3]),
    .raw_sob       (raw_sob[3]),
    .dly_data      (dly_data[3]),
    .dly_valid     (dly_valid[3]),
    .dly_sob       (dly_sob[3]),
    .ret_data      (ret_data[3]),
    .ret_valid     (ret_valid[3]),
    .ret_sob       (ret_sob[3]),
    .sw_req        (sw_req[3]),
    .sw_path       (sw_path[3]),
    .sw_state      (sw_state[3]),
    .sw_done       (sw_done[3]),
    .sw_refused    (sw_refused[3]),
    .out_data      (out_data3),
    .out_valid     (out_valid3),
    .out_sob       (out_sob3),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data (ring_data[4]),
    .scan_clk      (lane_test_clk[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  dmx_lane u_lane4 (
    .lane_clk      (lane_clk4),
    .lane_rst_n    (lane_rst_n4),
    .cvt_data      (cvt_data4),
    .cvt_valid     (cvt_valid4),
    .raw_data      (raw_data[4]),
    .raw_valid     (raw_valid[4]),
    .raw_sob       (raw_sob[4]),
    .dly_data      (dly_data[4]),
    .dly_valid     (dly_valid[4]),
    .dly_sob       (dly_sob[4]),
    .ret_data      (ret_data[4]),
    .ret_valid     (ret_valid[4]),
    .ret_sob       (ret_sob[4]),
    .sw_req        (sw_req[4]),
    .sw_path       (sw_path[4]),
    .sw_state      (sw_state[4]),
    .sw_done       (sw_done[4]),
    .sw_refused    (sw_refused[4]),
    .out_data      (out_data4),
    .out_valid     (out_valid4),
    .out_sob       (out_sob4),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[4]),
    .ring_in_data  (ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data (ring_data[5]),
    .scan_clk      (lane_test_clk[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  dmx_lane u_lane5 (
    .lane_clk      (lane_clk5),
    .lane_rst_n    (lane_rst_n5),
    .cvt_data      (cvt_data5),
    .cvt_valid     (cvt_valid5),
    .raw_data      (raw_data[5]),
    .raw_valid     (raw_valid[5]),
    .raw_sob       (raw_sob[5]),
    .dly_data      (dly_data[5]),
    .dly_valid     (dly_valid[5]),
    .dly_sob       (dly_sob[5]),
    .ret_data      (ret_data[5]),
    .ret_valid     (ret_valid[5]),
    .ret_sob       (ret_sob[5]),
    .sw_req        (sw_req[5]),
    .sw_path       (sw_path[5]),
    .sw_state      (sw_state[5]),
    .sw_done       (sw_done[5]),
    .sw_refused    (sw_refused[5]),
    .out_data      (out_data5),
    .out_valid     (out_valid5),
    .out_sob       (out_sob5),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[5]),
    .ring_in_data  (ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data (ring_data[6]),
    .scan_clk      (lane_test_clk[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  dmx_lane u_lane6 (
    .lane_clk      (lane_clk6),
    .lane_rst_n    (lane_rst_n6),
    .cvt_data      (cvt_data6),
    .cvt_valid     (cvt_valid6),
    .raw_data      (raw_data[6]),
    .raw_valid     (raw_valid[6]),
    .raw_sob       (raw_sob[6]),
    .dly_data      (dly_data[6]),
    .dly_valid     (dly_valid[6]),
    .dly_sob       (dly_sob[6]),
    .ret_data      (ret_data[6]),
    .ret_valid     (ret_valid[6]),
    .ret_sob       (ret_sob[6]),
    .sw_req        (sw_req[6]),
    .sw_path       (sw_path[6]),
    .sw_state      (sw_state[6]),
    .sw_done       (sw_done[6]),
    .sw_refused    (sw_refused[6]),
    .out_data      (out_data6),
    .out_valid     (out_valid6),
    .out_sob       (out_sob6),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[6]),
    .ring_in_data  (ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data (ring_data[7]),
    .scan_clk      (lane_test_clk[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  dmx_lane u_lane7 (
    .lane_clk      (lane_clk7),
    .lane_rst_n    (lane_rst_n7),
    .cvt_data      (cvt_data7),
    .cvt_valid     (cvt_valid7),
    .raw_data      (raw_data[7]),
    .raw_valid     (raw_valid[7]),
    .raw_sob       (raw_sob[7]),
    .dly_data      (dly_data[7]),
    .dly_valid     (dly_valid[7]),
    .dly_sob       (dly_sob[7]),
    .ret_data      (ret_data[7]),
    .ret_valid     (ret_valid[7]),
    .ret_sob       (ret_sob[7]),
    .sw_req        (sw_req[7]),
    .sw_path       (sw_path[7]),
    .sw_state      (sw_state[7]),
    .sw_done       (sw_done[7]),
    .sw_refused    (sw_refused[7]),
    .out_data      (out_data7),
    .out_valid     (out_valid7),
    .out_sob       (out_sob7),
    .core_clk      (core_clk),
    .core_restart  (core_restart),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid[7]),
    .ring_in_data  (ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data (ring_data[8]),
    .scan_clk      (lane_test_clk[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  // block buffers, balancing delays and return registers
  dmx_buffers u_buffers0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[0]),
    .delay_update (delay_update[0]),
    .raw_data     (raw_data[0]),
    .raw_valid    (raw_valid[0]),
    .raw_sob      (raw_sob[0]),
    .dly_data     (dly_data[0]),
    .dly_valid    (dly_valid[0]),
    .dly_sob      (dly_sob[0]),
    .ret_data     (ret_data[0]),
    .ret_valid    (ret_valid[0]),
    .ret_sob      (ret_sob[0]),
    .cmp_blk_data (cmp_blk_data0),
    .cmp_blk_valid(cmp_blk_valid0),
    .cmp_blk_sob  (cmp_blk_sob0),
    .cmp_ret_data (cmp_ret_data0),
    .cmp_ret_valid(cmp_ret_valid0),
    .cmp_ret_sob  (cmp_ret_sob0)
  );

  dmx_buffers u_buffers1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[1]),
    .delay_update (delay_update[1]),
    .raw_data     (raw_data[1]),
    .raw_valid    (raw_valid[1]),
    .raw_sob      (raw_sob[1]),
    .dly_data     (dly_data[1]),
    .dly_valid    (dly_valid[1]),
    .dly_sob      (dly_sob[1]),
    .ret_data     (ret_data[1]),
    .ret_valid    (ret_valid[1]),
    .ret_sob      (ret_sob[1]),
    .cmp_blk_data (cmp_blk_data1),
    .cmp_blk_valid(cmp_blk_valid1),
    .cmp_blk_sob  (cmp_blk_sob1),
    .cmp_ret_data (cmp_ret_data1),
    .cmp_ret_valid(cmp_ret_valid1),
    .cmp_ret_sob  (cmp_ret_sob1)
  );

  dmx_buffers u_buffers2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[2]),
    .delay_update (delay_update[2]),
    .raw_data     (raw_data[2]),
    .raw_valid    (raw_valid[2]),
    .raw_sob      (raw_sob[2]),
    .dly_data     (dly_data[2]),
    .dly_valid    (dly_valid[2]),
    .dly_sob      (dly_sob[2]),
    .ret_data     (ret_data[2]),
    .ret_valid    (ret_valid[2]),
    .ret_sob      (ret_sob[2]),
    .cmp_blk_data (cmp_blk_data2),
    .cmp_blk_valid(cmp_blk_valid2),
    .cmp_blk_sob  (cmp_blk_sob2),
    .cmp_ret_data (cmp_ret_data2),
    .cmp_ret_valid(cmp_ret_valid2),
    .cmp_ret_sob  (cmp_ret_sob2)
  );

  dmx_buffers u_buffers3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[3]),
    .delay_update (delay_update[3]),
    .raw_data     (raw_data[3]),
    .raw_valid    (raw_valid[3]),
    .raw_sob      (raw_sob[3]),
    .dly_data     (dly_data[3]),
    .dly_valid    (dly_valid[3]),
    .dly_sob      (dly_sob[3]),
    .ret_data     (ret_data[3]),
    .ret_valid    (ret_valid[3]),
    .ret_sob      (ret_sob[3]),
    .cmp_blk_data (cmp_blk_data3),
    .cmp_blk_valid(cmp_blk_valid3),
    .cmp_blk_sob  (cmp_blk_sob3),
    .cmp_ret_data (cmp_ret_data3),
    .cmp_ret_valid(cmp_ret_valid3),
    .cmp_ret_sob  (cmp_ret_sob3)
  );

  dmx_buffers u_buffers4 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[4]),
    .delay_update (delay_update[4]),
    .raw_data     (raw_data[4]),
    .raw_valid    (raw_valid[4]),
    .raw_sob      (raw_sob[4]),
    .dly_data     (dly_data[4]),
    .dly_valid    (dly_valid[4]),
    .dly_sob      (dly_sob[4]),
    .ret_data     (ret_data[4]),
    .ret_valid    (ret_valid[4]),
    .ret_sob      (ret_sob[4]),
    .cmp_blk_data (cmp_blk_data4),
    .cmp_blk_valid(cmp_blk_valid4),
    .cmp_blk_sob  (cmp_blk_sob4),
    .cmp_ret_data (cmp_ret_data4),
    .cmp_ret_valid(cmp_ret_valid4),
    .cmp_ret_sob  (cmp_ret_sob4)
  );

  dmx_buffers u_buffers5 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[5]),
    .delay_update (delay_update[5]),
    .raw_data     (raw_data[5]),
    .raw_valid    (raw_valid[5]),
    .raw_sob      (raw_sob[5]),
    .dly_data     (dly_data[5]),
    .dly_valid    (dly_valid[5]),
    .dly_sob      (dly_sob[5]),
    .ret_data     (ret_data[5]),
    .ret_valid    (ret_valid[5]),
    .ret_sob      (ret_sob[5]),
    .cmp_blk_data (cmp_blk_data5),
    .cmp_blk_valid(cmp_blk_valid5),
    .cmp_blk_sob  (cmp_blk_sob5),
    .cmp_ret_data (cmp_ret_data5),
    .cmp_ret_valid(cmp_ret_valid5),
    .cmp_ret_sob  (cmp_ret_sob5)
  );

  dmx_buffers u_buffers6 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[6]),
    .delay_update (delay_update[6]),
    .raw_data     (raw_data[6]),
    .raw_valid    (raw_valid[6]),
    .raw_sob      (raw_sob[6]),
    .dly_data     (dly_data[6]),
    .dly_valid    (dly_valid[6]),
    .dly_sob      (dly_sob[6]),
    .ret_data     (ret_data[6]),
    .ret_valid    (ret_valid[6]),
    .ret_sob      (ret_sob[6]),
    .cmp_blk_data (cmp_blk_data6),
    .cmp_blk_valid(cmp_blk_valid6),
    .cmp_blk_sob  (cmp_blk_sob6),
    .cmp_ret_data (cmp_ret_data6),
    .cmp_ret_valid(cmp_ret_valid6),
    .cmp_ret_sob  (cmp_ret_sob6)
  );

  dmx_buffers u_buffers7 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .configured   (configured),
    .delay        (delay[7]),
    .delay_update (delay_update[7]),
    .raw_data     (raw_data[7]),
    .raw_valid    (raw_valid[7]),
    .raw_sob      (raw_sob[7]),
    .dly_data     (dly_data[7]),
    .dly_valid    (dly_valid[7]),
    .dly_sob      (dly_sob[7]),
    .ret_data     (ret_data[7]),
    .ret_valid    (ret_valid[7]),
    .ret_sob      (ret_sob[7]),
    .cmp_blk_data (cmp_blk_data7),
    .cmp_blk_valid(cmp_blk_valid7),
    .cmp_blk_sob  (cmp_blk_sob7),
    .cmp_ret_data (cmp_ret_data7),
    .cmp_ret_valid(cmp_ret_valid7),
    .cmp_ret_sob  (cmp_ret_sob7)
  );

endmodule
