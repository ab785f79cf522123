// Memory subsystem: result writer, replay, host port and SDRAM controller

module memory_subsystem
  import tsd_pkg::*;
#(
  parameter int CAS_LATENCY      = 3,
  parameter int IO_DELAY         = 2,
  parameter int INIT_WAIT        = 20_000,
  parameter int REFRESH_INTERVAL = 750,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RAS            = 5,
  parameter int T_RC             = 7,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 7,
  parameter int T_MRD            = 2
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              sdram_clk,
  input  logic              sdram_rst_n,
  input  logic              power_on_rst_n,
  input  logic              usb_clk,
  input  logic              usb_rst_n,

  // finished frames
  input  logic [2:0]        block_ready,
  input  block_info_t       block_info [3],
  output logic [2:0]        bank_release,

  // labeler drain ports
  output logic [2:0]        drain_bank,
  output logic [2:0][1:0]   drain_read,
  output logic [2:0][8:0]   drain_label,
  input  logic [2:0][1:0]   drain_valid,
  input  logic [2:0]        drain_live,
  input  region_record_t    drain_record [3],

  // ring
  output logic [31:0]       ring_reserved,
  output logic [31:0]       ring_completed,
  output logic              block_written,

  // replay
  input  logic              replay_run,
  input  logic              replay_loop,
  input  logic [1:0]        replay_target,
  input  logic [3:0]        replay_first_slot,
  input  logic [3:0]        replay_last_slot,
  input  logic [11:0]       replay_hblank,
  input  logic [11:0]       replay_vblank,
  input  logic [2:0][10:0]  geometry_width,
  input  logic [2:0][10:0]  geometry_height,
  output bridge_word_t      replay_word,
  output logic [2:0]        replay_empty,
  input  logic [2:0]        replay_read,
  output logic [2:0]        replay_underrun,
  output logic              replay_running,
  output logic [1:0]        replay_channel,
  output logic [3:0]        replay_slot,
  output logic [15:0]       replay_frames,

  // host memory port
  input  logic              host_request_valid,
  output logic              host_request_ready,
  input  logic              host_request_write,
  input  logic [25:2]       host_request_word_address,
  input  logic [7:0]        host_request_count_minus_one,
  input  logic              host_write_valid,
  output logic              host_write_ready,
  input  logic [31:0]       host_write_data,
  output logic              host_read_valid,
  input  logic              host_read_ready,
  output logic [31:0]       host_read_data,
  output logic              host_write_done,

  // SDRAM
  output logic [12:0]       sdram_addr,
  output logic [1:0]        sdram_ba,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic              sdram_cke,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic              sdram_dq_oe,
  input  logic [31:0]       sdram_dq_in,

  // trace probes
  output logic              probe_refresh,
  output logic              probe_replay_read,
  output logic              probe_record_write,
  output logic              probe_host_access
);

  localparam int RECORD_DEPTH_LOG2 = 4;
  localparam int PAIR_DEPTH_LOG2   = 10;
  localparam int HOST_DEPTH_LOG2   = 6;

  localparam int CLIENT_REPLAY = 0;
  localparam int CLIENT_RECORD = 1;
  localparam int CLIENT_HOST   = 2;

  // resets
  logic core_reset_n;
  logic sdram_domain_rst_n;
  logic sdram_reset_n;
  logic power_on_reset_n;
  logic sdram_running;
  logic record_reset_n;
  logic record_enable;
  logic usb_running;
  logic replay_reset_n;
  logic replay_enable;
  logic replay_active;
  logic [2:0] client_enable;

  // A power-on reset also resets the whole SDRAM domain.
  assign sdram_domain_rst_n = sdram_rst_n & power_on_rst_n;

  reset_sync u_core_reset     (.clk(core_clk),  .rst_in_n(core_rst_n),         .rst_out_n(core_reset_n));
  reset_sync u_sdram_reset    (.clk(sdram_clk), .rst_in_n(sdram_domain_rst_n), .rst_out_n(sdram_reset_n));
  reset_sync u_power_on_reset (.clk(sdram_clk), .rst_in_n(power_on_rst_n),     .rst_out_n(power_on_reset_n));

  // see the other domains' resets, released on this side's clock
  reset_sync u_sdram_running  (.clk(core_clk),  .rst_in_n(sdram_domain_rst_n), .rst_out_n(sdram_running));
  reset_sync u_usb_running    (.clk(sdram_clk), .rst_in_n(usb_rst_n),          .rst_out_n(usb_running));

  // Reset the SDRAM-side clients of core FIFOs with the core too, so a half-crossed block or
  // frame is dropped. The controller and the FIFO sides they use are not reset with them, so
  // each client is first disabled and then reset on sdram_clk.
  client_reset u_record_reset (
    .clk          (sdram_clk),
    .domain_rst_n (sdram_domain_rst_n),
    .hold_n       (core_rst_n),
    .client_enable(record_enable),
    .client_rst_n (record_reset_n)
  );

  client_reset u_replay_reset (
    .clk          (sdram_clk),
    .domain_rst_n (sdram_domain_rst_n),
    .hold_n       (core_rst_n & replay_active),
    .client_enable(replay_enable),
    .client_rst_n (replay_reset_n)
  );

  always_comb begin
    client_enable                = '1;
    client_enable[CLIENT_RECORD] = record_enable;
    client_enable[CLIENT_REPLAY] = replay_enable;
  end

  // FIFO and controller outputs left open
  logic [RECORD_DEPTH_LOG2:0]  unused_record_fifo_rd_count;
  logic                        unused_written_fifo_wr_full;
  logic [2:0]                  unused_written_fifo_wr_count;
  logic                        unused_written_fifo_rd_data;
  logic [2:0]                  unused_written_fifo_rd_count;
  logic [2:0]                  unused_replay_command_fifo_wr_count;
  logic [2:0]                  unused_replay_command_fifo_rd_count;
  logic                        unused_replay_pair_fifo_wr_full;
  logic [2:0]                  unused_host_request_fifo_wr_count;
  logic [2:0]                  unused_host_request_fifo_rd_count;
  logic [HOST_DEPTH_LOG2:0]    unused_host_write_fifo_wr_count;
  logic [HOST_DEPTH_LOG2:0]    unused_host_write_fifo_rd_count;
  logic                        unused_host_read_fifo_wr_full;
  logic [HOST_DEPTH_LOG2:0]    unused_host_read_fifo_rd_count;
  logic                        unused_host_done_fifo_wr_full;
  logic [2:0]                  unused_host_done_fifo_wr_count;
  logic                        unused_host_done_fifo_rd_data;
  logic [2:0]                  unused_host_done_fifo_rd_count;
  logic                        unused_initialized;

  // controller client ports
  logic [2:0]        request_valid;
  logic [2:0]        request_ready;
  logic [2:0]        request_write;
  logic [2:0][23:0]  request_address;
  logic [2:0][5:0]   request_length;
  logic [2:0]        request_done;
  logic [2:0]        write_valid;
  logic [2:0][31:0]  write_data;
  logic [2:0]        write_pop;
  logic [2:0]        read_valid;
  logic [31:0]       read_data;
  logic              refresh_active;
  logic [2:0]        client_active;

  // record path
  logic                        record_push;
  logic [RING_ENTRY_BITS-1:0]  record_tail;
  logic                        record_full;
  logic [RECORD_DEPTH_LOG2:0]  record_count;
  logic [RING_ENTRY_BITS-1:0]  record_head;
  logic                        record_empty;
  logic                        record_pop;
  logic                        header_written;
  logic                        written_empty;
  logic                        written_pop;

  result_writer #(.RECORD_DEPTH_LOG2(RECORD_DEPTH_LOG2)) u_result_writer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .sdram_running (sdram_running),
    .block_ready   (block_ready),
    .block_info    (block_info),
    .bank_release  (bank_release),
    .drain_bank    (drain_bank),
    .drain_read    (drain_read),
    .drain_label   (drain_label),
    .drain_valid   (drain_valid),
    .drain_live    (drain_live),
    .drain_record  (drain_record),
    .ring_reserved (ring_reserved),
    .ring_completed(ring_completed),
    .block_written (block_written),
    .entry_push    (record_push),
    .entry         (record_tail),
    .entry_full    (record_full),
    .entry_count   (record_count),
    .written_empty (written_empty),
    .written_pop   (written_pop)
  );

  async_fifo #(.WIDTH(RING_ENTRY_BITS), .DEPTH_LOG2(RECORD_DEPTH_LOG2)) u_record_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(core_rst_n),
    .wr_en   (record_push),
    .wr_data (record_tail),
    .wr_full (record_full),
    .wr_count(record_count),
    .rd_clk  (sdram_clk),
    .rd_rst_n(sdram_domain_rst_n),
    .rd_en   (record_pop && record_enable),
    .rd_data (record_head),
    .rd_empty(record_empty),
    .rd_count(unused_record_fifo_rd_count)
  );

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(2)) u_written_fifo (
    .wr_clk  (sdram_clk),
    .wr_rst_n(sdram_domain_rst_n),
    .wr_en   (header_written && record_enable),
    .wr_data (1'b1),
    .wr_full (unused_written_fifo_wr_full),
    .wr_count(unused_written_fifo_wr_count),
    .rd_clk  (core_clk),
    .rd_rst_n(core_rst_n),
    .rd_en   (written_pop),
    .rd_data (unused_written_fifo_rd_data),
    .rd_empty(written_empty),
    .rd_count(unused_written_fifo_rd_count)
  );

  record_sink u_record_sink (
    .clk            (sdram_clk),
    .rst_n          (record_reset_n),
    .entry          (record_head),
    .entry_empty    (record_empty),
    .entry_pop      (record_pop),
    .header_written (header_written),
    .request_valid  (request_valid[CLIENT_RECORD]),
    .request_ready  (request_ready[CLIENT_RECORD]),
    .request_address(request_address[CLIENT_RECORD]),
    .request_length (request_length[CLIENT_RECORD]),
    .request_done   (request_done[CLIENT_RECORD]),
    .write_valid    (write_valid[CLIENT_RECORD]),
    .write_data     (write_data[CLIENT_RECORD]),
    .write_pop      (write_pop[CLIENT_RECORD])
  );

  assign request_write[CLIENT_RECORD] = 1'b1;

  // replay path
  logic                      command_push;
  logic [24:0]               command_tail;
  logic                      command_full;
  logic [24:0]               command_head;
  logic                      command_empty;
  logic                      command_pop;
  logic                      pair_push;
  bridge_word_t              pair_tail;
  logic [PAIR_DEPTH_LOG2:0]  pair_space_count;
  bridge_word_t              pair_head;
  logic                      pair_empty;
  logic [PAIR_DEPTH_LOG2:0]  pair_count;
  logic                      pair_pop;

  replay_pacer #(.PAIR_DEPTH_LOG2(PAIR_DEPTH_LOG2)) u_replay_pacer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .replay_run       (replay_run),
    .replay_loop      (replay_loop),
    .replay_target    (replay_target),
    .replay_first_slot(replay_first_slot),
    .replay_last_slot (replay_last_slot),
    .replay_hblank    (replay_hblank),
    .replay_vblank    (replay_vblank),
    .geometry_width   (geometry_width),
    .geometry_height  (geometry_height),
    .replay_running   (replay_running),
    .replay_channel   (replay_channel),
    .replay_slot      (replay_slot),
    .replay_frames    (replay_frames),
    .replay_word      (replay_word),
    .replay_empty     (replay_empty),
    .replay_read      (replay_read),
    .replay_underrun  (replay_underrun),
    .replay_active    (replay_active),
    .command_push     (command_push),
    .command_entry    (command_tail),
    .command_full     (command_full),
    .pair_word        (pair_head),
    .pair_empty       (pair_empty),
    .pair_count       (pair_count),
    .pair_pop         (pair_pop)
  );

  async_fifo #(.WIDTH(25), .DEPTH_LOG2(2)) u_replay_command_fifo (
    .wr_clk  (core_clk),
    .wr_rst_n(core_rst_n & replay_active),
    .wr_en   (command_push),
    .wr_data (command_tail),
    .wr_full (command_full),
    .wr_count(unused_replay_command_fifo_wr_count),
    .rd_clk  (sdram_clk),
    .rd_rst_n(sdram_domain_rst_n),
    .rd_en   (command_pop && replay_enable),
    .rd_data (command_head),
    .rd_empty(command_empty),
    .rd_count(unused_replay_command_fifo_rd_count)
  );

  async_fifo #(.WIDTH(BRIDGE_WORD_BITS), .DEPTH_LOG2(PAIR_DEPTH_LOG2)) u_replay_pair_fifo (
    .wr_clk  (sdram_clk),
    .wr_rst_n(sdram_domain_rst_n),
    .wr_en   (pair_push && replay_enable),
    .wr_data (pair_tail),
    .wr_full (unused_replay_pair_fifo_wr_full),
    .wr_count(pair_space_count),
    .rd_clk  (core_clk),
    .rd_rst_n(core_rst_n & replay_active),
    .rd_en   (pair_pop),
    .rd_data (pair_head),
    .rd_empty(pair_empty),
    .rd_count(pair_count)
  );

  replay_reader #(.PAIR_DEPTH_LOG2(PAIR_DEPTH_LOG2)) u_replay_reader (
    .clk            (sdram_clk),
    .rst_n          (replay_reset_n),
    .command_entry  (command_head),
    .command_empty  (command_empty),
    .command_pop    (command_pop),
    .pair_push      (pair_push),
    .pair_word      (pair_tail),
    .pair_count     (pair_space_count),
    .request_valid  (request_valid[CLIENT_REPLAY]),
    .request_ready  (request_ready[CLIENT_REPLAY]),
    .request_address(request_address[CLIENT_REPLAY]),
    .request_length (request_length[CLIENT_REPLAY]),
    .read_valid     (read_valid[CLIENT_REPLAY]),
    .read_data      (read_data)
  );

  assign request_write[CLIENT_REPLAY] = 1'b0;
  assign write_valid[CLIENT_REPLAY]   = 1'b0;
  assign write_data[CLIENT_REPLAY]    = '0;

  // host path
  logic                      host_request_push;
  logic [32:0]               host_request_head;
  logic                      host_request_empty;
  logic                      host_request_pop;
  logic [31:0]               host_write_head;
  logic                      host_write_empty;
  logic                      host_write_pop;
  logic                      host_read_push;
  logic [31:0]               host_read_tail;
  logic [HOST_DEPTH_LOG2:0]  host_read_count;
  logic                      host_done_push;
  logic                      host_done_empty;
  logic                      host_request_full;
  logic                      host_write_full;
  logic                      host_read_empty;

  assign host_request_ready = !host_request_full;
  assign host_request_push  = host_request_valid && !host_request_full;
  assign host_write_ready   = !host_write_full;
  assign host_read_valid    = !host_read_empty;

  async_fifo #(.WIDTH(33), .DEPTH_LOG2(2)) u_host_request_fifo (
    .wr_clk  (usb_clk),
    .wr_rst_n(usb_rst_n),
    .wr_en   (host_request_push),
    .wr_data ({host_request_write, host_request_word_address, host_request_count_minus_one}),
    .wr_full (host_request_full),
    .wr_count(unused_host_request_fifo_wr_count),
    .rd_clk  (sdram_clk),
    .rd_rst_n(sdram_domain_rst_n),
    .rd_en   (host_request_pop),
    .rd_data (host_request_head),
    .rd_empty(host_request_empty),
    .rd_count(unused_host_request_fifo_rd_count)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(HOST_DEPTH_LOG2)) u_host_write_fifo (
    .wr_clk  (usb_clk),
    .wr_rst_n(usb_rst_n),
    .wr_en   (host_write_valid && !host_write_full),
    .wr_data (host_write_data),
    .wr_full (host_write_full),
    .wr_count(unused_host_write_fifo_wr_count),
    .rd_clk  (sdram_clk),
    .rd_rst_n(sdram_domain_rst_n),
    .rd_en   (host_write_pop),
    .rd_data (host_write_head),
    .rd_empty(host_write_empty),
    .rd_count(unused_host_write_fifo_rd_count)
  );

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(HOST_DEPTH_LOG2)) u_host_read_fifo (
    .wr_clk  (sdram_clk),
    .wr_rst_n(sdram_domain_rst_n),
    .wr_en   (host_read_push),
    .wr_data (host_read_tail),
    .wr_full (unused_host_read_fifo_wr_full),
    .wr_count(host_read_count),
    .rd_clk  (usb_clk),
    .rd_rst_n(usb_rst_n),
    .rd_en   (host_read_ready && !host_read_empty),
    .rd_data (host_read_data),
    .rd_empty(host_read_empty),
    .rd_count(unused_host_read_fifo_rd_count)
  );

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(2)) u_host_done_fifo (
    .wr_clk  (sdram_clk),
    .wr_rst_n(sdram_domain_rst_n),
    .wr_en   (host_done_push),
    .wr_data (1'b1),
    .wr_full (unused_host_done_fifo_wr_full),
    .wr_count(unused_host_done_fifo_wr_count),
    .rd_clk  (usb_clk),
    .rd_rst_n(usb_rst_n),
    .rd_en   (!host_done_empty),
    .rd_data (unused_host_done_fifo_rd_data),
    .rd_empty(host_done_empty),
    .rd_count(unused_host_done_fifo_rd_count)
  );

  // one pulse per completed write request
  logic usb_reset_n;

  reset_sync u_usb_reset (.clk(usb_clk), .rst_in_n(usb_rst_n), .rst_out_n(usb_reset_n));

  always_ff @(posedge usb_clk or negedge usb_reset_n) begin
    if (!usb_reset_n)
      host_write_done <= 1'b0;
    else
      host_write_done <= !host_done_empty;
  end

  host_memory_port #(.READ_DEPTH_LOG2(HOST_DEPTH_LOG2)) u_host_memory_port (
    .clk            (sdram_clk),
    .rst_n          (sdram_reset_n),
    .usb_running    (usb_running),
    .request_entry  (host_request_head),
    .request_empty  (host_request_empty),
    .request_pop    (host_request_pop),
    .write_entry    (host_write_head),
    .write_empty    (host_write_empty),
    .write_entry_pop(host_write_pop),
    .read_push      (host_read_push),
    .read_entry     (host_read_tail),
    .read_count     (host_read_count),
    .done_push      (host_done_push),
    .request_valid  (request_valid[CLIENT_HOST]),
    .request_ready  (request_ready[CLIENT_HOST]),
    .request_write  (request_write[CLIENT_HOST]),
    .request_address(request_address[CLIENT_HOST]),
    .request_length (request_length[CLIENT_HOST]),
    .request_done   (request_done[CLIENT_HOST]),
    .write_valid    (write_valid[CLIENT_HOST]),
    .write_data     (write_data[CLIENT_HOST]),
    .write_pop      (write_pop[CLIENT_HOST]),
    .read_valid     (read_valid[CLIENT_HOST]),
    .read_data      (read_data)
  );

  // SDRAM controller
  sdram_controller #(
    .CAS_LATENCY     (CAS_LATENCY),
    .IO_DELAY        (IO_DELAY),
    .INIT_WAIT       (INIT_WAIT),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .T_RCD           (T_RCD),
    .T_RP            (T_RP),
    .T_RAS           (T_RAS),
    .T_RC            (T_RC),
    .T_WR            (T_WR),
    .T_RFC           (T_RFC),
    .T_MRD           (T_MRD),
    .NUM_CLIENTS     (3)
  ) u_sdram_controller (
    .clk            (sdram_clk),
    .rst_n          (sdram_reset_n),
    .power_on_rst_n (power_on_reset_n),
    .request_valid  (request_valid & client_enable),
    .request_ready  (request_ready),
    .request_write  (request_write),
    .request_address(request_address),
    .request_length (request_length),
    .request_done   (request_done),
    .write_valid    (write_valid & client_enable),
    .write_data     (write_data),
    .write_pop      (write_pop),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .initialized    (unused_initialized),
    .refresh_active (refresh_active),
    .client_active  (client_active),
    .sdram_addr     (sdram_addr),
    .sdram_ba       (sdram_ba),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_cke      (sdram_cke),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq_out   (sdram_dq_out),
    .sdram_dq_oe    (sdram_dq_oe),
    .sdram_dq_in    (sdram_dq_in)
  );

  // trace probes
  sync_bits #(.WIDTH(4)) u_probe_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    ({client_active[CLIENT_HOST], client_active[CLIENT_RECORD], client_active[CLIENT_REPLAY], refresh_active}),
    .q    ({probe_host_access, probe_record_write, probe_replay_read, probe_refresh})
  );

endmodule
