// SDR SDRAM model, 64 MB x32

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module sdram_model #(
  // Timing figures of an assumed 100 MHz part, in ns. The checks count clock
  // edges, so the clock must run at CLOCK_PERIOD_NS.
  parameter real CLOCK_PERIOD_NS  = 10.0,
  parameter real T_POWER_UP_NS    = 100_000.0,
  parameter real T_RCD_NS         = 18.0,
  parameter real T_RP_NS          = 18.0,
  parameter real T_RAS_NS         = 42.0,
  parameter real T_RAS_MAX_NS     = 100_000.0,
  parameter real T_RC_NS          = 60.0,
  parameter real T_RRD_NS         = 12.0,
  parameter real T_WR_NS          = 15.0,
  parameter real T_RFC_NS         = 70.0,
  parameter real T_MRD_NS         = 20.0,
  parameter real T_REFI_NS        = 7_812.5,
  parameter int  REFRESH_POSTPONE = 8,

  // backdoor byte address map, 1 for {row, bank, column}, 0 for {bank, row, column}
  parameter bit  ROW_BANK_COLUMN  = 1'b1,

  // frame slots below this byte address, the record ring from it on
  parameter int unsigned RING_BASE = 32'd62_208_000,

  parameter bit  TRACE            = 1'b0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int BANKS        = 4;
  localparam int ROWS         = 8192;
  localparam int COLUMNS      = 512;
  localparam int WORDS        = BANKS * ROWS * COLUMNS;
  localparam int unsigned SIZE_BYTES = 4 * WORDS;

  // timing in clock edges
  function automatic longint cycles(real nanoseconds);
    longint count;
    count = longint'(nanoseconds / CLOCK_PERIOD_NS);
    if (real'(count) * CLOCK_PERIOD_NS < nanoseconds - 0.001)
      count++;
    return count;
  endfunction

  localparam longint NEVER = -64'sd1_000_000_000;

  longint t_power_up;
  longint t_rcd;
  longint t_rp;
  longint t_ras;
  longint t_ras_max;
  longint t_rc;
  longint t_rrd;
  longint t_wr;
  longint t_rfc;
  longint t_mrd;
  real    refresh_per_cycle;

  initial begin
    t_power_up        = cycles(T_POWER_UP_NS);
    t_rcd             = cycles(T_RCD_NS);
    t_rp              = cycles(T_RP_NS);
    t_ras             = cycles(T_RAS_NS);
    t_ras_max         = longint'(T_RAS_MAX_NS / CLOCK_PERIOD_NS);
    t_rc              = cycles(T_RC_NS);
    t_rrd             = cycles(T_RRD_NS);
    t_wr              = cycles(T_WR_NS);
    t_rfc             = cycles(T_RFC_NS);
    t_mrd             = cycles(T_MRD_NS);
    refresh_per_cycle = CLOCK_PERIOD_NS / T_REFI_NS;
  end

  // counters for testbenches
  int error_count;
  int activate_count;
  int read_count;
  int write_count;
  int refresh_count;
  bit refresh_check_on;

  // traffic by region in words, and the time of the last write of every ring word
  longint slot_read_words;
  longint slot_write_words;
  longint ring_read_words;
  longint ring_write_words;
`ifndef __ICARUS__
  real    ring_write_time [int unsigned];
`endif

  // Writes that change a byte of the watched window, counted per word, so a testbench can
  // tell that a host write landed exactly once.
  int unsigned watch_base  = 0;
  int unsigned watch_bytes = 0;
`ifndef __ICARUS__
  int          watch_writes [int unsigned];
`endif

  // storage
  // Icarus has no associative arrays, so it gets a flat array that starts as X.
`ifdef __ICARUS__
  logic [31:0] memory [0:WORDS-1];
`else
  logic [31:0] memory [int unsigned];
`endif

  function automatic bit memory_known(int unsigned index);
`ifdef __ICARUS__
    return !$isunknown(memory[index]);
`else
    return memory.exists(index);
`endif
  endfunction

  function automatic logic [31:0] memory_read(int unsigned index);
`ifdef __ICARUS__
    return memory[index];
`else
    if (memory.exists(index))
      return memory[index];
    return 'x;
`endif
  endfunction

  function automatic void memory_write(int unsigned index, logic [31:0] data, logic [3:0] enable);
    logic [31:0] word;
    word = memory_read(index);
    for (int i = 0; i < 4; i++)
      if (enable[i])
        word[8*i +: 8] = data[8*i +: 8];
    memory[index] = word;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $error("sdram_model: %s", message);
  endfunction

  // backdoor access by byte address
  function automatic int unsigned backdoor_index(int unsigned byte_address);
    logic [23:0] word;
    logic [1:0]  bank;
    logic [12:0] row;
    word = byte_address[25:2];
    if (ROW_BANK_COLUMN) begin
      bank = word[10:9];
      row  = word[23:11];
    end else begin
      bank = word[23:22];
      row  = word[21:9];
    end
    return {8'd0, bank, row, word[8:0]};
  endfunction

  function automatic bit backdoor_range(int unsigned byte_address, int unsigned count);
    if (longint'(byte_address) + longint'(count) > longint'(SIZE_BYTES)) begin
      fail($sformatf("backdoor access 0x%0h + %0d beyond the memory", byte_address, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] read_word(int unsigned byte_address);
    if (byte_address[1:0] != 2'd0)
      fail($sformatf("backdoor read_word at unaligned address 0x%0h", byte_address));
    if (!backdoor_range(byte_address, 4))
      return 'x;
    return memory_read(backdoor_index(byte_address));
  endfunction

  function automatic void write_word(int unsigned byte_address, logic [31:0] data);
    if (byte_address[1:0] != 2'd0)
      fail($sformatf("backdoor write_word at unaligned address 0x%0h", byte_address));
    if (backdoor_range(byte_address, 4))
      memory_write(backdoor_index(byte_address), data, 4'hf);
  endfunction

  // Write one byte per line in hex, xx for a byte never written.
  function automatic void dump_bytes(string file_name, int unsigned byte_address, int unsigned count);
    int          file;
    int unsigned index;
    logic [31:0] word;
    logic [7:0]  value;
    if (!backdoor_range(byte_address, count))
      return;
    file = $fopen(file_name, "w");
    if (file == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return;
    end
    for (int unsigned i = 0; i < count; i++) begin
      index = backdoor_index(byte_address + i);
      word  = memory_read(index);
      value = word[8*((byte_address + i) % 4) +: 8];
      if (!memory_known(index) || $isunknown(value))
        $fwrite(file, "xx\n");
      else
        $fwrite(file, "%02x\n", value);
    end
    $fclose(file);
  endfunction

  // Read hex bytes separated by white space, and return how many were read.
  function automatic int load_bytes(string file_name, int unsigned byte_address);
    int          file;
    int          count;
    int unsigned value;
    int unsigned index;
    logic [3:0]  lane;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", file_name));
      return 0;
    end
    count = 0;
    while ($fscanf(file, "%h", value) == 1) begin
      if (!backdoor_range(byte_address + count, 1))
        break;
      index = backdoor_index(byte_address + count);
      lane  = 4'b0001 << ((byte_address + count) % 4);
      memory_write(index, {4{value[7:0]}}, lane);
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // command decode
  typedef enum logic [3:0] {
    CMD_MODE      = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVATE  = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_TERMINATE = 4'b0110,
    CMD_NOP       = 4'b0111
  } command_t;

  // mode register
  int cas_latency;
  int burst_length;
  bit full_page;
  bit interleaved;
  bit single_write;

  // bank state, times in clock edges
  bit          bank_open          [BANKS];
  logic [12:0] bank_row           [BANKS];
  longint      bank_activate_time [BANKS];
  longint      bank_precharge_time[BANKS];
  longint      bank_write_time    [BANKS];
  bit          bank_ras_reported  [BANKS];
  longint      last_activate_time;
  longint      last_refresh_time;
  longint      last_mode_time;

  // initialization
  longint      now;
  bit          power_up_done;
  bit          init_precharged;
  int          init_refreshes;
  bit          init_mode_set;
  bit          initialized;
  bit          command_seen;

  // Refresh debt grows by one per interval and drops by one per refresh, floored at
  // -REFRESH_POSTPONE for refreshes pulled in. Above 1 + REFRESH_POSTPONE, more refreshes
  // were postponed than allowed, which from a steady state is a gap of 9 intervals (70.3 us).
  real         refresh_debt;
  bit          refresh_reported;

  // burst in progress
  bit          burst_active;
  bit          burst_write;
  bit          burst_precharge;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_start;
  int          burst_index;
  int          burst_total;

  // read pipeline, entry d is sampled by the controller d edges from now
  bit          pipe_valid [0:3];
  logic [31:0] pipe_data  [0:3];
  logic [3:0]  dqm_previous;
  bit          cke_previous;

  // data bus
  logic [31:0] dq_value;
  logic [3:0]  dq_enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8*lane +: 8] = dq_enable[lane] ? dq_value[8*lane +: 8] : 8'hzz;
  end

  initial begin
    refresh_check_on = 1'b1;
    dqm_previous     = 4'hf;
    cke_previous     = 1'b1;
    dq_enable        = '0;
    dq_value         = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b]           = 1'b0;
      bank_row[b]            = '0;
      bank_activate_time[b]  = NEVER;
      bank_precharge_time[b] = NEVER;
      bank_write_time[b]     = NEVER;
      bank_ras_reported[b]   = 1'b0;
    end
    last_activate_time = NEVER;
    last_refresh_time  = NEVER;
    last_mode_time     = NEVER;
    for (int d = 0; d < 4; d++) begin
      pipe_valid[d] = 1'b0;
      pipe_data[d]  = '0;
    end
  end

  // check one timing gap
  function automatic void check_gap(string name, string what, longint since, longint required);
    if (now - since < required)
      fail($sformatf("%s violated: %s %0d cycles after the previous command, %0d required",
                     name, what, now - since, required));
  endfunction

  function automatic int unsigned column_index(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {8'd0, bank, row, column};
  endfunction

  function automatic int unsigned byte_address(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    if (ROW_BANK_COLUMN)
      return {4'd0, row, bank, column, 2'b00};
    return {4'd0, bank, row, column, 2'b00};
  endfunction

  // Count the access of this edge, and keep the time of a ring write that changes a byte.
  function automatic void monitor_access(bit write, int unsigned address, logic [3:0] mask);
`ifndef __ICARUS__
    if (write && mask != 4'hf && address >= watch_base && address - watch_base < watch_bytes)
      watch_writes[(address - watch_base) >> 2] = watch_count(address) + 1;
`endif
    if (address < RING_BASE) begin
      if (write)
        slot_write_words++;
      else
        slot_read_words++;
      return;
    end
    if (!write) begin
      ring_read_words++;
      return;
    end
    ring_write_words++;
`ifndef __ICARUS__
    if (mask != 4'hf)
      ring_write_time[address >> 2] = $realtime;
`endif
  endfunction

  // Writes seen at a word of the watched window, zero outside it.
  function automatic int watch_count(int unsigned address);
`ifndef __ICARUS__
    if (address >= watch_base && address - watch_base < watch_bytes &&
        watch_writes.exists((address - watch_base) >> 2))
      return watch_writes[(address - watch_base) >> 2];
`endif
    return 0;
  endfunction

  // Time of the last write of a ring word, negative if it was never written.
  function automatic real ring_write_ns(int unsigned address);
`ifndef __ICARUS__
    if (ring_write_time.exists(address >> 2))
      return ring_write_time[address >> 2];
`endif
    return -1.0;
  endfunction

  // column of burst word i
  function automatic logic [8:0] burst_column(logic [8:0] start, int index);
    logic [8:0] mask;
    if (full_page)
      return start + 9'(index);
    mask = 9'(burst_length - 1);
    if (interleaved)
      return (start & ~mask) | ((start ^ 9'(index)) & mask);
    return (start & ~mask) | ((start + 9'(index)) & mask);
  endfunction

  // close the bank of an auto-precharge burst
  function automatic void close_auto_precharge(longint read_end);
    longint start;
    if (burst_write)
      start = bank_write_time[burst_bank] + t_wr;
    else
      start = read_end;
    if (start < bank_activate_time[burst_bank] + t_ras)
      start = bank_activate_time[burst_bank] + t_ras;
    bank_open[burst_bank]           = 1'b0;
    bank_precharge_time[burst_bank] = start;
  endfunction

  // stop the burst before the access of this edge
  function automatic void end_burst();
    if (burst_active && burst_precharge)
      close_auto_precharge(now);
    burst_active = 1'b0;
  endfunction

  function automatic void precharge_bank(int bank);
    if (!bank_open[bank])
      return;
    check_gap("tRAS", $sformatf("precharge of bank %0d", bank), bank_activate_time[bank], t_ras);
    check_gap("tWR", $sformatf("precharge of bank %0d after write", bank), bank_write_time[bank], t_wr);
    if (burst_active && burst_bank == 2'(bank))
      end_burst();
    bank_open[bank]           = 1'b0;
    bank_precharge_time[bank] = now;
  endfunction

  function automatic bit all_banks_idle(string what);
    bit idle;
    idle = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_open[b]) begin
        fail($sformatf("%s with bank %0d open", what, b));
        idle = 1'b0;
      end else begin
        check_gap("tRP", $sformatf("%s after precharge of bank %0d", what, b),
                  bank_precharge_time[b], t_rp);
      end
    end
    return idle;
  endfunction

  function automatic void load_mode(logic [12:0] value);
    if (TRACE)
      $display("%t sdram_model: mode 0x%03h", $time, value);
    check_gap("tRFC", "mode register set", last_refresh_time, t_rfc);
    check_gap("tMRD", "mode register set", last_mode_time, t_mrd);
    void'(all_banks_idle("mode register set"));
    if (burst_active)
      fail("mode register set during a burst");

    case (value[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      3'd7: burst_length = COLUMNS;
      default: begin
        fail($sformatf("reserved burst length code %0d", value[2:0]));
        burst_length = 1;
      end
    endcase
    full_page   = (value[2:0] == 3'd7);
    interleaved = value[3];
    if (full_page && interleaved)
      fail("full-page burst with interleaved order");

    case (value[6:4])
      3'd2: cas_latency = 2;
      3'd3: cas_latency = 3;
      default: begin
        fail($sformatf("unsupported CAS latency code %0d", value[6:4]));
        cas_latency = 3;
      end
    endcase

    if (value[8:7] != 2'd0)
      fail($sformatf("reserved operating mode %0d", value[8:7]));
    single_write   = value[9];
    last_mode_time = now;
    if (init_precharged)
      init_mode_set = 1'b1;
  endfunction

  function automatic void activate(logic [1:0] bank, logic [12:0] row);
    if (TRACE)
      $display("%t sdram_model: activate bank %0d row %0d", $time, bank, row);
    activate_count++;
    if (!initialized)
      fail($sformatf("activate of bank %0d before the initialization sequence", bank));
    if (bank_open[bank]) begin
      fail($sformatf("activate of bank %0d, which has row %0d open", bank, bank_row[bank]));
      return;
    end
    check_gap("tRP", $sformatf("activate of bank %0d", bank), bank_precharge_time[bank], t_rp);
    check_gap("tRC", $sformatf("activate of bank %0d", bank), bank_activate_time[bank], t_rc);
    check_gap("tRRD", $sformatf("activate of bank %0d", bank), last_activate_time, t_rrd);
    check_gap("tRFC", $sformatf("activate of bank %0d", bank), last_refresh_time, t_rfc);
    check_gap("tMRD", $sformatf("activate of bank %0d", bank), last_mode_time, t_mrd);
    bank_open[bank]          = 1'b1;
    bank_row[bank]           = row;
    bank_activate_time[bank] = now;
    bank_ras_reported[bank]  = 1'b0;
    last_activate_time       = now;
  endfunction

  function automatic void start_burst(bit write, logic [1:0] bank, logic [12:0] address);
    string what;
    what = write ? "write" : "read";
    if (TRACE)
      $display("%t sdram_model: %s bank %0d column %0d%s", $time, what, bank, address[8:0],
               address[10] ? " with auto precharge" : "");
    end_burst();
    if (!bank_open[bank]) begin
      fail($sformatf("%s of bank %0d, which has no open row", what, bank));
      return;
    end
    if (burst_length == 0) begin
      fail($sformatf("%s before the mode register was set", what));
      return;
    end
    check_gap("tRCD", $sformatf("%s of bank %0d", what, bank), bank_activate_time[bank], t_rcd);
    if (address[10] && full_page)
      fail($sformatf("%s with auto precharge in full-page mode", what));
    burst_active    = 1'b1;
    burst_write     = write;
    burst_precharge = address[10] && !full_page;
    burst_bank      = bank;
    burst_start     = address[8:0];
    burst_index     = 0;
    burst_total     = (write && single_write) ? 1 : burst_length;
  endfunction

  // one column access of the burst, on this edge
  function automatic void burst_access();
    int unsigned index;
    if (!burst_active)
      return;
    index = column_index(burst_bank, bank_row[burst_bank], burst_column(burst_start, burst_index));
    monitor_access(burst_write, byte_address(burst_bank, bank_row[burst_bank],
                                             burst_column(burst_start, burst_index)), dqm);
    if (burst_write) begin
      memory_write(index, dq, ~dqm);
      bank_write_time[burst_bank] = now;
      write_count++;
    end else begin
      pipe_valid[cas_latency] = 1'b1;
      pipe_data[cas_latency]  = memory_read(index);
      read_count++;
    end
    burst_index++;
    if (!full_page && burst_index == burst_total) begin
      // Start the read precharge on the next edge, after the last access.
      if (burst_precharge)
        close_auto_precharge(now + 1);
      burst_active = 1'b0;
    end
  endfunction

  function automatic void refresh();
    real elapsed_debt;
    if (TRACE)
      $display("%t sdram_model: refresh", $time);
    refresh_count++;
    check_gap("tRFC", "refresh", last_refresh_time, t_rfc);
    check_gap("tMRD", "refresh", last_mode_time, t_mrd);
    void'(all_banks_idle("refresh"));
    last_refresh_time = now;
    if (init_precharged)
      init_refreshes++;
    elapsed_debt     = refresh_debt - 1.0;
    refresh_debt     = (elapsed_debt < -real'(REFRESH_POSTPONE)) ? -real'(REFRESH_POSTPONE) : elapsed_debt;
    refresh_reported = 1'b0;
  endfunction

  // clock edge
  always @(posedge clk) begin
    logic [3:0] command;
    bit         suspended;

    now++;
    suspended    = !cke_previous;
    cke_previous = cke;

    if (!power_up_done && now >= t_power_up)
      power_up_done = 1'b1;

    // advance the refresh debt
    if (initialized) begin
      refresh_debt = refresh_debt + refresh_per_cycle;
      if (refresh_check_on && !refresh_reported && refresh_debt > real'(REFRESH_POSTPONE + 1)) begin
        fail($sformatf("refresh interval exceeded: %0d cycles since the last refresh",
                       now - last_refresh_time));
        refresh_reported = 1'b1;
      end
    end

    // check tRAS maximum
    for (int b = 0; b < BANKS; b++)
      if (bank_open[b] && !bank_ras_reported[b] && now - bank_activate_time[b] > t_ras_max) begin
        fail($sformatf("tRAS maximum exceeded on bank %0d", b));
        bank_ras_reported[b] = 1'b1;
      end

    if (!suspended) begin
      // shift the read pipeline
      for (int d = 0; d < 3; d++) begin
        pipe_valid[d] = pipe_valid[d + 1];
        pipe_data[d]  = pipe_data[d + 1];
      end
      pipe_valid[3] = 1'b0;

      command = {cs_n, ras_n, cas_n, we_n};
      if (cs_n === 1'b1)
        command = CMD_NOP;
      else if ($isunknown(command)) begin
        if (command_seen)
          fail($sformatf("unknown command lines %b", command));
        command = CMD_NOP;
      end

      if (command != CMD_NOP) begin
        command_seen = 1'b1;
        if (!power_up_done)
          fail($sformatf("command %b during the power-up wait (%0d of %0d cycles)",
                         command, now, t_power_up));
        if ($isunknown({ba, addr}))
          fail($sformatf("unknown bank or address with command %b", command));
      end

      case (command)
        CMD_MODE: begin
          if (!cke)
            fail("mode register set with cke low");
          load_mode(addr);
        end

        CMD_REFRESH: begin
          if (!cke)
            fail("self refresh is not modeled");
          refresh();
        end

        CMD_PRECHARGE: begin
          if (TRACE)
            $display("%t sdram_model: precharge %s", $time,
                     addr[10] ? "all" : $sformatf("bank %0d", ba));
          if (addr[10]) begin
            for (int b = 0; b < BANKS; b++)
              precharge_bank(b);
            if (power_up_done && !initialized) begin
              init_precharged = 1'b1;
              init_refreshes  = 0;
              init_mode_set   = 1'b0;
            end
          end else begin
            precharge_bank(int'(ba));
          end
        end

        CMD_ACTIVATE:
          activate(ba, addr);

        CMD_READ:
          start_burst(1'b0, ba, addr);

        CMD_WRITE: begin
          // The write drives the bus on this edge, so read data must be masked off by now.
          if (dq_enable != 4'h0)
            fail($sformatf("bus contention: write while read data is driven on lanes %b",
                           dq_enable));
          for (int d = 0; d < 4; d++)
            pipe_valid[d] = 1'b0;
          start_burst(1'b1, ba, addr);
        end

        CMD_TERMINATE: begin
          if (TRACE)
            $display("%t sdram_model: burst terminate", $time);
          if (burst_active && burst_precharge)
            fail("burst terminate of a burst with auto precharge");
          burst_active = 1'b0;
        end

        default: ;
      endcase

      if (!initialized && init_precharged && init_refreshes >= 2 && init_mode_set) begin
        initialized  = 1'b1;
        refresh_debt = 0.0;
      end

      burst_access();

      // drive the read data, masked by dqm of two edges before its sample edge
      dq_value  <= pipe_data[1];
      dq_enable <= pipe_valid[1] ? ~dqm_previous : 4'h0;
      dqm_previous = dqm;
    end
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
