// Region record banks and drain port

module region_table
  import tsd_pkg::*;
#(
  parameter int CHANNEL_INDEX = 0,
  parameter int CLASS_INDEX   = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clock_enable,

  // labeling side, on the bank of the frame in progress
  input  logic                  label_bank,
  input  logic                  read_en,
  input  logic [LABEL_BITS-1:0] read_label,
  output region_record_t        read_record,
  input  logic                  write_en,
  input  logic [LABEL_BITS-1:0] write_label,
  input  logic                  write_live,
  /* verilator lint_off UNUSEDSIGNAL */
  input  region_record_t        write_record,   // flags and zero fields are added at the ports
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  close_en,
  input  logic [LABEL_BITS:0]   close_used,

  // drain side
  input  logic                  drain_bank,
  input  logic                  drain_read,
  input  logic [LABEL_BITS-1:0] drain_label,
  output logic                  drain_valid,
  output logic                  drain_live,
  output region_record_t        drain_record
);

  // The flags are constant and the zero fields need no storage, so a bank word keeps the
  // 249 record bits below the flags, the two color sums and a live bit.
  localparam int LOW_BITS = 249;

  typedef struct packed {
    logic [28:0]         sum_dh;
    logic [28:0]         sum_s;
    logic [LOW_BITS-1:0] low;
  } stored_record_t;

  typedef struct packed {
    logic           live;
    stored_record_t record;
  } bank_word_t;

  localparam logic [6:0] FLAGS = 7'((1 << FLAG_VALID) | ((CLASS_INDEX & 1) << FLAG_CLASS)
                                    | ((CHANNEL_INDEX & 3) << FLAG_CHANNEL));

  // rebuild a record around the stored bits
  function automatic region_record_t record_of(stored_record_t stored, logic [6:0] flags);
    region_record_t record;
    record               = '0;
    record[LOW_BITS-1:0] = stored.low;
    record.flags         = flags;
    record.sum_s         = stored.sum_s;
    record.sum_dh        = stored.sum_dh;
    return record;
  endfunction

  bank_word_t                write_word;
  bank_word_t [1:0]          bank_data;
  logic [1:0]                bank_read;
  logic [1:0]                bank_for_labeler;

  always_comb begin
    write_word.live          = write_live;
    write_word.record.sum_dh = write_record.sum_dh;
    write_word.record.sum_s  = write_record.sum_s;
    write_word.record.low    = write_record[LOW_BITS-1:0];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [LABEL_BITS-1:0] address;

    assign bank_for_labeler[b] = read_en && (label_bank == 1'(b));
    assign bank_read[b]        = clock_enable && (bank_for_labeler[b] || (drain_read && drain_bank == 1'(b)));
    assign address             = bank_for_labeler[b] ? read_label : drain_label;

    sram_1r1w #(.WIDTH($bits(bank_word_t)), .DEPTH(NUM_LABELS)) u_bank (
      .clk    (clk),
      .wr_en  (clock_enable && write_en && (label_bank == 1'(b))),
      .wr_addr(write_label),
      .wr_data(write_word),
      .rd_en  (bank_read[b]),
      .rd_addr(address),
      .rd_data(bank_data[b])
    );
  end

  assign read_record = record_of(bank_data[label_bank].record, '0);

  // Labels at or above the number handed out in a frame were never written in it.
  logic [1:0][LABEL_BITS:0] used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      used <= '0;
    else if (clock_enable && close_en)
      used[label_bank] <= close_used;
  end

  // drain pipeline, two cycles from request to data
  logic                  drain_pending;
  logic                  drain_pending_bank;
  logic [LABEL_BITS-1:0] drain_pending_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_valid   <= 1'b0;
    end else if (clock_enable) begin
      drain_pending <= drain_read;
      drain_valid   <= drain_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_enable) begin
      drain_pending_bank  <= drain_bank;
      drain_pending_label <= drain_label;
      if (drain_pending) begin
        drain_live <= bank_data[drain_pending_bank].live
                      && ({1'b0, drain_pending_label} < used[drain_pending_bank]);
        drain_record <= record_of(bank_data[drain_pending_bank].record, FLAGS);
      end
    end
  end

`ifndef SYNTHESIS
  // Flag a drain read that lost its bank to the labeler.
  always_ff @(posedge clk) begin
    if (clock_enable && drain_read && read_en && drain_bank == label_bank)
      $error("%m: drain read of bank %0d while it is being labeled", drain_bank);
  end
`endif

endmodule
