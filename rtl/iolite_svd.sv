module iolite_svd #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_data,
  input  logic [7:0]   in_group,
  input  logic         in_eos,

  // egress
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_u,
  output logic [127:0] out_v,
  output logic [15:0]  out_sigma,
  output logic [7:0]   out_group,
  output logic [1:0]   out_mode,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int RESET_INGRESS = 0;
  localparam int RESET_BANKS = 1;
  localparam int RESET_CONTROL = 2;
  localparam int RESET_EGRESS = 3;
  localparam int RESET_UPDATE = 4;
  localparam int RESET_REGISTERS = 5;

  logic [5:0]          rst;
  logic                reg_rst;
  logic                port_rst;

  logic                ingress_ce;
  logic                ingress_buffer;
  logic [7:0]          ingress_addr;
  logic [95:0]         ingress_rx_wdata;
  logic [95:0]         ingress_tr_wdata;
  logic [1:0][255:0]   written;
  logic [1:0]          buffer_full;
  logic [1:0][8:0]     buffer_groups;
  logic [1:0][1:0]     buffer_state;
  logic [1:0]          release_buffer;
  logic [31:0]         dropped;

  logic                init_start;
  logic                init_ce;
  logic [7:0]          init_addr;
  logic                init_done;

  logic                upd_start;
  logic                upd_buffer;
  logic [255:0]        upd_written;
  logic [2:0]          upd_step_k;
  logic                upd_busy;
  logic                upd_done;
  logic [10:0]         upd_ce;
  logic [10:0]         upd_we;
  logic [10:0][7:0]    upd_addr;
  logic [10:0][127:0]  upd_wdata;
  logic [10:0][127:0]  upd_rdata;

  logic                egress_start;
  logic [8:0]          egress_groups;
  logic                egress_last_read;
  logic                egress_busy;
  logic                egress_ce;
  logic [7:0]          egress_addr;
  logic [1:0]          egress_mode;
  logic [3:0][127:0]   u_rdata;
  logic [3:0][127:0]   v_rdata;
  logic [63:0]         s_rdata;
  logic [31:0]         symbols;

  logic                access_valid;
  logic                access_we;
  logic [15:0]         access_addr;
  logic [31:0]         access_wdata;
  logic [31:0]         access_rdata;
  logic [8:0]          groups;
  logic [2:0]          step;
  logic                control_write;
  logic [1:0]          control_wdata;
  logic                initialized;
  logic                update_busy;
  logic                control_pending;
  logic                reinit_active;
  logic [7:0]          status;

  // resets
  svd_reset_sync #(
    .COPIES(6)
  ) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  svd_reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .rst(reg_rst)
  );

  // the core half of the register handshake follows the register-port reset
  svd_reset_sync u_port_core_reset (
    .clk(clk),
    .rst_n(reg_rst_n),
    .rst(port_rst)
  );

  // ingress
  svd_ingress u_ingress (
    .clk(clk),
    .rst(rst[RESET_INGRESS]),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_group(in_group),
    .in_eos(in_eos),
    .groups(groups),
    .upd_start(upd_start),
    .upd_buffer(upd_buffer),
    .release_buffer(release_buffer),
    .mem_ce(ingress_ce),
    .mem_buffer(ingress_buffer),
    .mem_addr(ingress_addr),
    .mem_rx_wdata(ingress_rx_wdata),
    .mem_tr_wdata(ingress_tr_wdata),
    .written(written),
    .full(buffer_full),
    .buffer_groups(buffer_groups),
    .buffer_state(buffer_state),
    .dropped(dropped)
  );

  // symbol sequence
  svd_symbol_control u_symbol_control (
    .clk(clk),
    .rst(rst[RESET_CONTROL]),
    .scan_en(scan_en),
    .buffer_full(buffer_full),
    .written(written),
    .buffer_groups(buffer_groups),
    .release_buffer(release_buffer),
    .control_write(control_write),
    .control_wdata(control_wdata),
    .step(step),
    .init_start(init_start),
    .init_done(init_done),
    .upd_start(upd_start),
    .upd_buffer(upd_buffer),
    .upd_written(upd_written),
    .upd_step_k(upd_step_k),
    .upd_done(upd_done),
    .egress_start(egress_start),
    .egress_groups(egress_groups),
    .egress_last_read(egress_last_read),
    .initialized(initialized),
    .update_busy(update_busy),
    .control_pending(control_pending),
    .reinit_active(reinit_active)
  );

  svd_init u_init (
    .clk(clk),
    .rst(rst[RESET_BANKS]),
    .start(init_start),
    .init_ce(init_ce),
    .init_addr(init_addr),
    .init_done(init_done)
  );

  // update lanes
  svd_update #(
    .LANES(LANES)
  ) u_update (
    .clk(clk),
    .rst(rst[RESET_UPDATE]),
    .scan_en(scan_en),
    .upd_start(upd_start),
    .upd_buffer(upd_buffer),
    .upd_written(upd_written),
    .upd_step_k(upd_step_k),
    .upd_busy(upd_busy),
    .upd_done(upd_done),
    .upd_ce(upd_ce),
    .upd_we(upd_we),
    .upd_addr(upd_addr),
    .upd_wdata(upd_wdata),
    .upd_rdata(upd_rdata)
  );

  // memories
  svd_banks u_banks (
    .clk(clk),
    .rst(rst[RESET_BANKS]),
    .scan_en(scan_en),
    .ingress_ce(ingress_ce),
    .ingress_buffer(ingress_buffer),
    .ingress_addr(ingress_addr),
    .ingress_rx_wdata(ingress_rx_wdata),
    .ingress_tr_wdata(ingress_tr_wdata),
    .upd_buffer(upd_buffer),
    .upd_ce(upd_ce),
    .upd_we(upd_we),
    .upd_addr(upd_addr),
    .upd_wdata(upd_wdata),
    .upd_rdata(upd_rdata),
    .egress_ce(egress_ce),
    .egress_addr(egress_addr),
    .egress_mode(egress_mode),
    .u_rdata(u_rdata),
    .v_rdata(v_rdata),
    .s_rdata(s_rdata),
    .init_ce(init_ce),
    .init_addr(init_addr)
  );

  // egress
  svd_egress u_egress (
    .clk(clk),
    .rst(rst[RESET_EGRESS]),
    .scan_en(scan_en),
    .start(egress_start),
    .groups(egress_groups),
    .last_read(egress_last_read),
    .busy(egress_busy),
    .symbols(symbols),
    .read_ce(egress_ce),
    .read_addr(egress_addr),
    .read_mode(egress_mode),
    .u_rdata(u_rdata),
    .v_rdata(v_rdata),
    .s_rdata(s_rdata),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_u(out_u),
    .out_v(out_v),
    .out_sigma(out_sigma),
    .out_group(out_group),
    .out_mode(out_mode)
  );

  // register port
  svd_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .port_rst(port_rst),
    .core_rst(rst[RESET_REGISTERS]),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  assign status = {buffer_state[1], buffer_state[0], control_pending, egress_busy, update_busy, initialized};

  svd_reg_file u_reg_file (
    .clk(clk),
    .rst(rst[RESET_REGISTERS]),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .groups(groups),
    .step(step),
    .control_write(control_write),
    .control_wdata(control_wdata),
    .status(status),
    .reinit_active(reinit_active),
    .symbols(symbols),
    .dropped(dropped)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
