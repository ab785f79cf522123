// SDRAM controller and arbiter

module sdram_controller #(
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
  parameter int T_MRD            = 2,
  parameter int NUM_CLIENTS      = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          power_on_rst_n,

  // clients, lower index first
  input  logic [NUM_CLIENTS-1:0]        request_valid,
  output logic [NUM_CLIENTS-1:0]        request_ready,
  input  logic [NUM_CLIENTS-1:0]        request_write,
  input  logic [NUM_CLIENTS-1:0][23:0]  request_address,
  input  logic [NUM_CLIENTS-1:0][5:0]   request_length,
  output logic [NUM_CLIENTS-1:0]        request_done,
  input  logic [NUM_CLIENTS-1:0]        write_valid,
  input  logic [NUM_CLIENTS-1:0][31:0]  write_data,
  output logic [NUM_CLIENTS-1:0]        write_pop,
  output logic [NUM_CLIENTS-1:0]        read_valid,
  output logic [31:0]                   read_data,

  output logic                          initialized,
  output logic                          refresh_active,
  output logic [NUM_CLIENTS-1:0]        client_active,

  // pins, registered again in the I/O cells
  output logic [12:0]                   sdram_addr,
  output logic [1:0]                    sdram_ba,
  output logic                          sdram_cs_n,
  output logic                          sdram_ras_n,
  output logic                          sdram_cas_n,
  output logic                          sdram_we_n,
  output logic                          sdram_cke,
  output logic [3:0]                    sdram_dqm,
  output logic [31:0]                   sdram_dq_out,
  output logic                          sdram_dq_oe,
  input  logic [31:0]                   sdram_dq_in
);

  localparam int CLIENT_BITS = (NUM_CLIENTS > 1) ? $clog2(NUM_CLIENTS) : 1;

  // Align a read token with the data captured behind the I/O registers and the CAS latency.
  localparam int READ_DELAY = CAS_LATENCY + IO_DELAY + 2;

  localparam int INIT_BITS    = $clog2(INIT_WAIT + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL + 1);

  // Wait this long after a reset of the domain alone before the precharge, because the reset
  // may have cut the controller right after an ACTIVE, a WRITE or a REFRESH.
  localparam int CLOSE_WAIT   = (T_RAS > T_WR) ? T_RAS : T_WR;
  localparam int RESTART_WAIT = (T_RFC > CLOSE_WAIT) ? T_RFC : CLOSE_WAIT;

  // The length of the reset is unknown, so owe the eight refreshes that the SDRAM allows to be postponed.
  localparam int RESTART_REFRESHES = 8;

  // commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT  = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 1, sequential, programmed write bursts
  localparam logic [12:0] MODE_VALUE = {6'b000000, 3'(CAS_LATENCY), 4'b0000};

  typedef enum logic [2:0] {
    RESTART,
    INIT_DELAY,
    INIT_SEQUENCE,
    IDLE,
    TRANSFER,
    CLOSE
  } state_t;

  state_t                   state;
  logic [INIT_BITS-1:0]     init_count;
  logic [1:0]               init_step;
  logic [7:0]               restart_count;
  logic                     mode_loaded;
  logic                     powering_up;
  logic [3:0]               command;
  logic [8:0]               command_wait;
  logic [8:0]               ras_wait;
  logic [8:0]               rc_wait;
  logic [8:0]               write_recovery;
  logic [8:0]               read_turnaround;
  logic                     command_done;
  logic                     ras_done;
  logic                     rc_done;
  logic                     recovery_done;
  logic                     turnaround_done;
  logic [REFRESH_BITS-1:0]  refresh_timer;
  logic [3:0]               refresh_owed;
  logic                     refresh_tick;
  logic                     refresh_issue;

  logic [CLIENT_BITS-1:0]   active_client;
  logic                     active_write;
  logic [NUM_CLIENTS-1:0]   write_client;
  logic [23:0]              address;
  logic [5:0]               remaining;

  logic                     grant_any;
  logic [CLIENT_BITS-1:0]   grant_client;
  logic [23:0]              grant_address;
  logic                     issue_word;
  logic                     end_early;
  logic                     last_word;

  // Wait counters run down to -1, so the sign bit alone ends a wait and the word issue
  // starts from flip-flops.
  function automatic logic [8:0] wait_cycles(int cycles);
    return 9'(cycles - 1);
  endfunction

  assign command_done    = command_wait[8];
  assign ras_done        = ras_wait[8];
  assign rc_done         = rc_wait[8];
  assign recovery_done   = write_recovery[8];
  assign turnaround_done = read_turnaround[8];

  assign sdram_cs_n  = command[3];
  assign sdram_ras_n = command[2];
  assign sdram_cas_n = command[1];
  assign sdram_we_n  = command[0];

  // pick the highest-priority request
  always_comb begin
    grant_any    = 1'b0;
    grant_client = '0;
    for (int c = NUM_CLIENTS - 1; c >= 0; c--) begin
      if (request_valid[c]) begin
        grant_any    = 1'b1;
        grant_client = CLIENT_BITS'(c);
      end
    end
  end

  assign grant_address = request_address[grant_client];

  // decide the word in TRANSFER
  assign issue_word = (state == TRANSFER) && command_done && (!active_write || turnaround_done);
  assign end_early  = issue_word && active_write && !write_valid[active_client];
  assign last_word  = (remaining == 6'd1) || (address[8:0] == 9'h1FF);

  // Pop from the decoded write client, so the pop is two LUT levels from flip-flops.
  assign write_pop = {NUM_CLIENTS{issue_word}} & write_client & write_valid;

  assign powering_up   = (state == INIT_DELAY || state == INIT_SEQUENCE);
  assign refresh_tick  = !powering_up && (refresh_timer == 0);
  assign refresh_issue = (state == IDLE) && command_done && (refresh_owed != 0);

  // SDRAM state kept through a reset of the domain alone
  // Set the flag a cycle after MODE has left the command register. A reset that cuts the
  // power-up sequence at its last step can then only repeat the whole sequence, never skip it.
  always_ff @(posedge clk or negedge power_on_rst_n) begin
    if (!power_on_rst_n) begin
      sdram_cke   <= 1'b0;
      initialized <= 1'b0;
    end else begin
      sdram_cke   <= 1'b1;
      if (mode_loaded)
        initialized <= 1'b1;
    end
  end

  // command sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= RESTART;
      init_count      <= INIT_BITS'(INIT_WAIT);
      init_step       <= '0;
      restart_count   <= 8'(RESTART_WAIT);
      mode_loaded     <= 1'b0;
      command         <= CMD_DESELECT;
      sdram_dqm       <= 4'hF;
      sdram_addr      <= '0;
      sdram_ba        <= '0;
      sdram_dq_out    <= '0;
      sdram_dq_oe     <= 1'b0;
      command_wait    <= '1;
      ras_wait        <= '1;
      rc_wait         <= '1;
      write_recovery  <= '1;
      read_turnaround <= '1;
      active_client   <= '0;
      active_write    <= 1'b0;
      write_client    <= '0;
      address         <= '0;
      remaining       <= '0;
      request_ready   <= '0;
      request_done    <= '0;
    end else begin
      command       <= CMD_NOP;
      sdram_dq_oe   <= 1'b0;
      request_ready <= '0;
      request_done  <= '0;
      mode_loaded   <= (command == CMD_MODE);

      if (!command_done)    command_wait    <= command_wait - 1'b1;
      if (!ras_done)        ras_wait        <= ras_wait - 1'b1;
      if (!rc_done)         rc_wait         <= rc_wait - 1'b1;
      if (!recovery_done)   write_recovery  <= write_recovery - 1'b1;
      if (!turnaround_done) read_turnaround <= read_turnaround - 1'b1;

      unique case (state)
        // precharge all after a reset of this domain alone, or start the power-up sequence
        RESTART: begin
          if (!initialized) begin
            state <= INIT_DELAY;
          end else if (restart_count != 0) begin
            restart_count <= restart_count - 1'b1;
          end else begin
            command        <= CMD_PRECHARGE;
            sdram_addr[10] <= 1'b1;
            command_wait   <= wait_cycles(T_RP - 1);
            sdram_dqm      <= 4'h0;
            state          <= IDLE;
          end
        end

        // hold NOP through the power-up wait
        INIT_DELAY: begin
          if (init_count == 0)
            state <= INIT_SEQUENCE;
          else
            init_count <= init_count - 1'b1;
        end

        // precharge all, two refreshes, mode register
        INIT_SEQUENCE: begin
          if (command_done) begin
            init_step <= init_step + 1'b1;
            unique case (init_step)
              2'd0: begin
                command         <= CMD_PRECHARGE;
                sdram_addr[10]  <= 1'b1;
                command_wait    <= wait_cycles(T_RP - 1);
              end
              2'd1, 2'd2: begin
                command      <= CMD_REFRESH;
                command_wait <= wait_cycles(T_RFC - 1);
              end
              2'd3: begin
                command      <= CMD_MODE;
                sdram_addr   <= MODE_VALUE;
                sdram_ba     <= 2'b00;
                command_wait <= wait_cycles(T_MRD - 1);
                sdram_dqm    <= 4'h0;
                state        <= IDLE;
              end
            endcase
          end
        end

        // refresh, continue a split transaction or open a new one
        IDLE: begin
          if (command_done) begin
            if (refresh_owed != 0) begin
              command      <= CMD_REFRESH;
              command_wait <= wait_cycles(T_RFC - 1);
            end else if (rc_done && (remaining != 0 || grant_any)) begin
              logic [23:9] open_address;
              open_address = address[23:9];
              if (remaining == 0) begin
                open_address  = grant_address[23:9];
                active_client <= grant_client;
                active_write  <= request_write[grant_client];
                write_client  <= request_write[grant_client] ? NUM_CLIENTS'(1) << grant_client : '0;
                address       <= grant_address;
                remaining     <= request_length[grant_client];
                request_ready[grant_client] <= 1'b1;
              end
              command      <= CMD_ACTIVE;
              sdram_ba     <= open_address[10:9];
              sdram_addr   <= open_address[23:11];
              command_wait <= wait_cycles(T_RCD - 1);
              ras_wait     <= wait_cycles(T_RAS - 1);
              rc_wait      <= wait_cycles(T_RC - 1);
              state        <= TRANSFER;
            end
          end
        end

        // one read or write per cycle within the open row
        TRANSFER: begin
          if (end_early) begin
            remaining    <= '0;
            request_done[active_client] <= 1'b1;
            state        <= CLOSE;
          end else if (issue_word) begin
            command    <= active_write ? CMD_WRITE : CMD_READ;
            sdram_ba   <= address[10:9];
            sdram_addr <= {4'b0000, address[8:0]};
            address    <= address + 1'b1;
            remaining  <= remaining - 1'b1;
            if (active_write) begin
              sdram_dq_out   <= write_data[active_client];
              sdram_dq_oe    <= 1'b1;
              write_recovery <= wait_cycles(T_WR - 1);
            end else begin
              read_turnaround <= wait_cycles(CAS_LATENCY + 1);
            end
            if (last_word) begin
              if (remaining == 6'd1)
                request_done[active_client] <= 1'b1;
              state <= CLOSE;
            end
          end
        end

        // precharge all banks once tRAS and tWR allow
        CLOSE: begin
          if (ras_done && recovery_done && command_done) begin
            command        <= CMD_PRECHARGE;
            sdram_addr[10] <= 1'b1;
            command_wait   <= wait_cycles(T_RP - 1);
            state          <= IDLE;
          end
        end

        default: state <= RESTART;
      endcase
    end
  end

  // refresh timer and owed refreshes
  // A reset owes the catch-up refreshes, which the power-up sequence clears again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_timer <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      refresh_owed  <= 4'(RESTART_REFRESHES);
    end else if (powering_up) begin
      refresh_timer <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      refresh_owed  <= '0;
    end else begin
      if (refresh_tick)
        refresh_timer <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      else
        refresh_timer <= refresh_timer - 1'b1;

      refresh_owed <= refresh_owed + 4'(refresh_tick) - 4'(refresh_issue);
    end
  end

  // read tokens follow the command to the captured data
  logic [READ_DELAY-1:0]                   token_valid;
  logic [READ_DELAY-1:0][CLIENT_BITS-1:0]  token_client;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid  <= '0;
      token_client <= '0;
      read_data    <= '0;
    end else begin
      token_valid  <= {token_valid[READ_DELAY-2:0], issue_word && !active_write};
      token_client <= {token_client[READ_DELAY-2:0], active_client};
      read_data    <= sdram_dq_in;
    end
  end

  always_comb begin
    read_valid = '0;
    if (token_valid[READ_DELAY-1])
      read_valid[token_client[READ_DELAY-1]] = 1'b1;
  end

  // activity levels, stretched so a slower clock samples them
  logic [3:0]                   refresh_history;
  logic [NUM_CLIENTS-1:0][3:0]  client_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_history <= '0;
      client_history  <= '0;
    end else begin
      refresh_history <= {refresh_history[2:0], command == CMD_REFRESH};
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        logic [2:0] history;
        history           = 3'(client_history[c]);
        client_history[c] <= {history,
                              (state == TRANSFER || state == CLOSE) && active_client == CLIENT_BITS'(c)};
      end
    end
  end

  always_comb begin
    refresh_active = |refresh_history;
    for (int c = 0; c < NUM_CLIENTS; c++)
      client_active[c] = |client_history[c];
  end

`ifndef SYNTHESIS
  initial begin
    if (T_RCD < 1 || T_RP < 1 || T_RAS < 1 || T_RC < 1 || T_WR < 1 || T_RFC < 1 || T_MRD < 1)
      $fatal(1, "%m: timing parameters must be at least one cycle");
    if (CAS_LATENCY < 1 || CAS_LATENCY > 3)
      $fatal(1, "%m: CAS latency %0d is not supported", CAS_LATENCY);
  end
`endif

endmodule
