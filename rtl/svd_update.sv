module svd_update
  import svd_pkg::*;
  import svd_lane_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // control
  input  logic               upd_start,
  input  logic               upd_buffer,
  input  logic [255:0]       upd_written,
  input  logic [2:0]         upd_step_k,
  output logic               upd_busy,
  output logic               upd_done,

  // memory ports: 0 OBS_RX, 1 OBS_TR, 2 U0, 3 V0, 4 U1, 5 V1, 6 U2, 7 V2, 8 U3, 9 V3, 10 S
  output logic [10:0]        upd_ce,
  output logic [10:0]        upd_we,
  output logic [10:0][7:0]   upd_addr,
  output logic [10:0][127:0] upd_wdata,
  input  logic [10:0][127:0] upd_rdata
);

  // Pair P (groups 2P and 2P + 1) is the frame of lane P mod LANES that
  // starts in window 4 (P div LANES) + P mod LANES. The last bank write is
  // V3 of group 255 in slot 23 of the fifth window after the last frame
  // starts, and it reaches the macro two cycles later.
  localparam int LAST_WINDOW = 4 * (127 / LANES) + 127 % LANES;
  localparam int DONE_COUNT = 32 * (LAST_WINDOW + 5) + 25;

  // sequencer, counting the cycle after the current one
  logic running;
  logic [14:0] next_count;
  logic [4:0] next_slot;
  logic [9:0] next_window;
  logic advance;

  assign next_slot = next_count[4:0];
  assign next_window = next_count[14:5];
  assign advance = upd_start || running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      next_count <= '0;
      upd_done <= 1'b0;
    end else begin
      upd_done <= running && next_count == 15'(DONE_COUNT);
      if (upd_done) begin
        running <= 1'b0;
        next_count <= '0;
      end else if (advance) begin
        running <= 1'b1;
        next_count <= next_count + 15'd1;
      end
    end
  end

  assign upd_busy = running;

  logic [2:0] step_k;

  always_ff @(posedge clk) begin
    if (upd_start) begin
      step_k <= upd_step_k;
    end
  end

  // pairs of the next window and the five before it
  logic [7:0] window_base;
  logic [1:0] window_lane;
  logic [5:0][6:0] pair_history;
  logic [5:0] pair_history_valid;
  logic [7:0] base_next;
  logic [1:0] lane_next;
  logic [7:0] pair_next;

  always_comb begin
    lane_next = window_lane + 2'd1;
    base_next = window_lane == 2'd3 ? window_base + 8'(LANES) : window_base;
    pair_next = base_next + {6'd0, lane_next};
  end

  always_ff @(posedge clk) begin
    if (rst || !advance) begin
      window_base <= '0;
      window_lane <= '0;
      pair_history <= '0;
      pair_history_valid <= 6'b000001;
    end else if (next_slot == 5'd31) begin
      window_base <= base_next;
      window_lane <= lane_next;
      pair_history <= {pair_history[4:0], pair_next[6:0]};
      pair_history_valid <= {pair_history_valid[4:0],
                             32'(lane_next) < LANES && !pair_next[7]};
    end
  end

  // written bits of the pair whose lane is one window into its frame
  logic [1:0] written_pair;

  always_ff @(posedge clk) begin
    written_pair <= pair_history_valid[1] ? upd_written[{pair_history[1], 1'b0} +: 2] : 2'b00;
  end

  // lanes
  logic [LANES-1:0][31:0] write_beat;
  logic [LANES-1:0] write_flag;
  logic [3:0][31:0] pair_bus;
  logic [31:0] obs_bus;
  logic [31:0] sigma_bus;
  access_tag_t [LANES-1:0] bank_tag;
  access_tag_t [LANES-1:0] obs_tag;
  access_tag_t [LANES-1:0] sigma_tag;
  access_tag_t [LANES-1:0] launch_tag;
  logic [LANES-1:0][6:0] lane_pair_now;
  logic [LANES-1:0] lane_pair_now_valid;
  logic [LANES-1:0][6:0] lane_pair_before;
  logic [LANES-1:0] lane_pair_before_valid;
  logic lane_clock_enable;

  assign lane_clock_enable = upd_start || running || rst;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    svd_lane #(
      .LANE(lane),
      .LANES(LANES)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .clock_enable(lane_clock_enable),
      .busy(running),
      .start(upd_start),
      .next_slot(next_slot),
      .next_window(next_window[1:0]),
      .step_k(step_k),
      .written_pair(written_pair),
      .pair_bus(pair_bus),
      .obs_bus(obs_bus),
      .sigma_bus(sigma_bus),
      .write_beat(write_beat[lane]),
      .write_flag(write_flag[lane]),
      .bank_tag(bank_tag[lane]),
      .obs_tag(obs_tag[lane]),
      .sigma_tag(sigma_tag[lane]),
      .launch_tag(launch_tag[lane]),
      .pair_now(lane_pair_now[lane]),
      .pair_now_valid(lane_pair_now_valid[lane]),
      .pair_before(lane_pair_before[lane]),
      .pair_before_valid(lane_pair_before_valid[lane])
    );
  end

  // rotations
  logic [3:0] read_pair_load;
  logic [3:0] read_pair_from_v;
  logic [3:0][1:0] read_pair_beat;
  logic read_obs_load;
  logic read_obs_from_tr;
  logic [1:0] read_obs_beat;
  logic read_sigma_load;
  logic read_sigma_beat;

  svd_read_rotation u_read_rotation (
    .clk(clk),
    .active(running),
    .next_slot(next_slot),
    .upd_rdata(upd_rdata),
    .pair_bus(pair_bus),
    .obs_bus(obs_bus),
    .sigma_bus(sigma_bus),
    .pair_load(read_pair_load),
    .pair_from_v(read_pair_from_v),
    .pair_beat(read_pair_beat),
    .obs_load(read_obs_load),
    .obs_from_tr(read_obs_from_tr),
    .obs_beat(read_obs_beat),
    .sigma_load(read_sigma_load),
    .sigma_beat(read_sigma_beat)
  );

  logic [3:0][127:0] pair_word;
  logic [3:0] pair_flag;
  logic [63:0] sigma_word;
  logic sigma_flag;
  logic [3:0] write_pair_take;
  logic [3:0][1:0] write_pair_lane;
  logic [3:0][1:0] write_pair_beat;
  logic write_sigma_take;
  logic [1:0] write_sigma_lane;
  logic write_sigma_beat;

  svd_write_rotation #(
    .LANES(LANES)
  ) u_write_rotation (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .active(running),
    .next_slot(next_slot),
    .next_window(next_window[1:0]),
    .write_beat(write_beat),
    .write_flag(write_flag),
    .pair_word(pair_word),
    .pair_flag(pair_flag),
    .sigma_word(sigma_word),
    .sigma_flag(sigma_flag),
    .pair_take(write_pair_take),
    .pair_take_lane(write_pair_lane),
    .pair_take_beat(write_pair_beat),
    .sigma_take(write_sigma_take),
    .sigma_take_lane(write_sigma_lane),
    .sigma_take_beat(write_sigma_beat)
  );

  // bank slots of the next cycle
  logic [10:0] read_request;
  logic [10:0] write_request;
  logic [10:0][7:0] request_addr;

  always_comb begin
    read_request = '0;
    write_request = '0;
    request_addr = '0;

    // RX and TR
    if (next_slot == 5'd21) begin
      read_request[0] = pair_history_valid[0];
      request_addr[0] = {pair_history[0], 1'b0};
    end
    if (next_slot == 5'd5) begin
      read_request[0] = pair_history_valid[1];
      request_addr[0] = {pair_history[1], 1'b1};
    end
    if (next_slot == 5'd1 || next_slot == 5'd17) begin
      read_request[1] = pair_history_valid[0];
      request_addr[1] = {pair_history[0], next_slot[4]};
    end

    // U and V
    for (int i = 0; i < 4; i++) begin
      if (next_slot == 5'd11 || next_slot == 5'd27) begin
        read_request[2 + 2 * i] = pair_history_valid[i];
        request_addr[2 + 2 * i] = {pair_history[i], next_slot[4]};
      end
      if (next_slot == 5'd0 || next_slot == 5'd16) begin
        write_request[2 + 2 * i] = pair_history_valid[i + 2] && pair_flag[i];
        request_addr[2 + 2 * i] = {pair_history[i + 2], next_slot[4]};
      end
      if (next_slot == 5'd15 || next_slot == 5'd31) begin
        read_request[3 + 2 * i] = pair_history_valid[i];
        request_addr[3 + 2 * i] = {pair_history[i], next_slot[4]};
      end
      if (next_slot == 5'd7 || next_slot == 5'd23) begin
        write_request[3 + 2 * i] = pair_history_valid[i + 2] && pair_flag[i];
        request_addr[3 + 2 * i] = {pair_history[i + 2], next_slot[4]};
      end
    end

    // S
    if (next_slot == 5'd7 || next_slot == 5'd23) begin
      read_request[10] = pair_history_valid[0];
      request_addr[10] = {pair_history[0], next_slot[4]};
    end
    if (next_slot == 5'd2 || next_slot == 5'd18) begin
      write_request[10] = pair_history_valid[5] && sigma_flag;
      request_addr[10] = {pair_history[5], next_slot[4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !advance) begin
      upd_ce <= '0;
      upd_we <= '0;
      upd_addr <= '0;
    end else begin
      upd_ce <= read_request | write_request;
      upd_we <= write_request;
      upd_addr <= request_addr;
    end
  end

  always_comb begin
    upd_wdata = '0;
    for (int i = 0; i < 4; i++) begin
      upd_wdata[2 + 2 * i] = pair_word[i];
      upd_wdata[3 + 2 * i] = pair_word[i];
    end
    upd_wdata[10] = {64'd0, sigma_word};
  end

`ifndef SYNTHESIS
  // Slot table of the 32-cycle window: for each port and slot, whether it
  // holds an access, its kind, the group half, and how many windows the
  // named lane is into the frame that the group belongs to.
  typedef struct packed {
    logic hit;
    logic write;
    logic half;
    logic [2:0] delta;
  } slot_entry_t;

  function automatic slot_entry_t slot_table(int port, logic [4:0] s);
    slot_entry_t entry;
    int i;
    entry = '0;
    i = (port - 2) / 2;
    case (port)
      0: begin
        if (s == 5'd21) entry = '{1'b1, 1'b0, 1'b0, 3'd0};
        if (s == 5'd5) entry = '{1'b1, 1'b0, 1'b1, 3'd1};
      end
      1: begin
        if (s == 5'd1) entry = '{1'b1, 1'b0, 1'b0, 3'd0};
        if (s == 5'd17) entry = '{1'b1, 1'b0, 1'b1, 3'd0};
      end
      10: begin
        if (s == 5'd7) entry = '{1'b1, 1'b0, 1'b0, 3'd0};
        if (s == 5'd23) entry = '{1'b1, 1'b0, 1'b1, 3'd0};
        if (s == 5'd2) entry = '{1'b1, 1'b1, 1'b0, 3'd5};
        if (s == 5'd18) entry = '{1'b1, 1'b1, 1'b1, 3'd5};
      end
      2, 4, 6, 8: begin
        if (s == 5'd11) entry = '{1'b1, 1'b0, 1'b0, 3'(i)};
        if (s == 5'd27) entry = '{1'b1, 1'b0, 1'b1, 3'(i)};
        if (s == 5'd0) entry = '{1'b1, 1'b1, 1'b0, 3'(i + 2)};
        if (s == 5'd16) entry = '{1'b1, 1'b1, 1'b1, 3'(i + 2)};
      end
      default: begin
        if (s == 5'd15) entry = '{1'b1, 1'b0, 1'b0, 3'(i)};
        if (s == 5'd31) entry = '{1'b1, 1'b0, 1'b1, 3'(i)};
        if (s == 5'd7) entry = '{1'b1, 1'b1, 1'b0, 3'(i + 2)};
        if (s == 5'd23) entry = '{1'b1, 1'b1, 1'b1, 3'(i + 2)};
      end
    endcase
    return entry;
  endfunction

  logic [4:0] slot_now;
  logic [9:0] window_now;

  always_ff @(posedge clk) begin
    slot_now <= next_slot;
    window_now <= next_window;
  end

  // every bank access comes from the lane and slot that the table names,
  // and a port never has a read and a write in one cycle
  for (genvar p = 0; p < 11; p++) begin : gen_port_check
    slot_entry_t entry;
    logic [1:0] lane;
    logic named_valid;
    logic [7:0] named_group;

    always_comb begin
      entry = slot_table(p, slot_now);
      lane = window_now[1:0] - entry.delta[1:0];
      named_valid = 1'b0;
      named_group = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane == 2'(l)) begin
          named_valid = entry.delta >= 3'd4 ? lane_pair_before_valid[l] : lane_pair_now_valid[l];
          named_group = {entry.delta >= 3'd4 ? lane_pair_before[l] : lane_pair_now[l], entry.half};
        end
      end
    end

    slot_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      upd_ce[p] |-> entry.hit && entry.write == upd_we[p] && named_valid && upd_addr[p] == named_group)
      else $error("port %0d: access in slot %0d of window %0d (write %b, group %0d) that the slot table does not name",
                  p, $sampled(slot_now), $sampled(window_now), $sampled(upd_we[p]), $sampled(upd_addr[p]));

    slot_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || running !== 1'b1)
      entry.hit && !entry.write && named_valid |-> upd_ce[p] && !upd_we[p])
      else $error("port %0d: read of slot %0d of window %0d missing", p, $sampled(slot_now), $sampled(window_now));

    one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(read_request[p] && write_request[p]))
      else $error("port %0d: read and write requested for one cycle", p);
  end

  // words on the read registers, three cycles after their request
  logic [10:0] request_valid_1;
  logic [10:0][7:0] request_addr_1;
  logic [10:0] request_valid_2;
  logic [10:0][7:0] request_addr_2;
  logic [10:0] rdata_valid;
  logic [10:0][7:0] rdata_group;

  always_ff @(posedge clk) begin
    request_valid_1 <= upd_ce & ~upd_we;
    request_addr_1 <= upd_addr;
    request_valid_2 <= request_valid_1;
    request_addr_2 <= request_addr_1;
    for (int p = 0; p < 11; p++) begin
      if (rst) begin
        rdata_valid[p] <= 1'b0;
      end else if (request_valid_2[p]) begin
        rdata_valid[p] <= 1'b1;
        rdata_group[p] <= request_addr_2[p];
      end
    end
  end

  // beats on the read buses
  access_tag_t [3:0] pair_bus_tag;
  access_tag_t obs_bus_tag;
  access_tag_t sigma_bus_tag;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_pair_load[i]) begin
        pair_bus_tag[i] <= '{rdata_valid[2 + 2 * i + int'(read_pair_from_v[i])],
                             4'(2 + 2 * i + int'(read_pair_from_v[i])), read_pair_beat[i],
                             rdata_group[2 + 2 * i + int'(read_pair_from_v[i])]};
      end
    end
    if (read_obs_load) begin
      obs_bus_tag <= '{rdata_valid[int'(read_obs_from_tr)], 4'(read_obs_from_tr), read_obs_beat,
                       rdata_group[int'(read_obs_from_tr)]};
    end
    if (read_sigma_load) begin
      sigma_bus_tag <= '{rdata_valid[10], 4'd10, {1'b0, read_sigma_beat}, rdata_group[10]};
    end
  end

  // beats in the words beside the macros
  access_tag_t [3:0][3:0] pair_word_tag;
  access_tag_t [1:0] sigma_word_tag;
  access_tag_t [3:0] launch_tag_all;

  always_comb begin
    launch_tag_all = '0;
    launch_tag_all[LANES-1:0] = launch_tag;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (write_pair_take[i]) begin
        pair_word_tag[i][write_pair_beat[i]] <= launch_tag_all[write_pair_lane[i]];
      end
    end
    if (write_sigma_take) begin
      sigma_word_tag[write_sigma_beat] <= launch_tag_all[write_sigma_lane];
    end
  end

  // every beat a lane takes is the beat of its own group that the table sent
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_check
    access_tag_t bank_expected;
    access_tag_t obs_expected;
    access_tag_t sigma_expected;

    always_comb begin
      bank_expected = bank_tag[l];
      obs_expected = obs_tag[l];
      sigma_expected = sigma_tag[l];
    end

    bank_take: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      bank_expected.valid |-> pair_bus_tag[(bank_expected.port - 4'd2) >> 1] == bank_expected)
      else $error("lane %0d takes beat %0d of port %0d group %0d, the bus carries beat %0d of port %0d group %0d",
                  l, $sampled(bank_expected.beat), $sampled(bank_expected.port), $sampled(bank_expected.group),
                  $sampled(pair_bus_tag[(bank_expected.port - 4'd2) >> 1].beat),
                  $sampled(pair_bus_tag[(bank_expected.port - 4'd2) >> 1].port),
                  $sampled(pair_bus_tag[(bank_expected.port - 4'd2) >> 1].group));

    obs_take: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      obs_expected.valid |-> obs_bus_tag == obs_expected)
      else $error("lane %0d takes an observation beat that the bus does not carry", l);

    sigma_take: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      sigma_expected.valid |-> sigma_bus_tag == sigma_expected)
      else $error("lane %0d takes an S beat that the bus does not carry", l);
  end

  // every bank write carries the beats that the named lane sent for it
  for (genvar p = 2; p < 11; p++) begin : gen_write_check
    logic beats_match;

    always_comb begin
      beats_match = 1'b1;
      for (int k = 0; k < (p == 10 ? 2 : 4); k++) begin
        if (p == 10) begin
          beats_match &= sigma_word_tag[k] == access_tag_t'{1'b1, 4'(p), 2'(k), upd_addr[p]};
        end else begin
          beats_match &= pair_word_tag[((p - 2) / 2) % 4][k] == access_tag_t'{1'b1, 4'(p), 2'(k), upd_addr[p]};
        end
      end
    end

    write_beats: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      upd_ce[p] && upd_we[p] |-> beats_match)
      else $error("port %0d: write of group %0d assembled from beats of another lane, slot or group", p, $sampled(upd_addr[p]));
  end
`endif

endmodule
